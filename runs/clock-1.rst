Clock tree and hold cells 1 (release 1.2)
=========================================

``clk`` reaches the top's 5,784 registers and the clock pins of its 16
tiles through one tree, which the tree stage balances against the tiles'
insertion delay from their timing views. Inside a tile it reaches 3,823
registers. Hold repair pads the paths that the two trees, the derates and
the crosstalk bound leave short, and the routed top of release 1.2 holds
10,845 hold cells, the tile 784. This record measures the trees and the
hold cells of release 1.2, so that release 1.3 can be judged against the
same figures.

The figures are those of release 1.2, run ``signoff-3`` at commit 7d7a1a3:
its final DEFs and netlists, sign-off's extraction of each level, the
tile's timing views and the functional constraints. They were made by
``scripts/clock_report.py``, which runs ``flow/common/clock_report.tcl`` in
OpenSTA.

Measuring a level
-----------------

You measure both levels of the build with::

    make clock-report

The target runs the script on ``build/tile`` and then on ``build/top``,
with sign-off's extraction from ``build/signoff``, three timing sessions
at a time. The tile takes about a minute and the top two to three. The
reports land in ``build/clock_measure/tile/tile_clock.rpt`` and
``build/clock_measure/top/top_clock.rpt``, beside the session reports they
are made from. The script fails with a message naming the cause when an
input, a session report or one of its sections is missing, when a line
cannot be read, when a session crashes or runs out of time, and when the
tree traced in the DEF and the clock pins that the timer finds differ.

The script traces each clock port's tree in the DEF through buffers,
inverters and clock gates, and sums the routed wire of the nets with
``USE CLOCK`` by layer. The timer then reads the netlist with the views
of the blocks, one SPEF at every corner as sign-off does, and the
flip-flop libraries copied without the clock gate condition, as the
crosstalk bound reads them. It gives:

* the arrival of the rising edge at the root driver's output and at every
  clock pin of ``clk``, late and without the derates, at SS, TT and FF;
* the power by group at TT, with the activity that the timer propagates
  from 0.1 toggles a cycle on every data input, since the repository holds
  no workload activity;
* the worst hold path through every hold cell at FF on the nominal wires,
  whose start and end give the cell's class;
* for the worst endpoint of each class, the path again in full, once
  without the derates and once on the crosstalk bound (the plan, "Crosstalk
  bound"), so that the derates' share and the bound's change can be read.

The derates' share is the change of the two clock arrivals when the same
path is timed without the derates. It is 5% of each latency when the
capture clock is taken late, which holds for every class but the outputs.
At an output the reference register, which stands for the capture, is
taken early too, and the two shares cancel.

The tree
--------

=============================== ============== ==============
Figure                          ``topo_tile``  ``topo_top``
=============================== ============== ==============
registers on ``clk``            3,823          5,784
levels to a register            5 to 6         11 to 14
levels to a tile clock pin                     6 to 7
clock gates on the way          0 or 1         0 or 1
buffers                         139            509
clock gates                     66             31
``clk`` wire                    5,420 µm       14,969 µm
``ring_clk`` wire               1,562 µm       5,875 µm
=============================== ============== ==============

A level counts each buffer, inverter and clock gate between the port and
the clock pin. The trees hold no inverters.

=================== ============== ==============
Buffer              ``topo_tile``  ``topo_top``
=================== ============== ==============
``BUFx6f``          92             201
``BUFx12f``         43             152
``BUFx8``           1              113
``BUFx4``           1              30
``BUFx16f``         2              13
=================== ============== ==============

``clk`` wire by layer, in µm:

===== ============== ==============
Layer ``topo_tile``  ``topo_top``
===== ============== ==============
M2    382.1          408.2
M3    2,126.1        2,454.6
M4    906.6          2,786.0
M5    1,626.4        1,981.8
M6    378.5          2,735.9
M7                   4,602.9
===== ============== ==============

Insertion delay
---------------

Arrival of the rising edge of ``clk`` in the top, late and without the
derates, in ps. The tile registers are reached through the tile's view,
whose ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of pin
``clk`` are read at the mean slew at the tile pins (23.6, 17.8 and 15.1 ps).

====================================== ============== ============== ==============
Segment                                SS             TT             FF
====================================== ============== ============== ==============
port to the root driver's output       37.1           26.1           19.9
tile clock pins, earliest              232.8          184.5          153.9
tile clock pins, mean                  245.3          189.7          157.7
tile clock pins, latest                257.0          199.0          165.6
tile clock pins, spread                24.1           14.5           11.8
tile view's insertion, min to max      135.5 to 161.2 102.1 to 119.6 82.2 to 97.2
tile registers, mean pin and view      380.8 to 406.5 291.7 to 309.2 239.9 to 254.9
top registers, mean                    402.7          307.5          253.4
top registers, earliest                382.6          291.1          237.0
top registers, latest                  414.0          317.3          263.2
top registers, skew                    31.3           26.2           26.3
====================================== ============== ============== ==============

The top's registers by unit, mean and skew in ps (``u_ring_master`` and
``u_ring_reset`` are on ``ring_clk``):

