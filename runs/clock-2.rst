Clock tree and hold cells 2 (release 1.6)
=========================================

Release 1.5's top carries 9,533 hold cells, a quarter of its 38,514 routed
cells, and its registers see ``clk`` at 424.6 ps at SS. This record traces
where that insertion and those cells come from on release 1.5's final top,
estimates what each candidate change should save, and then gives each build
of release 1.6 against release 1.5. Release 1.3 was the first attempt at the
same goals (``runs/clock-1.rst``). It changed the tree: designed trunks with
pad buffers, and a tighter skew limit. This second attempt follows the trace
to the flow's repair, which turned out to set most of the cells.

Release 1.5's figures are those of its working build, whose final DEF and
netlist are byte for byte those of clean run ``signoff-6``, timed on sign-off's
extraction of it. The top's placed database ``5_placed`` is the same in every
build below, and a rebuild of release 1.5's tree stage and global route from it
gave the same DEFs byte for byte.

Measuring
---------

Four scripts give the figures, each on a layout and sign-off's extraction:

* ``make clock-report`` (``scripts/clock_report.py``) gives insertion, skew
  by unit, clock power and the hold cells by class, as in ``runs/clock-1.rst``.
  It is the measure of the goals: the late arrival of the rising edge without
  the derates, at SS and FF.
* ``scripts/clock_trace.py`` gives the clock path to the slowest and a typical
  register of each unit and tile clock pin, stage by stage, with each cell,
  its fanout, load, slew, delay and place, and the routed wire of each net by
  layer.
* ``scripts/hold_history.py`` tells which stage added each hold cell, from the
  stage DEFs, against the class of the cell's worst path.
* ``scripts/hold_surplus.py`` counts the hold cells that the final layout no
  longer needs: for the endpoint of each cell's worst path, the slack over the
  5 ps margin at FF and SS, on the nominal wires and on the crosstalk bound,
  in cells of 20 ps at FF and 45 ps at SS (the mean delay of a hold cell with
  its wire in release 1.5).
* ``scripts/route_changes.py`` counts the nets whose wires a reroute changed
  although their pins, cells and places stayed.

The flow itself writes the same measure at the tree stage and at global route
(``reports/6_cts_tree``, ``7_groute_first``, ``7_groute_clock`` and
``7_groute.clock_units.rpt``), on the stage's own wire estimate.

Where the insertion goes
------------------------

The tree builder's tree reaches each clock gate through nine to eleven
buffers from the root, and the gate's registers through three or four more.
A typical path, to ``u_counters.rate_after[86]`` (SS, from
``clock_trace.py``)::

    pin                                   cell       fo    cap   slew  delay     at       x       y  wire of the net driven
    clkbuf_0_clk/Y                        BUFx16f     1   11.6   16.8   24.9   34.9     2.3   315.4  M6 77 M7 11
    clkbuf_1_0_0_clk/Y                    BUFx16f     3   27.0   30.6   29.7   72.6    80.6   304.6  M4 20 M6 54 M7 116
    clkbuf_2_2_0_clk/Y                    BUFx6f      2    9.3   26.9   31.0  118.1   129.0   356.9  M6 52
    clkbuf_3_4_0_clk/Y                    BUFx6f      1    3.9   14.1   23.1  146.0   182.2   357.5  M5 4 M6 23
    clkbuf_4_5_0_clk/Y                    BUFx6f      1    2.5   10.5   18.5  165.8   159.5   361.3  M4 3
    clkbuf_5_5_0_clk/Y                    BUFx12f     2   18.9   27.8   22.6  188.8   157.0   361.0  M6 49 M7 89
    clkbuf_6_6__f_clk/Y                   BUFx12f     4   26.6   37.0   29.4  224.9   177.0   418.0  M6 107 M7 91
    clkbuf_7_10__f_clk/Y                  BUFx6f      1    2.3   11.8   25.3  262.1   223.1   479.2
    clkbuf_leaf_17_clk/Y                  BUFx12f     2    4.7   10.7   17.8  280.1   223.6   479.0  M4 2
    clkbuf_leaf_25_clk/Y                  BUFx12f     1    6.4   13.1   18.1  298.7   223.2   478.7  M3 5
    u_counters.u_rate_gate.u_icg/GCLK     ICGx8DC     2   12.5   21.5   18.0  318.3   221.6   483.3
    clkbuf_1_0_0__07599_/Y                BUFx12f     3   13.6   21.7   23.9  345.0   202.8   478.7  M6 42 M7 10
    clkbuf_3_2__f__07599_/Y               BUFx12f     7   10.3   17.5   23.6  372.7   223.7   489.5  M4 14 M5 21
    clkbuf_leaf_15__07599_/Y              BUFx8      25   14.8   31.3   35.3  409.3   214.7   488.2  M3 12 M4 15
    u_counters.rate_after[86]/CLK         SDFHx1                 31.6    1.5  410.8   217.3   490.6

