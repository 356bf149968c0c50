Crosstalk bound 1 (release 1.1 and the cures)
=============================================

Sign-off times every wire with its coupling to ground at its extracted
value. In sign-off's own extraction of release 1.1 (run ``signoff-2``),
coupling is most of the wire capacitance: 13.9 of 24.7 pF in the tile
(56.2%) and 53.4 of 90.4 pF in the top (59.1%). The router's extraction of
the same tile gives 7.8 of 27.0 pF, so the flow's routed repair saw about
half of the coupling that sign-off sees. ``scripts/crosstalk.py`` times
each level and the flat design on the crosstalk bound of sign-off's
extraction (the plan, "Crosstalk bound"), and this record gives what it
found on release 1.1 and what cured it.

Release 1.1 on the bound
------------------------

The runs read the layouts and SPEF files of run ``signoff-2`` (the same
final DEFs as the working build at 79a09a1), with the scripts of commit
d3b9918 and the flat reading of the plan (paths between registers). The
nominal rows repeat sign-off's figures exactly at both levels (tile +59.9
and +10.9 ps, top +51.7 and +12.2 ps), which shows that the timer reads the
files as sign-off does. Slacks in ps; func and shift gave the same hold.

===== ======= ========== ========== ========== ========== ==========
Level Reading SS setup   SS hold    TT hold    FF hold    FF setup
===== ======= ========== ========== ========== ========== ==========
tile  nominal +59.9      +12.3                 +10.9      +216.8
tile  bound   −70.0      +1.4       +0.5       −5.8       +199.1
top   nominal +51.7      +36.6                 +12.2      +298.3
top   bound   −244.5     −58.3      −61.4      −58.8      +273.5
flat  nominal +51.3      +32.7                 +11.8      +437.4
flat  bound   −244.8     −18.7      −18.3      −23.3      +344.3
===== ======= ========== ========== ========== ========== ==========

Setup TNS on the bound was −956 ps in the tile and −11,547 ps in the top.
Through the tile inputs, flat hold on the bound at FF was −3.5 ps on
``obj_data`` and −2.7 ps on ``cfg_apply``, and 2.0 ps or more on the rest.

Where the layout is exposed
---------------------------

Coupling by net class (``crosstalk/summary.rpt``), release 1.1:

============== ======= ======= =========== ======= ======= ===========
Net class      Tile    Tile    Tile        Top     Top     Top
               nets    wire pF coupling    nets    wire pF coupling
============== ======= ======= =========== ======= ======= ===========
clock tree     264     0.985   37.4%       847     2.685   29.5%
scan_en tree   320     0.801   50.7%       498     2.191   47.1%
reset trees    26      0.175   50.2%       179     1.157   51.7%
object bus     419     0.093   25.4%       4,785   50.772  68.5%
results        67      0.067   45.1%       1,937   4.126   45.5%
ring, config   630     3.931   62.4%       2,235   6.521   52.2%
other data     17,213  18.693  56.4%       22,822  22.976  47.7%
============== ======= ======= =========== ======= ======= ===========

The object bus of the top carries more than half of the top's wire
capacitance, two thirds of it coupled: the broadcast wires from the west
registers (``u_broadcast.west_data``) to the four groups' copy registers
run up to 250 µm through chains of INVx1 and INVx2, and a few HB1xp67
delay cells that setup repair had taken as buffers.

The worst paths, with the change of slack split into the launch (clock and
clock-to-output), the data path and the capture:

* Tile setup, −70.0 ps: ``u_pair_engine.stage2_delta_eta[5]`` to
  ``stage3_cosh[30]``, nominal +122.0 ps, data +178.6 ps, launch +5.8 ps,
  capture −7.6 ps. The pair engine's stage-2 to stage-3 cones run through
  xp33 gates on long nets; ``net2509`` alone took +60.3 ps on six of the
  worst paths.
* Tile hold, −5.8 ps at FF: ``scan_in[9]`` into
  ``u_event_buffer.input_data[115]``, data −11.7 ps, capture +6.5 ps.
* Top setup, −244.5 ps: ``u_broadcast.west_data[93]`` to
  ``g_group[3].copy_data[93]``, data +306.8 ps, launch +75.4 ps, capture
  −40.7 ps. Each inverter of the chain took +87 to +107 ps.
* Top hold, −58.8 ps at FF: ``ring_cmd_valid`` into
  ``u_ring_master.command_valid``, launch −30.2 ps (the port's reference
  register on the early copy), data −32.3 ps, capture +34.3 ps. The
  ``scan_in`` ports into tile 0 followed at −39.3 ps.

So the clock trees move every path by 30 to 75 ps in the top and 5 to
33 ps in the tile, the top's broadcast wires limit setup, and the input
ports limit hold.

Cures
-----

