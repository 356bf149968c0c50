Top back end and sign-off
=========================

The top was placed again on the routed tile views, then taken through its
clock trees, repair at SS and FF, routing, the GDS merge with the tiles,
and sign-off. Runs 1 to 8 started from commit 1f6d5ed and run 9 is commit
d173da2. Setup is at SS and hold at FF, in ps.

===== ================================================ ============================ ================== ========== =====
Run   Change                                           Stage reached                Setup / hold       Overflow   DRC
===== ================================================ ============================ ================== ========== =====
1     routed tile views, 6.48 µm row channels          placement                    +50.9 / –
2     clock tree                                       tree                         −84.2 / +3.4
3     global route                                     failed, GRT-0116             –                  146%
4     9.72 µm channels, rows in the column channel     global route                 +51.6 / −8.2       9 edges
5     detailed route                                   failed, DRT-0073             –
6     tiles and their foot on the 0.192 µm track grid  GDS                          +50.0 / −14.6      none       34
7     M8 and M9 spacing, clock on M4 to M7             GDS, partial sign-off        +69.5 / +4.3       none       0
8     halo 0.594 µm, whole sign-off                    sign-off                     +81.5 / +9.1       none       deck fails
9     denser grid, via fixes, scan after the tiles     sign-off                     +86.4 / +15.8      none       0
===== ================================================ ============================ ================== ========== =====

Runs 7 to 9 give sign-off's figures.

Run 2 missed setup on the broadcast copies that drive the column-1 tiles
(``obj_data[193]`` to tile 8). Run 3 could not route: 2,558 nets had to
cross the middle of the die (x = 134.5 µm) against 2,913 tracks, because the
column channel had no rows and the repeaters of the column-1 bus landed in
that column's own channels and doubled back. The column channel keeps its
rows now, under a soft blockage, and the row channels are 9.642 µm, within
the 10 µm limit. Run 5 stopped on 3,598 tile pins off the top's tracks, so
the tiles are placed on the track grid. The 34 violations of run 6 were
VDD to VSS spacing of the long M8 and M9 straps.

Run 8 failed three checks:

::

    ir   drop/VDD: 2.3723 % (at most 2), 16.6 mV at g_tile[11].u_tile
    drc  rule/V6.S.1-2-3: 13270 of 'Min. spacing between V6 : 45nm'
    drc  rule/M6.W.2: 203 of 'Max. vertical width of M6 : 640nm'
    equiv, rtl  16 of 3808 macro inputs differ: g_tile[0].u_tile/scan_in[0] ...

The M8 and M9 straps now stand 12.5 µm apart and the M7 straps over the
tiles 5.4 µm, and the vias from M5 to M8 have a 0.078 µm cut pitch and at
most six rows. Every chain now enters tile 0 straight from its port and
ends in the top's own registers, so each tile's scan input is the same net
as in the RTL. A hold repair on extracted wires after routing took the last
−11.5 ps of hold, which came from the routed clock running up to 45 ps from
its global-route estimate.

========================= ========== ==========
Figure                    Run 8      Run 9
========================= ========== ==========
setup slack               +81.5 ps   +86.4 ps
hold slack                +9.1 ps    +15.8 ps
IR drop VDD / VSS         2.37%      0.98% / 0.91%
DRC beyond stock rules    13,473     0
clock skew at the top     –          44.6 ps
port skew                 –          20.3 ps
power                     –          133.7 mW
========================= ========== ==========

Flat timing through the routed tiles (``make flat-top``, every tile copy
with its own parasitics) gives setup +17.0 ps at SS, on a path inside a
tile, and hold +27.6 ps at SS and +10.7 ps at FF.

What is weak or unchecked: the top holds 47,338 logic cells against 20,711
synthesized, about 26,000 of them buffers and 10,348 of them for hold,
which comes from the 20 ps hold margin and the output hold against the
mean clock arrival. The deck ran on 266 of 1,326 windows, as sign-off
samples them. The floorplan check counts end caps that lie exactly on the
0.54 µm keep-out edge as inside, by rounding, and the halo is 0.594 µm to
avoid it.

The recorded sign-off of run 9 (``signoff run signoff/topo_top.toml
--record``, commit 8ddd826):

::

    PASS  slack, clocks, electrical, corners, parasitics, sdc, constrained
    PASS  ir     note: static, VDD and VSS at the 300 points of power.sources
    PASS  drc, lvs, routing, placement, grid, macros, levels
    PASS  equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants
    figures: setup_slack_ns=0.086397 hold_slack_ns=0.01579 synth_cells=20711
             die_area_um2=1.2926e+05 power_mw=133.74 latency_difference_cycles=0
    SIGNOFF PASS topo_top: 29 passed; not applicable: frozen, antenna, rebuilt,
             faults, record