The same path at each level, for a typical register of each unit (SS, ps):

=============== ========= ======== ====== ===== ========== =======
Unit            Levels to Gate's   Gate   Gated Register   Plan
                the gate  clock            tree
=============== ========= ======== ====== ===== ========== =======
``u_counters``  10        300.3    18.0   92.5  410.8      356
``u_result``    9         269.2    17.7   133.9 420.8      356
``u_broadcast`` 9         347.4    44.9   53.0  445.3      356
``u_input``     10        353.1    18.4   77.9  449.4      356
tile pin (typ.) 8                                287.1      180
=============== ========= ======== ====== ===== ========== =======

The slowest register of each unit (SS, ps):

================ ====================================== ======= ======== ==========
Unit             Register                               Buffers Gate's   Register
                                                                clock
================ ====================================== ======= ======== ==========
``u_broadcast``  ``group_valid[1]`` (no gate)           14               457.1
``u_main_reset`` ``copy_rst_n[1]`` (no gate)            14               457.1
``u_apply``      ``state[1]`` (no gate)                 14               456.7
``u_input``      ``spacing_met`` (no gate)              13               456.2
``u_result``     ``g_capture[2].cond[2]``               13      295.2    434.5
``u_counters``   ``dropped[1]``                         13      336.6    422.0
tile pin         ``g_tile[5]``                          8                301.3
================ ====================================== ======= ======== ==========

The latest registers are the few ungated ones in the west strip, which the
builder delays through the whole root tree to the latest gated trees.

The plan ("Clocks and reset") puts a gate about 200 ps from the edge, 26 ps
through it and up to 130 ps behind it, which gives 356 ps, and the farthest
tile pin at 180 ps. Three things take the rest:

* The root tree is an H-tree over the whole die. It leaves the port on the
  west edge for a first node at (80.6, 304.6) µm, and then turns back: the
  path to ``u_input`` passes (60.8, 359.1), (20.8, 341.8) and (19.3, 312.4)
  µm, back at the port's own height, 176.5 ps after the edge.
* Four to six of the ten levels drive one or two loads of 2 to 9 fF with
  ``BUFx4``, ``BUFx6f`` or ``BUFx8``, each for 18 to 42 ps. Some stand at one
  place in a row (``clkbuf_7_2_0``, ``8_2_0``, ``9_1_0`` within 10 µm of each
  other on the path to ``u_input``): they are the builder's delay, which
  brings early branches to the latest.
* A gate sits at one end of its registers. ``u_counters``' rate gate stands
  at (221.6, 483.3) µm, the north end of the east strip, and its tree spans
  the strip's 480 µm back to the south.

Why the units spread
--------------------

The builder balances on its own estimate of the wires, and global routing
then lengthens some branches. The same tree measured at each stage (SS,
mean and skew in ps):

================ ============== ============== ============== ==============
Group            Tree stage     Global route   Routed, final  Routed − GR
================ ============== ============== ============== ==============
tile clock pins  322.5, 13.3    321.1, 53.2    285.2, 42.4    −35.9
``u_input``      479.4, 5.9     487.3, 45.5    449.5, 36.2    −37.8
``u_broadcast``  483.5, 15.2    489.4, 43.7    445.3, 39.9    −44.1
``u_result``     481.3, 14.6    460.5, 45.3    420.8, 26.8    −39.7
``u_counters``   480.8, 11.3    454.8, 12.5    410.8, 13.9    −44.0
all registers    481.3, 15.4    466.5, 52.1    424.6, 49.3    −41.9
================ ============== ============== ============== ==============

