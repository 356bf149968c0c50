Clean-checkout sign-off 8 (release 1.7)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit e058f05, beside the locked files, with an
empty ``build/`` folder and an empty ``HOME``. It built both levels from the
RTL to GDS, signed each off with the testbenches of release 1.7, ran flat
timing, the crosstalk bound of both levels and flat, the scan shift check on
the final netlists and the four-state reset check on the RTL and the
synthesized netlists, and the floorplan, slice, Vt, clock rule, spare-cell
and pin checks on the final layouts. It ended with exit 0 after 58 min 26 s
(47 min 44 s for ``signoff-7``, which had five faults to the fourteen of
this run and ran beside less).

::

    SIGNOFF PASS topo_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       1 of 1 items passed, 22 s      (tile)
    PASS  faults       13 of 13 items passed, 617 s   (top)
    PASS  record       20 of 20 items passed, 0 s     (tile)
    PASS  record       19 of 19 items passed, 0 s     (top)
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)

The tile's ``faults`` check was not applicable in release 1.6, which had no
fault of the tile, and passes now.

Layouts against release 1.6
---------------------------

Release 1.7 changes no RTL, constraint or flow input, and the layouts are
release 1.6's. The final DEFs, final and synthesized netlists, the tile's
abstract and its SS and FF timing views have the md5 of ``signoff-7``'s
(top ``final.def`` be6810a8…, tile ``final.def`` c16de26f…). The GDS files
differ in their date stamps only: KLayout's LayoutDiff finds the same cells
(322 in the tile, 568 in the top) and shapes. Every sign-off figure equals
``signoff-7``'s, and ``runs/signoff.csv`` was not renewed:

===================================== =================== ===================
Figure                                topo_tile           topo_top
===================================== =================== ===================
setup slack, func SS                  +61.7 ps            +64.1 ps
hold slack (worst corner)             +11.0 ps            +10.0 ps
cell area                             2,831.3 µm²         4,611.8 µm²
power, workload                       7.29 mW             119.5 mW
crosstalk bound, setup SS / hold      +5.1 / +10.2 ps     +11.8 / +5.1 ps
flat, setup SS / hold FF              –                   +49.5 / +10.0 ps
flat on the bound, setup / hold       –                   +4.8 / +5.1 ps
===================================== =================== ===================

The workload runs' stimulus is unchanged at both levels, so the activity
for power and the figures of throughput are release 1.6's: latency 56 and
64 cycles, spread 0, event interval 24 cycles, and the same power.

Testbenches
-----------

The new testbenches passed every run on the RTL and, in ``gatesim``, on
the synthesized and final netlists from three random starts and from all
ones (tile 18 of 18 items, top 16 of 16). Coverage and mutants against
release 1.6's clean run:

=================== =========================== ===========================
Figure              topo_tile, 1.6 → 1.7        topo_top, 1.6 → 1.7
=================== =========================== ===========================
lines               99.92% → 99.92%             99.69% → 99.69%
branches            99.87% → 99.87%             99.19% → 99.39%
mutants             30 of 30 → 30 of 30         30 of 30 → 30 of 30
control mutants     20 of 20 → 20 of 20         18 of 20 → 18 of 20
=================== =========================== ===========================

The two survivors of the top are release 1.6's, in the tile's overlap
threshold load (``runs/bench-top-3.rst``). Every fault was caught, each by
the run and check below (the first ERROR of the run that the ``faults``
check names):

========================= ================ =====================================================================
Fault                     Run              First ERROR
========================= ================ =====================================================================
``tile_output_stage``     tile workload    no result for event 0 sent at cycle 5
``clear_skipped``         events           snapshot register 40 is 1, expected one of 0
``clear_late``            commit           snapshot register 23 is 53, expected one of 54
``dropped_not_cleared``   events           snapshot register 40 is 1, expected one of 0
``sequence_stuck``        workload         snapshot sequence bit 0, expected 1
``revision_bit``          workload         TILE_COUNT 00000210 gives revision 2, expected 1
``handshake_timeout_256`` events           commit with no events answered in ring cycle R + 266, expected R +
                                           522
``addresses_swapped``     workload         TILE_COUNT read: status 01, value 0
``top_output_stage``      workload         event 0 latency 65 cycles
``cancel_outcome``        reset_main       event 306 (accepted in cycle 7643) config 0: decision 5555,
                                           expected 0000
``armed_late``            workload         event 404 … config 1, the commit's tag: decision 0000, expected 8001
``ignored_counted``       resets           snapshot register 40 is 7, expected one of 3
``decision_lost``         resets           no decision for event 497 accepted in cycle 13165, due 2 edges after
                                           rst_n fell
``refusal_status``        events           read of a tile beyond NUM_TILES: status 03, expected 02
========================= ================ =====================================================================

Own checks
----------

On the final layouts and netlists of this run:

::

    scan_shift: topo_tile PASS, 16 chains and 4374 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76685 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
      timing of flat: SS setup wns 49.5 tns 0.0 hold wns 30.2 tns 0.0
      timing of flat: FF setup wns 292.9 tns 0.0 hold wns 10.0 tns 0.0
    check: pass, utilization 58.4% (cells, taps and macros over the core), target 58% +- 1
    check: pass, 22 channels between 16 macros, 9.642 to 9.720 um against 10 um
    pass, 861 of 861 clock nets carry clock_double_spacing (clock_double_spacing 861)
    vt share: pass, SLVT 7.2% of 31298 cells, limit 28%
    spares: pass, area: reserve 80.627 um2, 1.75% of 4611.76 um2 of own cells
    same pins: pass, 978 of 978 pins with the same layer, shapes, position and side

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
e058f05 on this run's layouts, in the clean checkout beside the locked
files:

::

    SIGNOFF PASS topo_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 42 s
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       13 of 13 items passed, 866 s

Both reports give the verdict PASS with ``release`` true, and the record
check passes at both levels (20 of 20 and 19 of 19 items). The top's first
release run, with ``-j 10``, was killed by the kernel's out-of-memory
killer during its faults check, after every other check had passed: each
fault builds its testbench with about 3.6 GB of compiler memory, and ten
at once with the run's own processes exceeded the machine's 47 GB. It ran
again with ``-j 8``, as the clean run's sign-off had, and passed. CI runs
the faults five at a time for the same reason.

Not run: ``make handoff`` and the trial metal-only ECO configuration, whose
inputs are byte for byte release 1.6's (the hand-off views of
``doc/handoff.rst`` are those of release 1.6, except for the date lines),
and ``--record``, since no figure moved.
