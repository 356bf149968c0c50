Clean-checkout sign-off 7 (release 1.6)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit ad36f29, beside the locked files, with an
empty ``build/`` folder. It built both levels from the RTL to GDS, signed
each off, ran flat timing across the levels, the crosstalk bound of both
levels and flat, the scan shift check on the final netlists and the
four-state reset check on the RTL and the synthesized netlists, and the
floorplan, slice, Vt, clock rule, spare-cell and pin checks on the final
layouts. It ended with exit 0 after 47 min 44 s. Its final DEFs and netlists
are byte for byte those of the working build whose ``--record`` runs renewed
``runs/signoff.csv``, and the tile's final DEF, netlist, abstract and timing
views are byte for byte those of release 1.5.

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       5 of 5 items passed, 278 s
    PASS  record       19 of 19 items passed, 0 s
      timing of flat: SS setup wns 49.5 tns 0.0 hold wns 30.2 tns 0.0
      timing of flat: FF setup wns 292.9 tns 0.0 hold wns 10.0 tns 0.0
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)

A first clean run at commit 2e8f508 built the same layouts and passed every
check but the top's record, because that commit still held release 1.5's
figures in ``runs/signoff.csv`` (cell area 4,611.8 against 5,080.1 µm²).
Commit ad36f29 recorded the working build's figures, and this run followed.

The top was built with release 1.5's RTL, constraints, pins, outline and
reserve, and the flow of commit 596f758 (``runs/clock-2.rst``): hold padded
ahead of routing only where it misses by more than 30 ps, every repair
padding only the ends that miss its margin, the tree evened out again on
the first global routes, and routed rounds until one finds setup met and
hold over its margin on the bound, with the near paths routed first. The
routed rounds of the clean run:

::

    round 1, 8_route to 9_eco_1: 5,667 nets rerouted, 5,225 routed first
      slack on the bound before: SS setup -287.7 hold -117.8, FF setup 227.4 hold -77.5
      after the repair, before rerouting: SS setup 2.8 hold 10.6, FF setup 227.4 hold 5.1
    round 2, 9_eco_1 to 9_eco_2: 144 nets rerouted, 2,550 routed first
      slack on the bound before: SS setup -15.0 hold -18.3, FF setup 227.1 hold -14.5
      after the repair, before rerouting: SS setup 11.8 hold 6.5, FF setup 227.1 hold 5.1
    round 3, 9_eco_2 to 9_eco_3
      clean: setup met and hold over its margin, no repair and no reroute
      slack on the bound: SS setup 11.6 hold 6.3, FF setup 226.9 hold 5.1

The round figures include the functional inputs' 15 ps allowance, so
they read lower than ``make crosstalk``. The reroutes moved 80 and 6 nets
that their repair had not touched (``scripts/route_changes.py``), against
133 to 771 a round in release 1.5.

Figures against release 1.5
---------------------------

Release 1.5's figures are those of ``signoff-6``.

====================================== ===================== =====================
Figure (top)                           1.5                   1.6
====================================== ===================== =====================
setup slack, func SS / TT / FF         +67.1 / +228.4 /      +64.1 / +229.5 /
                                       +299.5 ps             +299.9 ps
setup slack, shift SS / TT / FF        +192.0 / +420.8 /     +218.8 / +433.8 /
                                       +544.9 ps             +548.6 ps
hold slack, SS / TT / FF (both modes)  +23.8 / +14.1 / +7.9  +33.8 / +19.2 / +10.0
                                       ps                    ps
crosstalk bound, setup SS              −36.8 ps, TNS         +11.8 ps, TNS 0
                                       −2,075.7
crosstalk bound, hold (worst, FF)      +2.0 ps               +5.1 ps
flat, setup SS / hold FF               +34.3 / +8.0 ps       +49.5 / +10.0 ps
flat on the bound, setup / hold        −2.1 / +7.4 ps        +4.8 / +5.1 ps
flat on the bound, tile inputs hold    +16.2 ps or more      +5.2 ps or more
cells placed                           38,514                31,298
  hold cells                           9,533                 2,256
  spare cells                          682, 40 islands       682, 40 islands
synthesized cells                      20,636                20,636
cell area                              5,080.1 µm²           4,611.8 µm²
utilization                            70.4%                 70.1%
wire length                            584,501 µm            576,928 µm
power, workload at TT                  119.9 mW              119.5 mW
own cells' power, clock share          3.26 mW, 46.0%        2.88 mW, 47.1%
static IR drop, VDD                    0.83%                 0.83%
SLVT share                             5.8%                  7.2%
clock, mean register arrival SS        424.6 ps              432.1 ps
clock, register skew SS                49.3 ps               32.2 ps
clock, tile pins mean SS               285.2 ps              278.0 ps
``clk`` wire                           16,435 µm             16,429 µm
clock nets with the rule               861 of 861            861 of 861
DRC, sign-off deck                     0                     0
====================================== ===================== =====================

The tile inputs' worst hold on the bound is ``obj_data`` at FF; on the
nominal wires it is +54.8 ps.

The tile's figures are release 1.5's: setup +61.7 ps, hold +11.0 ps,
2,831.3 µm², 58.4%, 7.29 mW, IR 0.40%, SLVT 5.0%, crosstalk bound setup
+5.1 ps and hold +10.2 ps.

Why the figures moved
---------------------

The top lost 7,277 hold cells and 468.3 µm² of cell area, so its own power
fell by 12% and its wire by 1.3%. The worst setup slack at SS fell by 3 ps,
since setup repair on the bound no longer has the slack that the long
hold-padded object input paths gave back. Hold at FF rose to +10.0 ps. The
clock's mean arrival moved 7.5 ps later at SS and its skew fell from 49.3
to 32.2 ps, because global route now evens out the tree.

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
    vt share: pass, SLVT 7.2% of 31298 cells, limit 28%
    spares: pass, area: reserve 80.627 um2, 1.75% of 4611.76 um2 of own cells
    spares: all passed    (tile and top)
    same pins: pass, 978 of 978 pins with the same layer, shapes, position and side
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)

The slices of the tile are release 1.5's (100% within 2 µm, bit order
intact).

Record and release runs
-----------------------

``--record`` ran on the working build before the clean clone: the top's
and the trial's figure checks (``--only size,placement,routing,power,
slack,constrained,exceptions,goals``, and ``frozen`` for the trial). The
goals check failed in that partial run because it needs the bench figures,
which the partial run leaves out. The tile's layouts and figures did not
change, and its record check passed (20 of 20) in the clean run. The
working build's final DEFs and netlists are byte for byte those of the
clean run. ``signoff run signoff/NAME.toml --release`` then ran at both
levels at commit ad36f29 on the clean run's layouts, in a checkout beside
the locked files:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (the tile 20 of 20 items, the top 19 of 19).
``make handoff`` ran in the same checkout beside the tile's release run,
with ``FLOW_THREADS=8`` (``doc/handoff.rst``). The trial configuration's
whole sign-off ran on the working build beside the clean run's top
sign-off (``runs/eco-1.rst``).