================ ========= ============= ============= =============
Unit             Registers SS            TT            FF
================ ========= ============= ============= =============
``u_apply``      14        411.0, 3.0    312.7, 2.2    256.6, 3.8
``u_broadcast``  1,040     408.1, 7.4    309.1, 7.4    252.5, 9.5
``u_counters``   2,116     398.9, 15.8   304.9, 10.1   251.3, 6.8
``u_input``      612       407.2, 7.4    309.9, 4.9    254.7, 4.7
``u_main_reset`` 10        409.2, 7.0    310.4, 6.6    253.8, 7.9
``u_result``     1,992     402.3, 31.3   308.6, 26.2   255.6, 26.3
all              5,784     402.7, 31.3   307.5, 26.2   253.4, 26.3
================ ========= ============= ============= =============

The tile from its own port, mean and skew in ps (``u_ring_node`` is on
``ring_clk``):

================== ========= ============= ============= =============
Unit               Registers SS            TT            FF
================== ========= ============= ============= =============
root driver                  33.0          23.3          17.9
``u_compare``      558       165.4, 14.7   121.6, 10.4   97.3, 8.6
``u_event_buffer`` 415       161.9, 12.9   119.6, 9.9    96.1, 8.5
``u_matrix``       1,370     164.4, 11.4   121.0, 10.2   96.9, 9.8
``u_overlap``      22        161.6, 5.2    119.0, 3.6    95.3, 2.6
``u_pair_engine``  902       159.7, 9.4    117.6, 6.8    94.3, 6.1
``u_result``       33        156.5, 2.0    115.9, 2.0    93.3, 2.2
``u_sum_engine``   523       160.3, 5.3    118.3, 4.6    94.9, 4.4
all                3,823     162.5, 15.5   119.7, 11.2   95.9, 10.3
================== ========= ============= ============= =============

The tiles' registers, reached through the view's max arc, arrive with the
top's own. At SS the mean tile pin and the max arc give 406.5 ps against
the top's mean of 402.7 ps. The max arc (161.2 ps) lies within 1.3 ps of
the tile's own mean arrival, and the min arc about 19 ps below its
earliest register.

