Tile area 1: where the area goes, and what recovers it
======================================================

Release 1.0 (fd84308) routed the tile at 62.5% of its core against the
specification's 58 ± 1%: 3,035 µm² of logic cells and 18.5 µm² of taps in
the 4,882 µm² core of the frozen outline (102.06 × 51.03 µm). The 58% edge
allows 2,832 µm² and the 59% edge 2,880 µm². This record measures where
the area goes before anything changes, then judges each candidate cure in
a run of its own.

Counts come from ``scripts/area_report.py``, which reads the synthesized
netlist and the DEF that each stage saves, sizes every cell from the kit's
LEFs, and names the command that added a cell by its name prefix
(synthesis numbers its cells; the repairs, the tree and hold repair use
prefixes of their own). Logic means every cell but taps, fillers and
decaps. Synthesis settings were measured by ``scripts/synth_settings.py``
(make's ``synth-variant`` target, one folder a setting).

Runs
----

============ =============================================================== =======
Run          What it is                                                      Threads
============ =============================================================== =======
1.0          the flow at 0ea6e37 (release 1.0's layouts), build ``tile``      8
0            1.0's settings with the outline given, not recomputed           4
A            0, every ``xp`` and ``x1p`` size free                           4
B            A, synthesis effort high                                        4
C            B, the double-size clock gates ``ICGx*DC`` barred               4
D            A, minimum input delays from the top's drivers (first values)   4
E            D, the router's spare setup slack given to area                 4
F            B with D's input delays                                         4
1.1          A with the final input delays, build ``tile``                   8
============ =============================================================== =======

Run 0 equals 1.0 (62.5% routed): the floorplan now keeps the outline from
``DIE_WIDTH`` and ``DIE_HEIGHT`` instead of sizing it from the netlist,
which would have shrunk the die with the netlist (run A's first try gave a
die of 17.8 µm² of taps instead of 18.5, and was thrown away).

1. Where the area goes in release 1.0
-------------------------------------

By stage (run 1.0; "added" counts new cell names, "resized" the change of
cells kept under their name):

============ ======= ========= ====================================================
Stage        Cells   Logic µm² What changed
============ ======= ========= ====================================================
synthesis    16,100  2,518.1   4,356 flops 1,270.3, 87 clock gates 22.8, logic 1,225.0
scan swap    16,100  2,835.7   +317.6: ``DFFHQNx1`` 0.292 → ``SDFHx1`` 0.365 µm²
placement    16,751  2,893.4   +57.7: 674 buffers of timed placement (``rebuffer``)
slices       16,851  2,903.3   +9.9: the second timed placement's buffers
repair       16,855  2,904.3   +1.0: 85 remapped cells, 2 hold cells
clock tree   17,737  3,024.9   +120.6, below
global route 17,867  3,035.0   +10.1: 129 hold cells (``BUFx2``)
ECO          17,906  3,037.9   +2.9: 39 hold cells (``BUFx2``)
taps                    18.5   274 ``TAPCELL``
============ ======= ========= ====================================================

The clock tree stage: 519 hold cells 46.6 µm² (301 ``BUFx4``, 218
``BUFx2``), 230 port buffers 16.8 µm² (``BUFx2``), 123 tree buffers
29.5 µm² (78 of them ``BUFx12f``), clock gates upsized to the double-size
``ICGx*DC`` cells +27.2 µm² (58 of them at 0.700 µm² each), and 124
remapped and rebuffered cells 9.7 µm². The hold cells of all stages come to
687 cells and 59.3 µm².

By function (run 1.0, synthesis and the final layout):

============= ================== ==================
Function      Synthesis µm²      Final µm²
============= ================== ==================
flops         1,270.3 (x1)       1,589.1 scan (4,292 x1)
AO/OA         611.3 (x1 530.8)   610.9
AND/OR        205.3              206.7
FA/HA/MAJ     143.1 (FAx1 129.6) 143.4
INV           119.4              147.8
BUF           1.2                141.5 (x2 49.0, x4 34.2, x12f 23.1)
NAND/NOR      80.5 (all x1)      81.5
clock gates   22.8               49.7
XOR/XNOR      38.2 (all x2)      39.9
AOI/OAI       26.0 (all x1)      26.6
delay cells   0 (barred)         0 (barred)
============= ================== ==================

With the fractional sizes barred, synthesis builds the sum trees and
compares from ``AO32x1``, ``AO332x1``, ``AND2x2`` and ``FAx1``: no
``HAxp5``, ``MAJIxp5``, ``XOR2xp5``, ``NAND2xp5`` or ``AOI21xp5``.

By unit (synthesis with the modules kept and optimised across their
borders; the 87 instantiated clock gates, 22.8 µm², stand outside the
units):

====================== ====== ============== =========
Unit                   Cells  Registers µm²  Logic µm²
====================== ====== ============== =========
pair engine            7,004  263.1          638.7
sum engine             3,265  152.5          307.3
matrix                 1,413  399.5          2.4
compares               2,323  162.7          188.5
ring node              985    155.4          50.1
event buffer           666    121.0          14.0
others                 320    16.0           18.6
====================== ====== ============== =========

Synthesis settings, one at a time from 1.0 (SS; "estimate" is synthesis's
own slack with wires, tree and port buffers estimated, "worst" the slack
by ideal clocks and fan-out wires before any repair):

============ ============================================ ====== ======= ====== ======== ======
Run          Change from release 1.0                      Cells  µm²     vs 1.0 Estimate Worst
============ ============================================ ====== ======= ====== ======== ======
release-1.0  none                                         16,100 2,518.1 0.0%   +5 ps    −70.5
small-sizes  every xp and x1p size free                   16,350 2,295.7 −8.8%  +10      −242.2
xp-sizes     xp sizes free, x1p barred                    16,347 2,293.9 −8.9%  +1       −222.6
lvt          one Vt, LVT (RTL's RVT clock gates stay)     16,022 2,512.8 −0.2%  +12      −44.6
rvt          one Vt, RVT                                  16,407 2,570.1 +2.1%  −19      −56.2
effort-low   effort low                                   16,134 2,533.8 +0.6%  0        −150.9
effort-high  effort high                                  15,383 2,476.5 −1.7%  +1       −72.7
effort-max   effort max                                   15,355 2,475.4 −1.7%  +2       −70.5
goal-area    mapping goal area                            15,953 2,516.9 −0.0%  +5       −44.4
goal-speed   mapping goal speed                           17,014 2,603.7 +3.4%  +234     +89.9
small-high   small sizes free, effort high                15,846 2,257.0 −10.4% 0        −248.6
small-area   small sizes free, goal area                  16,269 2,292.5 −9.0%  +3       −243.8
============ ============================================ ====== ======= ====== ======== ======

The don't-use list is the one setting that matters: 222 µm², 4.5 points
of the core. The three Vt flavours cost nothing against LVT alone (0.2%)
and save 2.1% against RVT alone. The mapping goal area gains 0.05%:
synthesis already maps every cone against the clock and spends area only
on those that need it, so the critical cones (cosh table into the
multiply, matrix reads into the adders, window bounds into the compares)
stay timing-driven under either goal. Effort high gains 1.7%.

2. Recovery at the cause
------------------------

Each run to detailed route, the figures at the routed stage (the flow's
timer at SS, before the ECO; utilization as the final check counts it):

===== ========= ======== ============== ============== ============== ============
Run   Logic µm² Util.    Hold at tree   Setup routed   DRC 1st → end  GR edges over
===== ========= ======== ============== ============== ============== ============
0     3,035.0   62.5%    −22.0 / −3,742 +16.9 ps       2,433 → 0      52
A     2,810.3   57.9%    −22.4 / −3,798 +50.6          2,168 → 0      350
B     2,770.6   57.1%    −23.1 / −2,810 +40.3          1,999 → 0      278
C     2,758.4   56.9%    −28.9 / −2,085 +54.4          2,092 → 0      234
D     2,792.9   57.6%    −20.5 / −192   +49.5          2,215 → 0      363
E     2,799.5   57.7%    −20.9 / −166   +37.6          2,226 → 0      364
F     2,753.0   56.8%    −23.2 / −222   +33.2          2,092 → 0      356
1.1   2,790.1   57.5%    −20.5 / −161   +48.7          2,317 → 0      392
===== ========= ======== ============== ============== ============== ============

Hold at tree is the worst and total hold slack at FF right after the
tree, before repair. "GR edges over" counts the global-route edges over
the capacity that the 0.25 layer adjustment leaves; in every run all of
them still had free tracks, and no net was left overflowing.

Don't-use list (confirmed, taken)
    Run A frees every xp and x1p size. The router's reports show no
    pin-access fault (no access-point message in any run), a first
    detailed-route pass with fewer violations than 1.0 (2,168 against
    2,433) and none at the end, no antenna fault, and more global-route
    edges over the adjusted capacity (350 against 52, all with free
    tracks), in the east half of the tile, over the sum engine and the
    compares. No size needs to be barred for routing. The list keeps
    ``DFFHQx4`` (no scan twin), ``DFFLQ*`` (falling edge) and the latches.
    The hold repair now takes the delay cells ``HB1xp67`` to ``HB3xp67``,
    the smallest cells per ps of hold, in place of ``BUFx2`` and
    ``BUFx4``.

Mapping (measured, not taken)
    Goal area gains 0.05% in synthesis. Effort high gains 39 µm² more,
    but runs B and F show the routed tile then falls to 56.8 to 57.1%,
    under or at the lower edge of 58 ± 1% in the frozen outline. The
    setting stays at medium, and effort high is the margin for a later
    change that adds logic.

Repair (ruled out)
    Run E gives the router's spare setup slack to area in timed placement
    and setup repair: 6.6 µm² more than D, and 12 ps less setup slack. Power recovery
    (``repair_timing -recover_power 100``) on run D's placement left the
    area at 2,694.6 µm² and the slack at +12.9 ps. With the small sizes
    free, setup repair already downsizes and picks Vt before it upsizes;
    SLVT stays under the 28% ceiling.

Hold (taken)
    At the tree of run A, the port inputs at 0 ps of minimum input delay
    gave nearly all of the −3,798 ps. ``flow/topo_top/port_budgets.tcl``
    measured, on release 1.0's routed top at FF with the early derate, the
    earliest arrival at each tile input pin after its driver's clock pin,
    over all 16 tiles:

    ============== ======= ========= =============================================
    Port           Pins    Least ps  Driver of the earliest pin
    ============== ======= ========= =============================================
    obj_valid      16      48.6      broadcast register ``group_valid``
    obj_data       3,296   54.7      broadcast copy register (``SDFHx1`` 35.3 ps,
                                     inverter 16.9 ps, wire 2.5 ps)
    cfg_apply      16      59.0      broadcast register ``group_apply``
    rst_n          16      53.1      main reset tree copy register
    ring_in_data   128     43.2      ring master ``ring_out_data``
    ring_rst_n     16      47.6      ring reset tree copy register
    ring_in_valid  16      111.6     ring master ``ring_out_valid``
    ============== ======= ========= =============================================

    Each minimum input delay is that figure less the top's 25 ps skew
    limit, rounded down to 5 ps (the plan gives the derivation):
    obj_valid 20, obj_data 25, cfg_apply 30, rst_n 25, ring_in_data 15,
    ring_rst_n 20 ps. ``ring_in_valid`` takes ``ring_in_data``'s 15 ps,
    since it leaves the same registers and its 111.6 ps fell to 62.1 ps in
    the rebuilt top (a first try with 85 ps was dropped for that reason
    before sign-off). The scan inputs keep 0, since the first tile's come
    straight from the top's ``scan_in`` ports. Run 1.1's tree then misses
    hold on 297 endpoints by 161 ps in all: 14 scan inputs (−20.5 ps), 174
    ``obj_data`` bits (worst +6.4 ps, under the 10 ps margin) and 109 scan
    links. Hold cells fell from 687 (59.3 µm²) to 264 (15.6 µm²), nearly
    all ``HB1xp67``. On the rebuilt top, flat timing at FF gives a hold
    slack of +44.3 ps or more through every tile input but ``scan_in``
    (+37.6 ps), so the budgets hold with room
    (``build/top/reports/flat.tile_inputs.rpt``).

Clock gates and tree (measured, not taken)
    Barring ``ICGx*DC`` (run C against B) saved the 27 µm² of upsizing but
    the tree builder added 52 buffers (+16 µm²): 10 µm² in all, not needed
    for the target. The leaf buffers are ``BUFx6f`` and ``BUFx12f`` for
    clusters of about 30 flops, 27.6 µm² in run 1.1.

3. Result
---------

Run 1.1 (A with the final input delays) routes at 57.5% and ends, after
the ECO's 62 hold cells, at 57.6% with 2,793.7 µm² of logic, 244 µm² under
release 1.0, inside 58 ± 1%. Sign-off reads setup +59.9 ps at SS and hold
+10.2 ps at FF, and 7.27 mW against 8.15. The scan swap
(317.6 µm²) and the tree are unchanged. The clean-checkout figures are in
``runs/signoff-2.rst``.