Each run below rebuilt the levels from the tree on and was read with the
same script on an extraction made exactly as sign-off makes it
(``flow/common/extract.tcl``, byte-equal to sign-off's SPEF on the release
1.1 tile). They ran on the working tree between commits 79a09a1 and the
commit of this record; the runs that decided the flow are listed in
``runs/runs.rst``.

=== ======================================== ======= ======= ======= ======= ========
Run Change                                   Tile    Tile    Top     Top     Top
                                             setup   hold    setup   hold    cells
=== ======================================== ======= ======= ======= ======= ========
A   every clock net under double spacing;    −93.7   +7.1
    routed hold repair on the bound
B   A, and setup repair on the bound         −26.4   +6.8    −28.9   −6.5    37,512
C   B in two rounds; the top times the       −2.3    +10.0   −35.6   −6.7    38,928
    tiles by their views on the bound
D   C with a 10 ps setup margin, the port    +3.5    +7.5    −5.9    +8.4    38,451
    buffers freed for hold repair
E   D with the delay cells barred outside    +3.5    +7.5    −1.6    +8.3    38,384
    hold repair
F   E with double spacing on the broadcast   +3.5    +7.5                    stopped
    nets
G   E with slew and load repaired after      +3.5    +7.5    −3.8    +8.3    38,776
    hold in the top's routed rounds
=== ======================================== ======= ======= ======= ======= ========

Setup is the worst slack on the bound at SS and hold the worst at any
corner, in ps; top cells count the logic cells. Release 1.1's top had
31,952. Run G is the flow of release 1.2, and its layouts are those of run
``signoff-3``. Flat timing on the bound in run G: setup +3.5 ps, hold
+8.3 ps, and +20.3 ps or more through every tile input. The tile's layout
is the same in runs D, E and G (58.8% utilization).

* The clock rule took the clock tree's coupling share from 37.4% to 25.7%
  in the tile and from 29.5% to about 28% in the top, where the leaves
  reach the registers on M1 to M3 among signal wires.
* On the router's own extraction the routed repair had no hold miss to
  mend. On sign-off's extraction with the bound it found the tile's
  ``scan_in`` and ``obj_data`` paths, and it reached the bound's setup by
  resizing and swapping Vt on the pair engine's cones (150 cells in the
  first round of run B). Each reroute moved the coupling, so one round
  left up to 26 ps of setup open; the second round closes most of it.
* Flat timing showed the tile inputs still missing after the top's repair
  (``scan_in`` −6.4 ps and ``obj_data`` −4.0 ps at FF in run B), because
  the top timed the tiles by their nominal views. The tile's views on its
  own bound raise the hold constraints of its inputs by 4 to 10 ps, and the
  top's repair reads them.
* The top's hold repair could not pad ``scan_in`` into tile 0 behind the
  port buffers, which the tree stage keeps under dont_touch; the eco
  stage frees them and its setup repair removes no buffers.
* The top's hold cells grew from 3,878 to about 10,500. They pad the
  input ports and the broadcast paths, whose reference or launch clock is
  early and whose capture clock is late on the bound.

The top's last setup miss in run E is one broadcast path,
``west_data[155]`` to ``g_group[3].copy_data[155]``, at −1.6 ps (data
+203.3 ps on the bound). Run F doubled the spacing of the
broadcast nets from the west registers (``BUS_RULE_SOURCES``). It took the
top's setup on the bound ahead of the routed repair from −292 ps to
−71 ps, and the nominal setup at the route stage from +59.7 to +116.2 ps.
Its second routed round then padded four hold endpoints with 733 delay
cells, gave them the rule too, and its detailed route did not converge
(18,637 violations growing to 23,272 after 16 passes), so it was stopped.
A second attempt, with the walk stopping at delay cells and the rounds
leaving new nets under the default rule, padded two endpoints with 606
delay cells without gaining and did not converge either. A third routed
round on run E's flow (with the tile's rounds at three too) left the top
50 ps short of hold on the bound, since its first hold repair gained
nothing. Both were dropped.

Run E's layouts failed sign-off's slew limit at two pins of the top
(``hold19262/A`` 327 ps and ``load_slew6704/Y`` 323 ps against 320 ps),
long nets behind hold cells of the routed rounds. Run G repairs slew and
load after hold in the top's rounds and passes. Its last setup misses on
the bound are three object inputs, ``obj_data[247]``, ``[304]`` and ``[139]``
into ``u_input``, at −3.8, −3.7 and −0.6 ps: the reference register's clock on
the late copy (+38.4 ps) and the capture's on the early one (−30.0 ps) make
up the miss, with the data +20.6 ps.

What was not checked
--------------------

The bound is the worst case of coupling within one transition. The
coupling between the top's wires and the tiles' own wires, glitch noise on
quiet nets and the timing windows of the aggressors are not analysed; no
tool on hand does either.