The top's registers spread over 31.3 ps at SS, more than the 25 ps skew
limit that the plan takes for the tile input budgets (the plan, "Timing
budgets"). The 505 registers that arrive before 393 ps, from 382.6 ps on,
are all readout and capture registers of ``u_result``, and every other
unit keeps within 16 ps. The tile pins spread over 24.1 ps.

Clock power
-----------

Power at TT, with 0.1 toggles a cycle on every data input and every clock
gate open:

=========== ============ ============ ============
Level       Clock        Total        Clock share
=========== ============ ============ ============
topo_tile   1.662 mW     20.13 mW     8.3%
topo_top    3.542 mW     25.35 mW     14.0%
=========== ============ ============ ============

The top's total is its own cells alone, because the tile's view carries no
power. The clock group hardly depends on the data rate (1.66 and 1.69 mW in
the tile at 0.1 and 0.2 toggles a cycle), but the totals are far from the
workload's, for which sign-off gives 7.36 mW in the tile. The shares are
therefore those of this activity, not of the workload.

Hold cells by class
-------------------

Each hold cell is classed by the start and end of the worst hold path
through it, at FF on the nominal wires. Slacks in ps, the bound's on the
same path as the nominal worst endpoint:

====================================== ===== ========= ===== =====
Class                                  Cells Endpoints Worst Bound
====================================== ===== ========= ===== =====
``u_result`` to ``u_result``           2,072 499       +54.0 +32.7
results out of tiles                   2,015 495       +61.6 +48.2
object inputs                          2,013 393       +53.6 +14.5
``u_counters`` to ``u_counters``       1,429 1,043     +36.7 +25.1
scan shift between flops               1,066 409       +24.2 +17.8
``u_input`` to ``u_broadcast``         1,015 206       +75.1 +38.1
``u_broadcast`` to ``u_broadcast``     573   233       +95.2 +35.4
outputs                                380   368       +69.3 +66.9
``u_ring_master`` to ``u_ring_master`` 88    63        +46.3 +28.7
ring, scan and reset inputs            75    25        +64.9 +26.6
broadcast into tiles                   58    57        +67.5 +35.6
seven other classes                    61
====================================== ===== ========= ===== =====

The hold cells are 8,800 ``HB1xp67``, 1,081 ``HB3xp67``, 920 ``HB2xp67``,
39 ``HB4xp67`` and five buffers. In the tile, 672 cells pad scan shift
between flops (667 endpoints, worst +18.2 ps), 89 the object inputs (+21.6
ps) and 23 the scan inputs (+18.9 ps).

What the hold need is made of, for the worst endpoint of each class at FF
in ps. Launch and capture are the clock arrivals with the derates, CRPR is
the common-path credit, margin the library hold time (at a tile pin, the
view's, which holds the tile's own insertion) or the output delay, data
runs from the launch clock pin without the hold cells, and the last column
gives the hold cells' delay with the wire into each. The clock uncertainty
is 8 ps on every path.

================================== ====== ======= ==== ======= ====== ===== ==========
Class                              Launch Capture CRPR Derates Margin Data  Hold cells
================================== ====== ======= ==== ======= ====== ===== ==========
``u_result`` to ``u_result``       229.7  273.7   17.4 25.1    6.3    57.3  37.6 (3)
results out of tiles               142.2  247.5   17.5 19.3    −9.7   131.8 15.9 (1)
object inputs                      230.9  268.5   0.0  24.9    −4.9   21.0  73.3 (3)
``u_counters`` to ``u_counters``   227.3  263.7   17.5 24.5    5.7    54.7  14.6 (1)
scan shift between flops           231.4  268.2   23.7 25.0    8.0    37.0  16.3 (1)
``u_input`` to ``u_broadcast``     231.2  262.4   5.1  24.7    2.4    42.8  68.7 (5)
``u_broadcast`` to ``u_broadcast`` 229.8  271.2   5.1  25.0    1.2    64.1  76.6 (3)
outputs                            234.2  230.9   0.0  0.2     0.0    61.9  12.1 (1)
ring, scan and reset inputs        230.9  173.9   0.0  20.4    37.5   15.4  38.2 (1)
broadcast into tiles               229.4  163.4   8.9  19.9    74.8   54.3  21.1 (1)
tile, scan shift between flops     82.8   103.4   8.1  9.3     7.9    32.2  14.5 (1)
tile, object inputs                83.0   98.6    0.0  9.1     4.5    36.9  12.8 (1)
tile, scan inputs                  83.0   97.2    0.0  9.0     6.8    15.0  32.9 (1)
================================== ====== ======= ==== ======= ====== ===== ==========

The same paths on the crosstalk bound, change against the nominal wires in
ps:

================================== ===== ====== ======= ===== =====
Class                              Slack Launch Capture CRPR  Data
================================== ===== ====== ======= ===== =====
``u_result`` to ``u_result``       −21.3 −18.7  +19.0   +20.3 −3.7
results out of tiles               −13.4 −11.6  +18.2   +20.2 −4.3
object inputs                      −39.1 −16.7  +19.6   0.0   −2.8
``u_counters`` to ``u_counters``   −11.6 −15.2  +15.5   +20.2 −0.8
scan shift between flops           −6.4  −19.2  +19.6   +34.4 −1.8
``u_input`` to ``u_broadcast``     −37.0 −19.1  +17.6   +0.9  −0.9
``u_broadcast`` to ``u_broadcast`` −59.8 −17.9  +25.8   +0.9  −16.9
outputs                            −2.4  −18.7  −16.7   0.0   −0.4
ring, scan and reset inputs        −38.3 −16.7  +18.0   0.0   −3.0
broadcast into tiles               −31.9 −17.7  +17.4   +7.2  −3.2
tile, scan shift between flops     −2.1  −3.1   +2.1    +3.2  −0.1
tile, object inputs                −5.5  −2.9   +2.4    0.0   0.0
tile, scan inputs                  −7.3  −2.9   +2.4    0.0   −1.9
================================== ===== ====== ======= ===== =====

From the top's report::

    class                           slack  launch  capture  CRPR  uncertainty  margin  derates   data  hold cells
    object inputs                    53.6   230.9    268.5   0.0          8.0    -4.9     24.9   21.0    73.3 (3)
    clock share 14.0%: 3.542 of 25.353 mW

Between two registers the capture clock trails the launch by 31 to 44 ps
at FF, about 25 ps of it the derates. Where the two registers share most
of the tree, the common-path credit gives 17 to 24 ps of it back. On the
bound their launch clock comes 12 to 19 ps earlier and their capture clock
16 to 20 ps later, the credit grows by 20 to 34 ps, and the paths lose 6
to 21 ps. The broadcast paths get
only 5 ps of credit, since their registers part near the root, and they
lose 37.0 and 59.8 ps on the bound, the copy registers' paths 16.9 ps of it
in their coupled wires.

A port path gets no credit at all. Its launch is the reference register
nearest the mean arrival, taken early, and its capture is taken late, so
the object inputs start 37.6 ps behind the capture clock, 24.9 ps of it
the derates, and the bound moves the two clocks 36.3 ps further apart with
nothing given back. Their worst endpoint carries 73.3 ps of hold cells and
keeps +14.5 ps on the bound. The results out of the tiles launch at the
tile pin (142.2 ps) and carry the tile's own insertion and clock-to-output
in their data (131.8 ps).

The object inputs are not the largest class. ``u_result``'s own paths
(2,072 cells) and the results out of the tiles (2,015) weigh as much as
the object inputs (2,013), and ``u_result`` is the unit whose clock
arrivals spread most.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* The power totals are not the workload's, since the repository holds no
  workload activity, and the clock figure counts every clock gate open.
* A hold cell is classed by its worst path at FF on the nominal wires
  alone. Its worst path at SS or on the bound may be of another class.
* The bound's change is that of the nominal worst endpoint of each class.
  The bound's own worst endpoint may be another.
* On the bound the constraints choose another reference register for the
  ports (``u_counters.rate_after_snapshot[42]`` in the top,
  ``u_compare.windows[77]`` in the tile), since the register nearest the
  mean is found on the wires read. The port rows compare the two.
* ``ring_clk``'s insertion delay and the tile registers timed flat, through
  the tile's netlist rather than its view, were not measured.

Release 1.3
-----------

Release 1.3 looked for a shorter ``clk`` tree at the top and fewer hold
cells. Each run below was built from release 1.2's placed top (its
``5_placed`` is byte for byte the same in every run) through the routed
rounds, and judged at the tree stage, at global route and after the routed
repair. The tile did not change. Runs A to E ran in folders of their own
(``build/top_*``) with the variables given, at 5, 6 or 8 threads; run F
shows that the thread count does not change the result.

