Clean-checkout sign-off 9 (release 1.8)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit c525b8d, beside the locked files, with an
empty ``build/`` folder and an empty ``HOME``, from 13:28 to 14:38 UTC on
2026-12-26. It built both levels from the RTL to GDS, signed each off, ran
flat timing, the crosstalk bound of both levels and flat, the scan shift
check on the final netlists, the four-state reset check on the RTL, the
synthesized netlists and the final netlists, and the floorplan, slice, Vt,
clock rule, spare-cell and pin checks on the final layouts. It ended with
exit 0 after 69 min 40 s (58 min 26 s for ``signoff-8``; the top's
mutants took 2,208 s of it on this machine).

::

    SIGNOFF PASS topo_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       1 of 1 items passed, 24 s      (tile)
    PASS  faults       13 of 13 items passed, 779 s   (top)
    PASS  record       20 of 20 items passed, 0 s     (tile)
    PASS  record       19 of 19 items passed, 0 s     (top)
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)

Why this run
------------

The whole sign-off ran the scan shift check on each level's ``final.v``,
but its four-state reset targets read the synthesized netlists, which are
their default and which the sign-off target did not replace. So the check
had never run on the netlists that carry the scan flops, clock gates, port
buffers, the top's 2,256 hold cells and 682 spare cells, and the
scan-stitched tile, although the README and the records of ``signoff-7``
and ``signoff-8`` named it among the checks of the final netlists. From
commit b917a67 the whole sign-off runs it on the tile's ``final.v`` alone
and on the top's ``final.v`` with the tile's ``final.v`` as its blocks,
and the check's result line names the netlist that it read. The runs on
the RTL and the synthesized netlists stay, and CI runs those. The other
own checks read what their claims name: the scan shift and flat timing the
final netlists, the floorplan, slice, Vt, clock rule, spare-cell and pin
checks the final DEFs and netlists. No RTL, constraint, flow stage, ECO
script or patch changed, so nothing under ``eco/`` moved.

Four-state reset check
----------------------

Each run holds ``rst_n`` and ``ring_rst_n`` low for two cycles with
``obj_valid``, the ring's command valid and ``scan_en`` low and every other
input unknown, then watches the control outputs for 96 cycles. The lines
of the log:

::

    reset_x: topo_tile RTL PASS, 2 control outputs known after reset
    reset_x: topo_tile netlist build/tile/synth/topo_tile.v PASS, 2 control outputs known after reset
    reset_x: topo_top RTL PASS, 3 control outputs known after reset
    reset_x: topo_top netlist build/top/synth/topo_top.v PASS, 3 control outputs known after reset

    reset_x: topo_tile netlist build/tile/final.v: resets rst_n ring_rst_n for 2 cycles, obj_valid ring_in_valid scan_en low, 4 other inputs unknown
    reset_x: watching res_valid@clk ring_out_valid@ring_clk for 96 cycles from the last reset cycle
    reset_x: res_valid: x at the start, 96 cycles sampled, 0 unknown, pass
    reset_x: ring_out_valid: x at the start, 96 cycles sampled, 0 unknown, pass
    reset_x: note: scan_out has 12 of 16 bits unknown at the end (not judged)
    reset_x: topo_tile netlist build/tile/final.v PASS, 2 control outputs known after reset

    reset_x: topo_top netlist build/top/final.v: resets rst_n ring_rst_n for 2 cycles, obj_valid ring_cmd_valid scan_en low, 3 other inputs unknown
    reset_x: watching decision_valid@clk readout_valid@clk ring_rsp_valid@ring_clk for 96 cycles from 1 cycle after the last reset cycle
    reset_x: decision_valid: x at the start, 96 cycles sampled, 0 unknown, pass
    reset_x: readout_valid: x at the start, 96 cycles sampled, 0 unknown, pass
    reset_x: ring_rsp_valid: x at the start, 96 cycles sampled, 0 unknown, pass
    reset_x: note: scan_out has 1 of 16 bits unknown at the end (not judged)
    reset_x: topo_top netlist build/top/final.v PASS, 3 control outputs known after reset

Both final netlists pass, so ``signoff/pending`` stays empty. The scan
outputs are not control outputs and are not judged: with ``scan_en`` low
each follows the last flop of its chain, and where that flop has no reset
it stays unknown, since the check drives no event. In the RTL and the
synthesized netlists, which have no chains, they are known.

Layouts against release 1.7
---------------------------

The final DEFs have the md5 of ``signoff-8``'s and ``signoff-7``'s (top
``final.def`` be6810a8…, tile ``final.def`` c16de26f…). ``signoff-8``'s
other files were lost with the machine that ran it, so the netlists, GDS
files and views of this run were compared with it through the figures
only: every sign-off figure, each crosstalk table and flat timing equal
``signoff-8``'s to the last digit, and ``runs/signoff.csv`` was not
renewed:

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
coverage, lines / branches            99.92% / 99.87%     99.69% / 99.39%
mutants, all / control                30 of 30 / 20 of 20 30 of 30 / 18 of 20
===================================== =================== ===================

The testbenches are those of release 1.7. The top's two control survivors
are the overlap threshold load's of ``runs/bench-top-3.rst``.

Other own checks
----------------

On the final layouts and netlists of this run:

::

    scan_shift: topo_tile PASS, 16 chains and 4374 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76685 scan flops shifted
      timing of flat: SS setup wns 49.5 tns 0.0 hold wns 30.2 tns 0.0
      timing of flat: FF setup wns 292.9 tns 0.0 hold wns 10.0 tns 0.0
    check: pass, utilization 58.4% (cells, taps and macros over the core), target 58% +- 1
    slices: pass, 100.0% within 2 um, 95% needed
    check: pass, 22 channels between 16 macros, 9.642 to 9.720 um against 10 um
    pass, 246 of 246 clock nets carry clock_double_spacing (clock_double_spacing 246)
    pass, 861 of 861 clock nets carry clock_double_spacing (clock_double_spacing 861)
    vt share: pass, SLVT 5.0% of 18550 cells, limit 28%
    vt share: pass, SLVT 7.2% of 31298 cells, limit 28%
    spares: pass, area: reserve 16.359 um2, 0.58% of 2831.33 um2 of own cells
    spares: pass, area: reserve 80.627 um2, 1.75% of 4611.76 um2 of own cells
    same pins: pass, 978 of 978 pins with the same layer, shapes, position and side

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
c525b8d on this run's layouts, in the clean checkout beside the locked
files, one after the other with ``-j 8`` (tile 14:38 to 14:45 UTC, top
14:45 to 15:41 UTC):

::

    SIGNOFF PASS topo_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 56 s
    SIGNOFF PASS topo_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       13 of 13 items passed, 979 s

Both reports give the verdict PASS with ``release`` true and nothing left
unrun, and the record check passes at both levels (20 of 20 and 19 of 19
items).

Not run: ``make handoff`` and the trial metal-only ECO configurations,
whose inputs are release 1.6's, and ``--record``, since no figure moved.