At the tree stage every unit is within 15 ps. On the first global route the
west strip's branch is slower than the tree stage estimated it, and the east
strip's faster: from the same buffers, ``clkbuf_leaf_41_clk`` in the west
strip comes 29.3 ps later, of which 14.0 ps is in the shared branch
``clkbuf_2_0_0`` to ``clkbuf_10_0``, and the rate gate's branch in the east
strip 10.9 ps earlier. The detailed route keeps that shape and takes about
42 ps off every figure. So ``u_input`` and ``u_broadcast`` are not spread by
the builder but by the wires it did not foresee, and the west strip's
registers end 25 to 35 ps behind the east strip's. The offset from global
route to the routed figure, −41.9 ps on the mean and about two thirds of
the skew, is the calibration that judges a global route below.

What the hold need is made of
-----------------------------

For the worst endpoint of each class at FF on the nominal wires, from
release 1.5's clock report (ps; derates are the derates' share of the two
clocks, data runs from the launch clock pin without the hold cells):

================================== ====== ======= ===== ======= ====== ===== ========== ======
Class                              Launch Capture CRPR  Derates Margin Data  Hold cells Bound
================================== ====== ======= ===== ======= ====== ===== ========== ======
object inputs                      236.9  284.2   0.0   26.0    5.7    12.4  98.9 (5)   −46.9
results out of tiles               151.4  259.5   17.7  20.3    0.8    136.8 16.0 (1)   −6.6
outputs                            231.8  236.9   0.0   −0.3    0.0    62.7  25.6 (2)   +3.4
``u_result`` to ``u_result``       232.5  266.8   18.6  24.9    6.1    51.0  14.0 (1)   −9.0
scan shift between flops           234.6  271.4   24.9  25.3    8.7    36.6  15.9 (1)   −4.9
``u_broadcast`` to ``u_broadcast`` 248.2  293.9   27.8  27.1    1.3    51.8  40.2 (1)   −43.7
broadcast into tiles               240.9  180.6   10.1  21.3    75.4   59.7  21.9 (1)   −31.7
``u_input`` to ``u_input``         247.2  289.3   18.4  26.8    2.0    45.6  36.7 (3)   −19.7
``u_counters`` to ``u_counters``   231.9  265.7   23.0  24.9    5.0    38.4  13.4 (1)   −8.7
================================== ====== ======= ===== ======= ====== ===== ========== ======

The uncertainty is 8 ps on every path. The last column is the change of the
same path's slack on the crosstalk bound. Only the object inputs need their
cells at the final layout: every other class keeps 24 to 75 ps on the nominal
wires with its cells, and more than its bound's change. The cells were put
in before the layout was final, and none was taken out:

=============================== ====== ======== ======== ======== ===== ======= ======
Class (release 1.5)             Tree   Global   Round 1  Rounds   Total Not     Share
                                stage  route             2 to 5         needed
=============================== ====== ======== ======== ======== ===== ======= ======
object inputs                   786    904      495      146      2,331 445     19%
results out of tiles            156    543      781      161      1,641 1,078   66%
outputs                         320    646      345      92       1,403 1,403   100%
``u_result`` to ``u_result``    116    397      603      160      1,276 622     49%
scan shift between flops        72     177      453      83       785   366     47%
``u_broadcast`` to itself       0      0        83       672      755   623     83%
broadcast into tiles            0      0        293      204      497   396     80%
``u_input`` to ``u_input``      0      75       389      11       475   260     55%
other classes                   20     52       267      31       370   260     70%
total                           1,470  2,794    3,709    1,560    9,533 5,453   57%
=============================== ====== ======== ======== ======== ===== ======= ======

The "not needed" column is ``hold_surplus.py`` at 18 ps a cell at FF and
40 ps at SS; at 20 and 45 ps it gives 4,960. Either way more than half of
the cells pad paths that the final layout does not need padded, at every
corner and on the bound.

The classes show why. The tree stage and global route padded against their
wire estimates and against a tree whose units moved by 25 to 45 ps before the
detailed route (the table above), so cells went where the routed clock later
gave slack. The outputs got 966 cells before routing: the router's timer
takes the port budget's reference register late for an output's hold
check, as for a register's capture, while sign-off takes it early, so the
flow sees every output about 25 ps closer to a miss than sign-off does.
Each routed round then pads against its own extraction, after the reroute
has moved wires and clocks again.