========== =================================================== ============ ============ =================
Run        Change against release 1.2                          Logic cells  Hold cells   Bound hold at FF,
                                                                                         before and after
========== =================================================== ============ ============ =================
1.2        ``CTS_MAX_SKEW = 25``, the builder's tree           38,776       10,845       −56.3, −7.5
A          designed trunks, first form                         42,490       14,461       −54.3, −35.0
B          designed trunks, ``CLOCK_TREE = trunk``             43,880       15,657       −114.6, −50.1
C          ``CTS_MAX_SKEW = 12``                               35,490       7,546        −38.3, −9.7
D1         C and wide wires between the tree's levels          37,180       9,242        −61.0, −34.7
D2         C and SLVT buffers in the tree                      38,441       10,725       −44.4, −20.8
D3         ``-may_skew 0`` at a 25 ps limit                    38,776       10,845       −56.3, −7.5
E          1.2 and the router's clock repair after routing     38,912       10,980       −55.3, −21.5
========== =================================================== ============ ============ =================

The last column is the worst hold slack on the crosstalk bound at FF ahead
of the first routed round and after the repair of the second, before its
reroute, from ``reports/9_eco.changes.rpt``. Release 1.2 reaches +8.3 ps
on sign-off's extraction after the reroute.

Designed trunks (runs A and B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/topo_top/clock_trunk.tcl`` builds the distribution that the plan
describes ("Clocks and reset"), and ``flow/topo_top/clock_balance.tcl``
pads the early trees to the latest. Run A took the east strip from the
centre node and split ``ring_clk`` at its port into three taps. Its script
was changed into run B's before commit, and is not kept. Run B is
``CLOCK_TREE = trunk`` at commit 6cb88a2.

At the tree stage of run B the tile pins arrived about 200 ps after the
edge, and the tile registers behind them at 350 ps. The slowest trees were
the result readout gate's (512 registers along the whole east strip) at
376 ps and the counters' at 351 ps. The balance added 262 pad buffers on
``clk`` to bring 39 trees within 22 ps of each other, most of them in front
of the west taps and the broadcast gates, whose trees were ready at 160 to
200 ps. On the routed top, timed as above:

====================================== ============== ============== ==============
Figure, SS                             1.2            B              C
====================================== ============== ============== ==============
tile clock pins, mean                  245.3          240.2          289.1
top registers, mean                    402.7          385.0          443.6
top registers, skew                    31.3           31.5           33.6
``u_result``, skew                     31.3           28.1           21.8
levels to a register                   11 to 14       11 to 20       13 to 17
buffers and gates of the ``clk`` tree  540            669            562
``clk`` wire                           14,969 µm      16,203 µm      14,871 µm
clock share of the power at TT         14.0%          14.9%          14.7%
====================================== ============== ============== ==============

The object inputs of run B carry 1,425 hold cells against 2,013, since
their capture clock is 18 ps shorter, but every class that crosses
between the trunk's branches grew: broadcast into the tiles from 58 to
2,201, the outputs from 380 to 1,768, ``u_counters``' own paths from 1,429
to 2,444, the results out of the tiles from 2,015 to 2,833. The pads stand
on branches that nothing else shares, so the common-path credit stops at
the root or the centre, and a pad chain speeds up at FF by more than the
trunk's wires do. The repair could not close the bound at FF (−50.1 ps after
the second round), so run B fails the bound's hold, and its cells exceed
release 1.2's.

