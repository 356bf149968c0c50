Clean-checkout sign-off 4 (release 1.3)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit 0090857 with an empty ``build/`` folder. It
built both levels from the RTL to GDS, signed each off, ran flat timing
across the levels, the crosstalk bound of both levels and flat, the scan
shift check on the final netlists and the four-state reset check on the RTL
and the synthesized netlists, and the floorplan, slice, Vt and clock rule
checks on the final layouts. It ended with exit 0 after 46 min 50 s. Its
final DEFs are byte for byte those of the working build whose ``--record``
run renewed the top's rows of ``runs/signoff.csv`` at the same commit, and
the tile's is byte for byte release 1.2's, so the record fits both.

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    timing of flat: SS setup wns 39.9 tns 0.0 hold wns 26.1 tns 0.0
    timing of flat: FF setup wns 272.9 tns 0.0 hold wns 9.1 tns 0.0
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)
    scan_shift: topo_tile PASS, 16 chains and 4356 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76354 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
    check: pass, utilization 58.8% (cells, taps and macros over the core), target 58% +- 1
    pass, 264 of 264 clock nets carry clock_double_spacing (clock_double_spacing 264)
    pass, 786 of 786 clock nets carry clock_double_spacing (clock_double_spacing 786)

The top has 786 clock nets against 810 in release 1.2.

A ``make handoff`` started in the same folder beside the release runs was
stopped after 20 seconds, because it had been given another thread count
and so ran the tile's synthesis, floorplan, placement and scan stages
again. Their outputs were byte for byte the ones before, and the slices
stage that followed was stopped before it wrote anything. Sign-off reads
none of these stages' outputs but the synthesized netlist, which was
rewritten with the same bytes while the tile's release run was starting.
The hand-off was made again after the release runs.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
0090857 on the same layouts:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (the tile 20 of 20 figures, the top 19 of 19).
The tile's report holds the hash of the synthesized netlist that the
stopped hand-off rewrote, and it equals the file's.

Figures
-------

============================== ============================ ================================
Figure                         ``topo_tile``                ``topo_top`` (release 1.2)
============================== ============================ ================================
setup slack, SS                +48.8 ps                     +72.2 ps (+63.3)
hold slack, worst corner       +12.9 ps                     +8.9 ps (+9.0)
static IR drop                 0.48% (limit 1%)             0.84% (limit 2%) (0.84%)
power                          7.36 mW                      120.7 mW (120.6), of which the
                                                            top's own cells 2.83 mW (2.79)
                                                            and their clock 1.30 mW (1.24)
cells                          16,350 synthesized,          20,711 synthesized,
                               19,090 logic cells           35,474 logic cells (38,760)
cell area                      2,853.5 µm²                  4,779.5 µm² (4,992.9)
hold cells                     784                          7,546 (10,845)
clock, sign-off's latency      155.1 ps                     490.9 ps (462.6)
and skew                       13.7 ps                      33.9 ps (29.1)
SLVT share                     10.5%                        4.2% (4.3%)
============================== ============================ ================================

The tile is release 1.2's. On the crosstalk bound, in ps:

============ ================= ================= ==========================
Level        Setup at SS       Hold, worst       Through the tile inputs
============ ================= ================= ==========================
topo_tile    +3.5              +7.5
topo_top     −5.3 (−3.8)       +8.2 (+8.3)
flat         +3.5              +8.2 (+8.3)       +22.7 or more (+20.3)
============ ================= ================= ==========================

The top misses setup on the bound on object inputs into ``u_input``
(``obj_data[148]`` −5.3 ps, ``[78]`` −3.4 ps, ``[114]`` −3.2 ps, ``[302]``
−1.1 ps, ``[362]`` −0.8 ps), as in release 1.2. On each, the bound moves
the reference register 27.2 ps later and the capture register about 39 ps
earlier, with 15 to 21 ps on the data.

What was not checked
--------------------

The same as in ``signoff-3``: the bound leaves out the top-to-tile
coupling, glitch noise and timing windows, sign-off's DRC samples windows
of the die, and ASAP7 has no LVS deck. ``make clock-report`` ran on the
working build of the same layouts, not in this folder.

Hand-off
--------

``make handoff FLOW_THREADS=8`` ran in the same checkout after the release
runs. It wrote the views of both levels from the released layouts, with
``MANIFEST`` naming commit 0090857, and all 12 read-back sessions passed.
``doc/handoff.rst`` gives their slacks against sign-off's.