A repair trial on a saved round (release 1.6's fifth round, 166 endpoints
under the 5 ps margin on the bound, shortfall 388 ps) gave the rest of the
cause. The router's hold repair added 4,201 cells for those 166 endpoints,
because by default it also pads every end that already meets the margin to
keep slack in hand, which lifted the worst hold slack at SS from 25.3 to
31.1 ps. Told to pad only the ends that miss the margin, it added 170 cells
and reached the same +5 ps at FF.

The routed rounds
-----------------

Each round repairs on the bound of sign-off's extraction and reroutes. How
far each reroute moved the worst slacks on the bound, from its repair to the
next round's extraction (release 1.5, ps):

===== ===================== ===================== =========================
Round After repair,         Next extraction,      Untouched nets rerouted
      SS setup / FF hold    SS setup / FF hold
===== ===================== ===================== =========================
1     +21.0 / +5.3          +12.6 / −9.6          563
2     +12.6 / +5.6          −3.1 / +4.5           201
3     +4.5 / +7.4           −82.3 / +1.7          371
4     +1.6 / +7.4           −79.4 / +4.8          771
5     +2.3 / +7.0           −36.8 / +2.0 (sign-   133
                            off extraction)
===== ===================== ===================== =========================

Between 133 and 771 nets per round were rerouted although the repair had not
touched their pins, cells or places. The router loads the standing wires and
moves them to make way for the new ones, and a moved wire changes its
coupling on the bound. The fourth round's −79.4 ps was a broadcast path whose
coupling rose by 225.8 ps of data. Each round then repaired what the last
reroute broke, and a fixed count of rounds ended on a reroute whose result
no repair saw.

Candidates and what they should save
------------------------------------

The savings below were estimated from the tables above before the builds
that tested them, per class of release 1.5:

============================================ =========================================== ==========
Change                                       Expected saving                             Chosen
============================================ =========================================== ==========
Pad before routing only gross misses         the 4,264 cells of the tree stage and       yes
(``HOLD_MARGIN`` −30 ps)                     global route, less those that the routed
                                             rounds then need: about 2,000, most in
                                             outputs, results out of tiles, ``u_result``
Pad only ends that miss, in every repair     the surplus of the routed rounds: up to     yes
(found by a repair trial during the builds)  3,000 (classes with 49 to 100% not needed)
Take out cells that the final stage no       up to 5,000 (the surplus table)             tried
longer needs, in a round of its own
Even out the tree on the global routes       ``u_input`` and ``u_broadcast`` skew from   yes
                                             36 and 40 to about 15 ps, so part of their
                                             own classes (1,230 cells) and of the
                                             object inputs, whose capture is 17 ps late
