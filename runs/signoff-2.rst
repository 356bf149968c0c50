Clean-checkout sign-off 2 (release 1.1)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit b9f3da8 with an empty ``build/`` folder,
with a CI run of ``.ci/run`` beside it for its first 14 minutes. It built
both levels from the RTL to GDS, signed each off, ran flat timing across the
levels, the scan shift check on the final netlists and the four-state reset
check on the RTL and the synthesized netlists, and the floorplan, slice and
Vt checks on the final layouts. It ended with exit 0 after 39 min 1 s. Its
final DEFs, netlists and tile views are byte for byte those of the working
build that renewed ``runs/signoff.csv`` (the ``--record`` runs of both
levels at 8 threads), so the record fits them.

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    timing of flat: SS setup wns 39.7 tns 0.0 hold wns 32.9 tns 0.0
    timing of flat: FF setup wns 274.1 tns 0.0 hold wns 12.6 tns 0.0
    scan_shift: topo_tile PASS, 16 chains and 4356 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76354 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
    check: pass, utilization 57.6% (cells, taps and macros over the core), target 58% +- 1

Before it, the record runs in the working build gave two failures that
were mended before this run: the tile's ``sdc`` check held the new minimum
input delays against port budgets of 0 in the sign-off configuration
(fixed in da35451, which gives each input its derived budget there), and
the top's ``levels`` check read that failed tile run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
ef56ac9, which adds only guide text to b9f3da8, on the same layouts:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (the tile 20 of 20 figures, the top 19 of 19).

Figures
-------

============================== ============================ ================================
Figure                         ``topo_tile``                ``topo_top``
============================== ============================ ================================
setup slack, SS                +59.9 ps                     +51.7 ps
hold slack, worst corner       +10.2 ps (TT); +10.9 ps (FF) +12.2 ps (FF)
static IR drop, VDD / VSS      0.48% / 0.32% (limit 1%)     0.85% / 0.83% (limit 2%)
power                          7.27 mW                      119.3 mW
cells                          16,350 synthesized,          20,711 synthesized,
                               18,149 logic cells           31,952 logic cells
cell area                      2,793.7 µm²                  4,538.1 µm²
utilization                    57.6% of the core            70.0% (tiles as cells)
die                            102.06 × 51.03 µm, 5,208 µm² 258.23 × 500.58 µm, 129,264 µm²
clock skew, SS                 13.3 ps                      44.4 ps
SLVT share                     8.2%                         2.7%
============================== ============================ ================================

Flat timing through the routed tiles gives setup +39.7 ps at SS and hold
+12.6 ps at FF. Hold at FF through each tile input
(``reports/flat.tile_inputs.rpt``): ``rst_n`` +72.7 ps, ``obj_valid``
+66.2, ``obj_data`` +44.3, ``cfg_apply`` +58.6, ``ring_rst_n`` +85.2,
``ring_in_valid`` +74.9, ``ring_in_data`` +66.2 and ``scan_in`` +37.6 ps,
which confirms the tile's minimum input delays. The scan chains hold 261
to 274 flops in the tile and 4,589 to 4,797 at the top, all shifting.

Hold repair on the routed wires (the ``eco`` stage):

====== ========== =========== ================= =================================
Level  Cells      Nets        Hold before, FF   Hold after, FF (flow's extraction)
       added      rerouted
====== ========== =========== ================= =================================
tile   62         124         +7.7 ps           +12.7 ps
top    49         98          +11.9 ps          +12.6 ps
====== ========== =========== ================= =================================

Worst paths
-----------

Tile, setup at SS (func), from the sign-off reports: +59.9 ps
``u_pair_engine.stage6_mantissa[19]`` to ``stage7_partial_lh_high[17]``,
+60.7 ps ``stage6_mantissa[13]`` to ``stage7_partial_hh_low[17]``,
+62.0 ps ``stage6_mantissa[19]`` to ``stage7_partial_hh_high[17]`` (the
24-bit mantissa into the partial products of the mass multiply), +65.4 ps
``stage3_cos[0]`` to ``stage4_factor[45]`` (the cos table into the mass
factor) and +69.8 ps ``stage6_mantissa[2]`` to
``stage7_partial_hl_low[16]``. The window bounds into the compares, the
worst path of release 1.0 (+40.1 ps), no longer lead.

Tile, hold: +10.2 ps at TT and +10.9 ps at FF, from ``obj_data`` bits to
the event buffer's input registers, timed now with a minimum input delay
of 25 ps; hold repair pads them to its 10 ps margin.

Top, setup at SS (func): +51.7 ps ``u_result.count_trigger[13]`` to
``u_counters.rate_before[447]``, +52.8 ps ``u_counters.rate_before[481]``
to ``rate_before[511]``, +56.9 ps ``count_trigger[5]`` to
``rate_before[190]``, +59.9 ps ``rate_before[352]`` to ``rate_before[383]``
and +63.5 ps ``count_trigger[3]`` to ``rate_before[126]``: the trigger
into the rate counters and the counters' carry.

Top, hold at FF: +12.2 ps ``u_result.readout[115]`` to ``readout[406]``,
+12.3 ps ``readout[118]`` to ``readout[401]``, +12.8 ps
``u_input.event_data[44]`` to ``u_broadcast.west_data[118]``.

The top's setup slack fell from +71.4 to +51.7 ps and it has 1,123 more
logic cells than in release 1.0 (the tree stage's setup buffers 4,956 to
5,337, slew buffers 299 to 436, hold cells 1,241 to 1,364), against the
new tile's views. The cause was not traced further; the rate counters'
paths lie wholly in the top's east strip.

Hand-off views
--------------

``make handoff`` (5 min 24 s) built the views of both levels from these
layouts, and all 12 read-back sessions passed. The top's agree with its
sign-off within 0.6 ps. The tile's setup agrees at SS and reads 1.0 to
1.3 ps better at TT and FF, and its hold reads 0.8 to 1.5 ps better than
sign-off (13.1, 11.7 and 11.8 ps at SS, TT and FF against 12.3, 10.2 and
10.9 ps; ``doc/handoff.rst``). The worst hold paths are the inputs with
the new minimum input delays; the hand-off SDC's reference registers lie
within 0.2 ps of the mean arrival, so they do not explain the gap, and its
cause was not traced. An integrator who times the tile by its hand-off SDC
alone should leave 2 ps.
