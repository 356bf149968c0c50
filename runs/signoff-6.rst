Clean-checkout sign-off 6 (release 1.5)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit 654c19e with an empty ``build/`` folder. It
built both levels from the RTL to GDS, signed each off, ran flat timing
across the levels, the crosstalk bound of both levels and flat, the scan
shift check on the final netlists and the four-state reset check on the RTL
and the synthesized netlists, and the floorplan, slice, Vt, clock rule,
spare-cell and pin checks on the final layouts. It ended with exit 0 after
62 min 56 s. Its final DEFs and netlists are byte for byte those of the
working build whose ``--record`` runs renewed ``runs/signoff.csv``. The
tile's final DEF, netlist, abstract, parasitics and timing views are byte
for byte those of release 1.4's clean run ``signoff-5``.

::

    SIGNOFF PASS topo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    PASS  faults       5 of 5 items passed, 582 s
    PASS  record       19 of 19 items passed, 0 s
      timing of flat: SS setup wns 34.3 tns 0.0 hold wns 23.9 tns 0.0
      timing of flat: FF setup wns 288.4 tns 0.0 hold wns 8.0 tns 0.0
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)

The clone sat outside the folder that holds the locked files, so
``lock`` had nothing to judge there. The release runs, in a checkout
beside them, ran it (below).

The top was built with release 1.4's flow, with two changes, each with its
reason from this revision's runs:

* The pins are placed from ``flow/topo_top/pin_placement.txt``, which
  ``scripts/pin_placement.py`` wrote from release 1.4's final DEF. The
  first build of the revised top with the unchanged flow placed the pins by
  the placement, as 1.4 did, and moved 934 of the 980 (``clk`` from y =
  318.396 to 303.852 µm). ``scripts/same_pins.py`` now compares the die
  area and every pin's layer, shape and position with release 1.4's.
* The routed repair runs five rounds instead of four. With four, the last
  rerouting left a broadcast path (``u_broadcast.west_data[144]`` to
  ``g_group[2].copy_data[144]``) at −79.4 ps on the crosstalk bound at SS
  (coupling +225.8 ps of data), and hold on the bound at FF at +0.5 ps.
  The fifth round repaired it.

::

    same pins: pass, die area ( ( 0 0 ) ( 258228 500580 ) ) at 1000 per um
    same pins: 980 pins on M4 M5 M6 M7 M9, by side east 532, north 53, west 395
    same pins: pass, 980 of 980 pins with the same layer, shapes, position and side

Figures against release 1.4
---------------------------

Release 1.4's figures are those of ``signoff-5``. The record's tolerance is
2%, and every top figure that moved by more is explained below the table.

====================================== ===================== =====================
Figure (top)                           1.4                   1.5
====================================== ===================== =====================
setup slack, func SS / TT / FF         +76.1 / +237.2 /      +67.1 / +228.4 /
                                       +296.6 ps             +299.5 ps
setup slack, shift SS / TT / FF        +258.8 / +482.1 /     +192.0 / +420.8 /
                                       +590.3 ps             +544.9 ps
hold slack, SS / TT / FF (both modes)  +26.3 / +17.0 / +9.7  +23.8 / +14.1 / +7.9
                                       ps                    ps
crosstalk bound, setup SS              −3.3 ps, TNS −11.5    −36.8 ps, TNS −2,075.7
crosstalk bound, hold (worst, FF)      +7.2 ps               +2.0 ps
flat, setup SS / hold FF               +49.5 / +10.7 ps      +34.3 / +8.0 ps
flat on the bound, setup / hold        +4.8 / +8.3 ps        −2.1 / +7.4 ps
flat on the bound, tile inputs hold     +22.1 ps or more      +16.2 ps or more
cells placed                           36,472                38,514
  logic                                28,333                28,299
  hold cells                           7,491                 9,533
  spare cells                          648, 38 islands       682, 40 islands
synthesized cells                      20,711                20,636
cell area                              4,881.0 µm²           5,080.1 µm²
utilization                            70.3%                 70.4%
wire length                            571,516 µm            584,501 µm
power, workload at TT                  119.8 mW              119.9 mW
own cells' power, clock share          3.22 mW, 48.4%        3.26 mW, 46.0%
static IR drop, VDD                    1.01%                 0.83%
SLVT share                             5.8%                  5.8%
clock, mean register arrival SS        483.1 ps              424.6 ps
clock, register skew SS                48.6 ps               49.3 ps
clock, tile pins mean SS               335.0 ps              285.2 ps
``clk`` wire                           17,653 µm             16,435 µm
clock nets with the rule               802 of 802            861 of 861
global route, congested edges          63                    6
detailed route violations              0                     0
DRC, sign-off deck                     0                     0
====================================== ===================== =====================

