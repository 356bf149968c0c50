Tile placement 1
================

Commit f5a4de2, SS, ideal clocks, placement parasitics.

The core was sized from the synthesized cell area after the scan swap
(2,835.7 µm²) for 58% utilization at a 2:1 aspect ratio, giving a die of
102.06 × 51.03 µm. After repair the utilization is 59.9%.

Two faults of the slice script showed in the first attempt: sliced registers
overlapped, and alternate rows were placed with the wrong orientation. With
both fixed, all 2,795 registers of the pair engine, the matrix and the sum
engine sit at their scripted sites with bit order intact.

Constraining every scan port against ``clk`` created a false −671 ps path
from the ``ring_clk`` chains. Each chain is now constrained against the clock
of its own domain, by chain number (chains 0 to 13 on ``clk``, 14 and 15 on
``ring_clk``).

============================================= =========
Worst paths at SS                              Slack
============================================= =========
``stage8_partial_lh[1]`` → ``stage9_product``  +40.6 ps
``stage6_mantissa[14]`` → ``stage7_partial``   +43.8 ps
``stage1_et2[2]`` → ``stage2_et_low[17]``      +47.9 ps
``u_compare.windows`` → ``stage1_hit[3]``      +51.4 ps
============================================= =========

The worst paths sit in the multiply, as the plan expected, and all meet the
period with 4% to spare. Synthesis dropped two registered groups of product
bits that the floor never reads (``stage7_partial_ll_low[5:0]``,
``stage8_partial_ll[7:0]``), which forced a weaker equivalence job. The RTL
no longer registers them (commit d672826).