Route the critical nets first in each        bound setup from −36.8 to about the         yes
reroute, and stop at a round with nothing    repair's +2 to +21 ps; rounds by need
under the margins                            rather than by count
Clone the clock gates (the builder's own)    shorter gated trees; mean insertion from    no
                                             424.6 to about 360 ps if the root tree
                                             stays
Designed trunks with the new repair          insertion about 385 ps (run B of release    no
(``CLOCK_TREE = trunk``)                     1.3), hold unknown
Larger buffers only, or other clustering     fewer levels in the root tree               no
============================================ =========================================== ==========

Builds
------

Each build below started from release 1.5's ``5_placed`` with release 1.5's
flow, changed as given, in a folder of its own at 4 to 8 threads. The tree
builds were judged on the first global route (mean and skew of all
registers at SS, less the calibrated 41.9 ps for the routed estimate), the
hold builds at the first detailed route and on the final layout with
``make crosstalk`` and ``make clock-report`` on sign-off's extraction.

================ ===================================================== ========== ========== ================== ========================
Build            Change against release 1.5                            Logic      Hold       Bound, top: setup  Outcome
                                                                       cells      cells      SS / hold FF
================ ===================================================== ========== ========== ================== ========================
release 1.5                                                            38,530     9,533      −36.8 / +2.0
e0               none (same DEFs, byte for byte)                                                                calibration
e1               the builder's own clone of each clock gate            GR 522.1,                                stopped at global route:
                                                                       skew 61.2                                +55.8 ps on the mean
e2               ``BUFx8``, ``BUFx12f``, ``BUFx16f`` only, ``BUFx24``  GR 486.6,                                stopped: +20.1 ps,
                 at the root                                           skew 66.1                                skew 66.1 ps
v1               buffers 100 µm apart at most                          GR 510.5                                 stopped
v2               clusters of 30 sinks within 60 µm                     GR 566.8                                 stopped
v3               skew limit 25 ps                                                                               the same tree as 12 ps
h1               ``HOLD_MARGIN`` −30                                   36,463     7,220      −84.1 / +12.0      setup on the bound worse
h2               h1, critical nets first, rounds until clean           36,627     7,385 (6)  not clean after    the repair never reached
                 (setup at its 10 ps margin)                                                 10 rounds          10 ps of setup
h3               h2 with ``HOLD_MARGIN`` −60                           36,551     7,450 (6)  +0.8 / −10.1 (r)   an end that the repair
                                                                                                                could not mend
h4               h2 with the tree evened out on the global routes      36,287                +6.2 / +2.9 (r)    cycled at 3 ps of hold
h5               h4, 5 ps past the margin, clean at setup 0; hold      36,310     7,036 (5)                     4,683 cells out, 4,575
                 cells taken out after the first clean round                                                    back in the next round
t1               h5 with the designed trunks (``CLOCK_TREE = trunk``)  49,961     18,089     −54.6 / −14.5 (r)  12 rounds, no clean one
h6               h5 with repair of missed ends only                    31,429                                   177 cells out, 139 back
h8               h6 without taking cells out                           31,448     2,284      +30.8 / −3.7       object inputs short
h9               h8 with the inputs padded against a reference         31,314     2,256      +11.8 / +5.1       taken
                 15 ps earlier
h10              h9 without evening out the tree                                                                cycled at −3.2 ps
h11              h9 with the tree evened out to 6 ps                                                            the same layout as h9
================ ===================================================== ========== ========== ================== ========================

Figures marked (r) are the flow's own reading of the bound at its last
round, and a count in brackets is that of the round named, where the build
was stopped before its final layout. Builds e1 to v2 were judged at global
route alone. The builder's gate
copies (e1) put each copy near its registers but made the root tree wider,
and every other setting of the builder lengthened the tree. The trunks of
release 1.3 (t1) reach the registers about 35 ps sooner at global route
(429.8 against 466.5 ps), but their pad buffers again cost hold that the
repair could not close, as in release 1.3.

The hold builds show the causes one by one. Padding only gross misses ahead
of routing (h1) saved 2,313 cells, but the default repair in the routed
rounds put most of them back, and the rounds' reroutes took setup on the
bound to −84.1 ps. Routing the clock nets and the nets of every path within
30 ps of setup or 10 ps of hold first, in one incremental session, kept
those wires in place: from h2 on the reroutes moved the worst setup on the
bound by a few ps instead of up to 87 ps. A clean round needs setup met and
hold over its margin. With setup held to its 10 ps aim (h2) no round was
clean. With hold exactly at its margin (h4) a round's reroute moved one end
back under it, so the repair aims 5 ps past the margin. Taking cells out
after the first clean round (h5, h6) did not last, because the next round's
repair put nearly all of them back.

The repair's own padding of ends that already met the margin was the last
cause. With it turned off (h6 onwards) the first routed round added 2,849
cells where it had added 6,991, and the layout ended with 2,284 hold cells.
``make crosstalk`` then found 113.8 ps of hold shortfall on the bound at FF,
all on object inputs (h8). The flow's timer picks the port budgets'
reference register over both corners at once, and sign-off at each corner
alone, and on the bound at FF sign-off's pick (``u_broadcast.west_data[134]``)
arrived 10.8 ps earlier than the flow's (``u_counters.rate_before_snapshot[152]``).
Build h9 pads the functional inputs in the routed rounds against a minimum
input delay 15 ps under the budget's. Without the tree evened out on the
global routes (h10) the rounds cycled on an end at −3.2 ps, so that step
stays.

Release 1.6
-----------

Release 1.6 takes build h9 (commit 596f758). The working build and clean
run ``signoff-7`` rebuilt it byte for byte. Its clock against release 1.5
(``make clock-report``, late arrival without the derates):

======================= =========================== ===========================
Figure                  1.5, SS / TT / FF (ps)      1.6, SS / TT / FF (ps)
======================= =========================== ===========================
all registers, mean     424.6 / 318.6 / 258.5       432.1 / 321.9 / 259.7
all registers, skew     49.3 / 37.5 / 34.3          32.2 / 25.4 / 22.8
``u_input``, skew       36.2 / 27.8 / 23.6          15.5 / 15.8 / 17.0
``u_broadcast``, skew   39.9 / 27.5 / 23.7          16.3 / 9.5 / 11.8
``u_result``, skew      26.8 / 20.4 / 16.9          31.6 / 25.4 / 22.8
``u_counters``, skew    13.9 / 8.3 / 6.4            20.9 / 14.7 / 10.9
tile clock pins, mean   285.2 / 214.1 / 173.5       278.0 / 208.8 / 169.4
tile clock pins, spread 42.4 / 33.0 / 27.9          16.6 / 15.5 / 16.4
======================= =========================== ===========================

The routed rounds needed three, the third of them clean, and their
reroutes moved 80 and 6 nets that the repair had not touched
(``scripts/route_changes.py``), against 133 to 771 a round in release 1.5.
From the second round's repair to the clean round's extraction the worst
slacks on the bound moved by −0.2 ps of setup at SS and 0.0 ps of hold at
FF.

Hold cells by class, at FF on the nominal wires:

=============================== ===== =====
Class                           1.5   1.6
=============================== ===== =====
object inputs                   2,331 1,179
results out of tiles            1,641 420
outputs                         1,403 0
``u_result`` to ``u_result``    1,276 217
scan shift between flops        785   228
``u_broadcast`` to itself       755   43
broadcast into tiles            497   24
``u_input`` to ``u_input``      475   94
other classes                   370   51
total                           9,533 2,256
=============================== ===== =====

Most of the remaining cells are ``HB3xp67`` and ``HB4xp67`` (1,025 and
573), since a repair that pads only missed ends takes the cell that gives
the needed delay at once. The object inputs still carry three cells each:
their capture clock trails the reference by 37 ps at FF with the derates,
and the bound adds about 45 ps.

The tile pins keep pace with the top's registers (R20). At FF each broadcast
group's copy registers arrive 4.3 to 12.2 ps after their four tiles'
registers (the tile pins' mean plus the view's least insertion), so they do
not lead them at all, against the 28 ps that the tiles' minimum input
delays allow less half of ``u_broadcast``'s skew (5.9 ps). The copy
registers and their tiles take different leaves of the tree.

Which means gave way
~~~~~~~~~~~~~~~~~~~~

The outcome goals are met, and two of the means are not (R22):

* The mean arrival at SS is 432.1 ps, 82.1 ps over the 350 ps goal and
  7.5 ps later than release 1.5. The tree is the builder's, evened out again
  on the global routes, and the root H-tree's turns and delay buffers
  (above) set it. Every change of the builder's settings lengthened it, and
  the trunks that shorten it cost hold that the routed repair cannot close.
  Closing it needs a distribution whose branches are equal by construction,
  so that no branch needs pads: direct repeaters on M6 and M7 from the port
  to about eight nodes, one per row band of each strip, and the clock gates
  copied per band. From the trace that should give about 330 to 350 ps.
  It was not built in this release.
* ``u_result`` (31.6 ps) and ``u_counters`` (20.9 ps) miss 12 ps, while
  ``u_input`` and ``u_broadcast`` come within 4.3 ps of it. Evening out the
  tree on the global routes trades the west strip's spread against the east
  strip's. Their hold classes are small (217 and 1 cells), so the skew costs
  little here.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* The candidates' savings were estimated per class from release 1.5's
  tables, not for each build, and the repair's padding of ends that meet
  the margin was found by a repair trial on a saved round, after the
  estimates.
* ``hold_surplus.py`` counts a cell as 20 ps at FF and 45 ps at SS, and
  classes a cell by its worst path at FF alone.
* The builds e1 to v2 and t1 were not routed to the end or signed off.