The tree builder's skew limit (runs C and D)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a limit of 25 ps the builder spends skew on setup paths, and the routed
1.2 top left ``u_result``'s registers 31.3 ps apart. Limits of 8, 12 and
16 ps all give one and the same tree (its ``6_cts.def`` is byte for byte
the same), and ``-may_skew 0`` at 25 ps gives release 1.2's tree, so the
change comes from the limit on all skew. Run C's hold cells by class,
against release 1.2:

==================================== ========= =========
Class                                1.2       C
==================================== ========= =========
results out of the tiles             2,015     1,982
object inputs                        2,013     1,916
``u_result`` to ``u_result``         2,072     1,190
scan shift between top flops         1,066     698
``u_broadcast`` to ``u_broadcast``   573       631
outputs                              380       485
broadcast into the tiles             58        192
``u_ring_master``                    88        174
``u_counters`` to ``u_counters``     1,429     158
``u_input`` to ``u_broadcast``       1,015     0
other                                136       120
total                                10,845    7,546
==================================== ========= =========

The paths inside ``u_result`` and ``u_counters`` and from ``u_input`` into
``u_broadcast`` lost most of their cells. The tree arrives later (443.6
against 402.7 ps at SS), since the builder delays the early branches to the
latest instead of leaving them early, so the port classes barely move.
Wide wires between the tree's levels (D1) and SLVT buffers (D2) each moved
the tree again and cost cells. The router's own repair of a routed clock
tree (E) changed 878 clock cells and connections and gained nothing. Run B's
trunks at the 12 ps limit left 14,876 hold cells and hold on the bound at
FF at −41.4 ps after the second round's repair, so the limit does not save
the trunks.

On the crosstalk bound, run C holds +8.2 ps in the top and flat (hold)
and misses setup at SS by 5.3 ps in the top (1.2: 3.8 ps), again on object
inputs into ``u_input``, and holds +3.5 ps flat. Release 1.3 takes run C's
setting, and its clean-checkout run (``runs/signoff-4.rst``) rebuilt run
C's routed top byte for byte, so the figures of run C above are those of
the released layouts.

Tree stage alone (run G)
~~~~~~~~~~~~~~~~~~~~~~~~

These were judged on a global route of the tree stage alone, the mean
arrival of ``clk`` at the top's registers at SS with the derates, midway
between early and late:

========================================================= ==========
Tree                                                      Mean, ps
========================================================= ==========
builder's tree, release 1.2                               424.4
builder's tree with SLVT buffers                          461.3
builder's tree at a skew limit of 40 ps                   414.2
builder's tree with wide wires between its levels         416.2
builder's tree without the tile pins, placement estimate  493.0
the same with SLVT buffers, placement estimate            377.5
========================================================= ==========

The builder's own register tree is slower than the tiles' registers, so
the tiles do not set the top's insertion in its tree. In the tile, SLVT
buffers took the tree from 165.3 to 148.5 ps at global route.

Thread count (run F)
~~~~~~~~~~~~~~~~~~~~

Release 1.2 built at 4, 5, 7 and 8 threads gives the same routed top
(the same ``9_eco.def``), and run C at 6 and 8 threads gives the same one
too, so the runs above compare designs, not thread counts.
