Clean-checkout sign-off 5 (release 1.4)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit c5bb379 with an empty ``build/`` folder. It
built both levels from the RTL to GDS, signed each off, ran flat timing
across the levels, the crosstalk bound of both levels and flat, the scan
shift check on the final netlists and the four-state reset check on the RTL
and the synthesized netlists, and the floorplan, slice, Vt, clock rule and
spare-cell checks on the final layouts. It ended with exit 0 after 44 min
22 s. Its final DEFs and netlists are byte for byte those of the working build
whose ``--record`` runs renewed ``runs/signoff.csv`` at the same flow, and
its GDS files hold the same records but for the date stamps of the library
and its cells.

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      timing of flat: SS setup wns 49.5 tns 0.0 hold wns 28.3 tns 0.0
      timing of flat: FF setup wns 263.7 tns 0.0 hold wns 10.7 tns 0.0
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)
    scan_shift: topo_tile PASS, 16 chains and 4374 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76682 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
    check: pass, utilization 58.4% (cells, taps and macros over the core), target 58% +- 1
    pass, 246 of 246 clock nets carry clock_double_spacing (clock_double_spacing 246)
    pass, 802 of 802 clock nets carry clock_double_spacing (clock_double_spacing 802)
    spares: all passed    (tile and top)

Record and release runs
-----------------------

``--record`` ran at both levels on the working build, whose final DEFs,
netlists and GDS are byte for byte those of the clean run, and the trial
configurations of ``runs/eco-1.rst`` were recorded on the same layouts.
``signoff run signoff/NAME.toml --release`` then ran at both levels at
commit c5bb379 on the clean run's layouts:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (the tile 20 of 20 items, the top 19 of 19).
``make handoff`` ran in the same checkout after the tile's release run and
beside the top's, with ``FLOW_THREADS=8``. It ran the top's views stage,
which the sign-off does not read, and kept every other stage.

Two earlier top layouts failed sign-off on the way. With the spare flops
in the chains, ``scan_out[13]`` of the tile came straight from a result
register's output that also feeds logic (``port_buffers``), so the tile
now buffers every output that meets logic directly. With two routed
rounds the top had two pins over the 320 ps slew limit at SS (357.4 and
355.1 ps): the second round's last hold repair put a ``HB1xp67`` at tile
5's ``res_mass[18]`` that drove 112 µm to the result capture, a net that
the round's timer saw without wires. A third round repaired it, but its
rerouting moved the wires of a broadcast path (``u_broadcast.west_data[202]``
to ``u_broadcast.g_group[2].copy_data[202]``), which then read −51.6 ps on
the crosstalk bound at SS. The fourth round took that path to −3.3 ps on
the bound with sign-off's slack and electrical checks passing.

============ ============ ============= ==================================
Top rounds   Bound setup  Bound hold    Sign-off
============ ============ ============= ==================================
2            not run      not run       FAIL, electrical (slew)
3            −51.6 ps     +5.3 ps       PASS with ``--record``
4            −3.3 ps      +7.2 ps       PASS
============ ============ ============= ==================================

Figures
-------

============================== ============================ ================================
Figure                         ``topo_tile`` (1.3)          ``topo_top`` (1.3)
============================== ============================ ================================
setup slack, SS                +61.7 ps (+48.8)             +76.1 ps (+72.2)
hold slack, worst corner       +11.0 ps, FF (+12.9)         +9.7 ps, FF (+8.9)
cell area                      2,831.3 µm² (2,853.5)        4,881.0 µm² (4,779.5)
placed cells                   18,550 (19,090)              36,472 (35,474)
utilization                    58.4% (58.8%)                70.3%
power, workload at TT          7.29 mW (7.36)               119.8 mW (120.7), own cells 3.22
static IR drop, VDD            0.40% (0.48%)                1.01% (0.84%)
SLVT share                     5.0% (10.5%)                 5.8% (4.2%)
clock nets with the rule       246 of 246 (264)             802 of 802 (786)
ECO reserve                    8 islands, 146 cells,        38 islands, 648 cells,
                               16.36 µm², 0.58%             76.63 µm², 1.57%
largest reach                  24.1 µm (limit 26)           28.7 µm (limit 35)
crosstalk bound, setup SS      +5.1 ps (+3.5)               −3.3 ps (−5.3)
crosstalk bound, hold          +10.2 ps (+7.5)              +7.2 ps (+8.2)
============================== ============================ ================================

Flat across the levels: setup +49.5 ps at SS (+39.9), hold +10.7 ps at FF
(+9.1); on the bound setup +4.8 ps (+3.5) and hold +8.3 ps (+8.2), and
through every tile input +22.1 ps or more (+22.7).

Clocks and hold cells against release 1.3
-----------------------------------------

``make clock-report`` on the final layouts and sign-off's extraction (late
arrival of the rising edge without the derates, hold cells by class at FF):

==================================== ============ ============
Figure                               1.3          1.4
==================================== ============ ============
tile registers, mean at SS           162.5 ps     160.4 ps
tile registers, skew at SS           15.5 ps      12.0 ps
tile hold cells                      784          463
tile hold cells on scan shift        672          273
top tile clock pins, mean at SS      289.1 ps     335.0 ps
top registers, mean at SS            443.6 ps     483.1 ps
top registers, skew at SS            33.6 ps      48.6 ps
top ``ring_clk`` registers, mean SS  499.6 ps     457.9 ps
top ``clk`` wire                     14,871 µm    17,653 µm
top buffers and gates of ``clk``     562          550
top clock share of the power at TT   14.7%        15.9%
top hold cells                       7,546        7,491
==================================== ============ ============

The tile's hold cells fell by 41% because its chains now follow the clock
leaves. Its clock moved by less than 2%. The top's hold cells moved by
less than 1%, but its clock arrives 39.5 ps (8.9%) later, its tile pins
45.9 ps later, and its clock wire grew by 19%. The cause was looked for at
the tree stage, on the placement estimate, by building the top again with
one setting changed:

======================================================== ============ ============
Top at the tree stage                                    tile pins,   latest
                                                         earliest     register
======================================================== ============ ============
release 1.3                                              268.8 ps     523.6 ps
release 1.4's tile, one island of spares (``top_few2``)  257.1 ps     498.2 ps
38 islands without spare flops on ``clk`` (``top_noff``) 284.2 ps     555.1 ps
release 1.4, 38 islands with their flops                 292.8 ps     577.8 ps
======================================================== ============ ============

Most of the rise comes with the islands' cells, and the rest with the 38
spare flops, which are sinks of the ungated tree spread over the whole
die. The islands hold 76.6 µm² of fixed cells in the strips and channels,
and how they move the tree builder's clusters this much was not traced.
The clock's longer insertion costs no sign-off bar, since both levels and
flat pass with the slacks above.

Not run or not judged
---------------------

* The hand-off (``make handoff``) is recorded in ``doc/handoff.rst``.
* The tile's SLVT share fell from 10.5% to 5.0% (925 SLVT cells against
  2,010) with the same synthesized netlist; which repair step took fewer
  SLVT cells was not traced.
* The top's other routed-round counts were compared on the bound only as
  the table above gives; the two-round layout was not timed on the bound.
