Repair cells of the top
=======================

Run 9 of the top (commit 8ddd826) passed sign-off with 47,338 logic cells
against 20,711 synthesized. About 26,000 of them were buffers that the
repairs added, 10,348 of them for hold. The runs below found the causes
by class before changing anything, then judged each change at the clock
tree and at global route. Runs A to C started from run 9's floorplan in
scratch build folders, at 8 threads, and the clean-checkout run
``signoff-1`` (``runs/signoff-1.rst``) gives the figures after.

Hold misses by interface
------------------------

``flow/common/hold_classes.tcl`` now reports every endpoint under the hold
margin right after the tree is built, before any repair, by interface:
ports, tile pins by pin group, scan links (an SI pin) and register to
register by unit. Run 9's tree, at FF and the 20 ps margin:

==================================== ========= ========== ==============
Interface                            Endpoints Worst (ps) Shortfall (ps)
==================================== ========= ========== ==============
scan links                               2,461      −27.5         34,509
input ports                                401      −44.1         24,889
``u_result`` to ``u_result``               371      −16.2          4,811
results out of tiles                       240      −12.3          4,372
``u_broadcast`` to ``u_broadcast``         151       +6.1            687
``u_counters`` to ``u_counters``            61      +10.9            152
scan into tiles                             10       +5.7             49
output ports                                 9      +18.0              8
others                                      26       −5.4            270
==================================== ========= ========== ==============

The bus into the tiles has no hold miss at all. At SS the input ports miss
by up to 69.6 ps.

Causes
~~~~~~

- Scan links. The chains were stitched by place before the tree, so many
  links joined two flops on different clock leaves, and the skew between
  leaves (the registers spread over 15 ps at SS) and the derates on the
  paths below the common point came on top of the 8 ps of hold
  uncertainty. A link within one leaf shares nearly all its clock path and
  passes.
- Input ports. The constraints hold a minimum input delay of 0 against
  the register nearest the mean clock arrival, as the limits ask. That
  reference register is timed early and the capturing register late, and
  the 5% derates on a clock latency of about 500 ps at SS (330 ps at FF)
  open a gap of 50 ps (33 ps) that no common path credits. This is a cost
  of the port budget and the derates, not a fault of the tree: the tree
  itself keeps the registers within 15 ps of each other.
- The hold margin. The tree and global route stages padded hold to 20 ps,
  which more than doubled the cells: most scan links and register pairs
  lie between 0 and 20 ps, and sign-off asks for 0 with the 8 ps
  uncertainty already counted.
- The don't-use list bars every fractional size (``*xp*``), and with it
  the kit's delay cells (``HB1xp67`` to ``HB4xp67``), so hold was padded
  with ``BUFx2`` and ``BUFx4`` (5,300 and 5,048 of them).

Setup and slew buffers by net group
-----------------------------------

Run 9's ``rebuffer``, ``load_slew`` and ``max_length`` cells (14,930),
traced forward through buffers to the first real load:

====================================== ========
Net group                              Cells
====================================== ========
tile and port pins (mostly the bus)       8,985
top logic without a unit prefix           2,214
logic in ``u_result``                     1,653
scan links                                  449
other units and mixed loads               1,629
====================================== ========

Two causes stand out. The router's crosstalk cures buffered 3,361 nets
"into or over blocks that need sharper edges" (RSZ-9972) at global route
and more at placement, though sign-off times by the cells' tables and no
limit asks for sharper edges. And the four broadcast copies all sat in the
west strip beside the object pins, so each copy bit ran 233 µm down its
four tiles and, for the column-1 groups, 112 µm across column 0 first:
placement timed −194 ps (run 9's ``2_place``).

Runs
----

Hold cells added by the tree stage for each change alone and together
(run 9's placement, so only the tree stage differs):

============================================ ==========
Change at the tree stage                     Hold cells
============================================ ==========
none (run 9)                                      6,110
delay cells freed                                 4,247
hold margin 5 ps                                  4,779
chains reordered by leaf                          3,532
margin 5 ps and delay cells                       3,236
all three                                         2,022
============================================ ==========

Then, from placement on:

===== ============================================== ========== =========== ======== ======== ========
Run   Change                                         2_place    Groute      Hold     Setup    Overflow
                                                     WNS (ps)   setup/hold  cells    cells    edges
===== ============================================== ========== =========== ======== ======== ========
9     as signed off                                  −194.0     +67.8/+20.0 10,330   15,230   2
A     hold fixes above, crosstalk cures on           (run 9)    +14.4/+6.2   6,086   17,707   –
B     hold fixes, crosstalk cures off                −43.8      +46.5/+10.1  4,227    6,218   2
C     B and the broadcast copies beside their tiles  +44.9      +49.2/+10.7  3,015    5,459   1
===== ============================================== ========== =========== ======== ======== ========

Setup cells are ``rebuffer``, ``load_slew``, ``max_length`` and ``remap``.
Overflow is the count of global-route edges with more wires than free
tracks at the end of the stage; run A's log has no such count.
Run C went on through routing and the new hold repair on the routed wires
(42 nets rerouted, 21 cells) to setup +53.6 ps at SS and hold +12.5 ps at
FF on the flow's own extraction, with 29,949 logic cells: about 8,900
repair cells against 26,000.

Before and after
----------------

Sign-off figures of run 9 and of ``signoff-1``; cells counted in the final
DEF by the prefix that each repair gives its cells.

============================== =============== ===============
Figure                         Run 9 (8ddd826) signoff-1 (52b3704)
============================== =============== ===============
logic cells                    47,338          30,829
hold cells                     10,348          3,878
setup and slew cells           15,292          5,362
port buffers                   412             423
setup slack, SS                +86.4 ps        +71.4 ps
hold slack, FF                 +15.8 ps        +10.8 ps
power, workload                133.7 mW        132.8 mW
cell area                      6,101 µm²       4,467 µm²
wire length                    579,170 µm      561,430 µm
global route overflow          2 edges         2 edges
============================== =============== ===============

What changed
------------

- ``flow/topo_top/cts.tcl`` reorders the top's part of each chain by leaf
  clock net once the tree is built. Each run of flops joined net to net
  keeps its ends, so chain lengths, scan ports and the tiles' scan inputs
  stay as they were.
- ``HOLD_MARGIN`` is 5 ps ahead of routing and ``ROUTED_HOLD_MARGIN`` 5 ps
  in the new ``eco`` stage, which repairs hold on the route stage's
  extracted parasitics and reroutes only the nets that changed.
- ``HOLD_CELLS`` frees the four delay cells for hold repair at the top.
- The router's crosstalk cures are off at the top (``ROUTER_NOISE_CURES``,
  see ``tools/README.rst``).
- ``flow/topo_top/groups.tcl`` places each broadcast group's copy registers
  in a block west of its four tiles, centred on them, the column-1 groups
  in the column channel.

The tiles' clock pins were also a candidate. The tree balances them by the
insertion delay of their timing views, 16 pins at 380 to 403 ps at SS
against 561 to 576 ps at the top's registers, and the bus into the tiles
shows no hold miss, so that is ruled out.

What is left: about 400 input bits need about 45 ps (FF) to 70 ps (SS) of
delay each, which only a lower clock latency at the top would cut. The
router's crosstalk cures are not replaced by any analysis: sign-off does
not model coupling.