The tile's figures are release 1.4's: setup +61.7 ps, hold +11.0 ps,
2,831.3 µm², 58.4%, 7.29 mW, IR 0.40%, SLVT 5.0%, crosstalk bound setup
+5.1 ps and hold +10.2 ps.

Why the figures moved
---------------------

The tree builder made a different tree for the revised netlist. The top's
registers are reached 58.5 ps earlier at SS and the tile pins 49.8 ps
earlier, with 1,218 µm less ``clk`` wire, but the registers of the input
and broadcast units spread further (``make clock-report``, late arrival
at SS without the derates):

======================= ============ ============
Unit, skew at SS        1.4          1.5
======================= ============ ============
``u_input``             12.3 ps      36.2 ps
``u_broadcast``         30.9 ps      39.9 ps
``u_result``            37.0 ps      26.8 ps
``u_counters``          10.2 ps      13.9 ps
======================= ============ ============

Hold repair paid for the new skews (``make clock-report``, hold cells by
the class of the worst path through each, at FF):

=============================== ===== =====
Class                           1.4   1.5
=============================== ===== =====
object inputs                   2,210 2,331
results out of tiles            1,592 1,641
outputs                         646   1,403
``u_result`` to ``u_result``    963   1,276
scan shift between flops        885   785
``u_broadcast`` to itself       483   755
broadcast into tiles            25    497
``u_input`` to ``u_input``      6     475
``u_counters`` to itself        451   146
other classes                   230   224
total                           7,491 9,533
=============================== ===== =====

The hold cells are 27% more, the cell area 4.1% more and the shift-mode
setup slack lower by up to 66.8 ps, which still leaves 192.0 ps. The
function's own logic is the same size (28,299 logic cells against 28,333,
and 75 fewer synthesized cells), since the clear shares the counters'
reset gates and the sequence bit is one register. The counters' own hold
cells fell by 305, which was not traced further.

Setup on the bound is lower on the object inputs. Their worst nominal
slack fell from 81.3 to 67.5 ps, because the data path from the pin is
about 27 ps longer, with more hold cells on it, which a capture clock 15.7
ps later against the port budget's reference only partly offsets. The
bound then takes about 104 ps from them, 11 ps more than in release 1.4,
and each rerouting round moves these wires again. The fourth round's broadcast path is described above. Setup
on the bound is a goal, and hold on the bound, which sign-off needs, is met
at every corner and mode at both levels and flat.

The two spare islands added by the reserve's greedy cover follow the
revised placement, and the largest reach fell to 28.0 µm. The congested
edges of the global route fell from 63 to 6.

The worst static drop on VDD fell from 7.06 to 5.83 mV. In release 1.4 it
lay under ``clkbuf_5_1_0_clk``, a ``BUFx12f`` of the clock tree in the
column channel at (125.0, 151.2) µm. The new tree has no such buffer
there (the cell of that name is a ``BUFx8`` in the west strip), and the
worst drop is now at the tiles' supply pins.

Own checks
----------

On the final layouts and netlists of this run (``make signoff``):

::

    scan_shift: topo_tile PASS, 16 chains and 4374 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76685 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
    check: pass, utilization 58.4% (cells, taps and macros over the core), target 58% +- 1
    check: pass, 22 channels between 16 macros, 9.642 to 9.720 um against 10 um
    pass, 246 of 246 clock nets carry clock_double_spacing (clock_double_spacing 246)
    pass, 861 of 861 clock nets carry clock_double_spacing (clock_double_spacing 861)
    vt share: pass, SLVT 5.8% of 38514 cells, limit 28%
    spares: pass, area: reserve 80.627 um2, 1.59% of 5080.08 um2 of own cells
    spares: all passed    (tile and top)
    same pins: pass, 978 of 978 pins with the same layer, shapes, position and side

The slices of the tile are release 1.4's (100% within 2 µm, bit order
intact).

Not run or not judged
---------------------

* The figures of release 1.4 come from its records and from
  ``make clock-report`` run on release 1.4's final layout and sign-off
  extraction, kept from its clean run.
* Why the tree builder spread the input and broadcast units further was not
  traced.

Record and release runs
-----------------------

``--record`` ran on the working build before the clean clone: the tile's
whole sign-off, and the top's and the trial's with ``--only size,
placement,routing,power,slack,constrained,exceptions`` (and ``frozen`` for
the trial), which renew the figures that ``runs/signoff.csv`` holds, while
the bench figures stayed those of release 1.4, which the clean run matched.
The working build's final DEFs and netlists are byte for byte those of the
clean run. ``signoff run signoff/NAME.toml --release`` then ran at both
levels at commit 654c19e on the clean run's layouts, in a checkout beside
the locked files:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (the tile 20 of 20 items, the top 19 of 19).
``make handoff`` ran in the same checkout beside the top's release run,
with ``FLOW_THREADS=8`` (``doc/handoff.rst``).
