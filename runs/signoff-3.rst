Clean-checkout sign-off 3 (release 1.2)
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` was
run from a fresh clone at commit 7d7a1a3 with an empty ``build/`` folder. It
built both levels from the RTL to GDS, signed each off, ran flat timing
across the levels, the crosstalk bound of both levels and flat, the scan
shift check on the final netlists and the four-state reset check on the RTL
and the synthesized netlists, and the floorplan, slice, Vt and clock rule
checks on the final layouts. It ended with exit 0 after 45 min 59 s. Its
final DEFs are byte for byte those of the working build whose ``--record``
runs renewed ``runs/signoff.csv`` at commit 9112948, so the record fits
them.

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    timing of flat: SS setup wns 39.9 tns 0.0 hold wns 25.8 tns 0.0
    timing of flat: FF setup wns 239.4 tns 0.0 hold wns 9.3 tns 0.0
    result: PASS, hold at least 0 on the bound everywhere    (tile, top and flat)
    scan_shift: topo_tile PASS, 16 chains and 4356 scan flops shifted
    scan_shift: topo_top PASS, 16 chains and 76354 scan flops shifted
    reset_x: topo_top netlist PASS, 3 control outputs known after reset    (synthesized netlists)
    check: pass, utilization 58.8% (cells, taps and macros over the core), target 58% +- 1
    pass, 264 of 264 clock nets carry clock_double_spacing
    pass, 810 of 810 clock nets carry clock_double_spacing

The first ``--record`` run of the top, on run E's layouts
(``runs/crosstalk-1.rst``), failed the electrical check at two pins over
the 320 ps slew limit, behind hold cells of the routed rounds; 9112948
repairs slew and load after hold in the top's rounds.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
7d7a1a3 on the same layouts:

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
setup slack, SS                +48.8 ps                     +63.3 ps
hold slack, worst corner       +12.9 ps                     +9.0 ps
static IR drop                 0.48% (limit 1%)             0.84% (limit 2%)
power                          7.36 mW                      120.6 mW
cells                          16,350 synthesized,          20,711 synthesized,
                               19,090 logic cells           38,760 logic cells
cell area                      2,853.5 µm²                  4,992.9 µm²
utilization                    58.8% of the core            70.4% (tiles as cells)
SLVT share                     10.5%                        4.3%
clock nets with the rule       264 of 264                   810 of 810
============================== ============================ ================================

Flat timing on the nominal wires (the router's extraction) gives setup
+39.9 ps at SS and hold +9.3 ps at FF, and +58.1 ps or more of hold
through every tile input (``reports/flat.tile_inputs.rpt``). The scan
chains hold 261 to 274 flops in the tile and 4,589 to 4,797 at the top, all
shifting.

Crosstalk bound
---------------

``make crosstalk`` on sign-off's extraction of these layouts, slacks in
ps, the worst over func and shift (they differ only in setup):

=========== ======== ========= ======== ======== ======== ======== =========
Level       SS setup SS TNS    SS hold  TT hold  FF hold  FF setup tile
                                                                   inputs
=========== ======== ========= ======== ======== ======== ======== =========
tile        +3.5     0         +16.1    +15.3    +7.5     +192.0
top         −3.8     −8.0      +19.4    +13.5    +8.3     +224.1
flat        +3.5     0         +24.2    +13.5    +8.3     +415.6   ≥ +20.3
=========== ======== ========= ======== ======== ======== ======== =========

Coupling is 14.1 of 25.7 pF of the tile's wire capacitance (55.4%) and
53.1 of 91.1 pF of the top's (58.2%). The clock trees' share is 25.6% in
the tile and 27.2% in the top (release 1.1: 37.4% and 29.5%); the top's
object bus is still 67.1% coupled.

The routed repair on the bound (``reports/9_eco.changes.rpt``):

====== ===== ============ =========== ============================= =============================
Level  Round Cells added  Nets        Bound before, SS setup / FF   Bound after the repair
                          rerouted    hold                          (router's timer)
====== ===== ============ =========== ============================= =============================
tile   1     630          3,586       −94.8 / −9.2                  +10.4 / +8.9
tile   2     294          600         +7.2 / +8.2                   +10.0 / +8.2
top    1     6,493        12,270      −292.1 / −56.3                +10.0 / −14.7
top    2     1,017        1,965       −14.6 / −20.5                 +1.8 / −7.5
====== ===== ============ =========== ============================= =============================

The router's timer reads the top's hold on the bound about 15 ps worse
than OpenSTA does on sign-off's extraction of the same layout, which gives
+8.3 ps; the check is OpenSTA's.

Worst paths on the bound
------------------------

* Tile setup, +3.5 ps: ``u_pair_engine.stage6_et_product[15]`` to
  ``stage7_partial_hl_high[16]`` (nominal +62.6 ps, data +49.1 ps).
* Tile hold, +7.5 ps at FF, on the scan inputs into the event buffer.
* Top setup, −3.8 ps: ``obj_data[247]`` into ``u_input.input_data[247]``
  (nominal +85.3 ps; launch +38.4 ps, data +20.6 ps, capture −30.0 ps),
  then ``obj_data[304]`` −3.7 ps and ``obj_data[139]`` −0.6 ps.
* Top hold, +8.3 ps at FF: ``u_result.count[194]`` to ``count[193]``
  (scan), with ``obj_valid`` into the input clock gate at +8.4 ps.
