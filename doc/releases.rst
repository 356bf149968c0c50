Releases
========

1.8
---

Release 1.8 is commit c525b8d: release 1.6's layouts, rebuilt by the
clean-checkout run ``signoff-9`` (``runs/signoff-9.rst``) from the same
frozen RTL (the tile's of commit d672826 and the top's of commit 20f94c7)
and flow, with the final DEFs byte for byte release 1.7's, and released
by ``signoff run signoff/NAME.toml --release`` at both levels on those
layouts. It changes no mask, RTL, constraint or testbench.

What changed against 1.7:

* the interface specification states the response times of host
  commands: the first byte in ``ring_clk`` cycle *R* + 4 for the top's
  registers and every refusal with 0x02, and *R* + 14 + 2 · ``NUM_TILES``
  for tile and broadcast packets; one idle cycle at least between two
  responses; the cycle of a busy answer; zero data for an unknown op;
* it states that the top's unlisted register bits read zero, and that the
  registers of slots ``NUM_TILES`` to 15 exist;
* it states the edges of the commit and snapshot handshakes: one rule for
  every level that crosses back to ``ring_clk``, the applied flag at
  ``clk`` edge *D* + 2, the last event that a time-out's withdrawal can let
  be tagged, the clear at *D* + 3 of a tagged event in flight, a drop
  counted at *c* + 2 and a trigger at *c* + 64, and the edge of the done
  level;
* it states both resets' windows: no snapshot copy from the second ``clk``
  edge after ``rst_n`` falls, the ring reset's cycle 0, a response cut
  short when ``ring_rst_n`` falls, and the last event that a ring reset
  can let be tagged;
* the whole sign-off runs the four-state reset check on both final
  netlists, the tile's alone and the top's with the tile's as its blocks,
  beside the runs on the RTL and the synthesized netlists; earlier
  releases ran it on the latter only.

Corrections of the specification, for the RTL of every release from 1.5
(the top's RTL of commit 20f94c7, which the probe of ``runs/interface-1.rst``
ran at 16 and 12 tiles):

* a snapshot copies in the first ``clk`` cycle, from the one that begins
  at the request's arrival edge, in which no counter changes, not in the
  first cycle after the arrival, as one of two passages said;
* the ring master leaves ring reset two ``ring_clk`` edges ahead of the
  ring nodes, not on the same edge; a command whose first byte is in the
  release's cycle 0 is cut short, and the first command after a ring reset
  starts at least three ``ring_clk`` cycles after the master drops a
  snapshot request, not four;
* after a ring reset, an event sampled at or after the third ``clk`` edge
  after the master drops the request, at the first ``ring_clk`` edge after
  ``ring_rst_n`` falls, is never tagged (the fourth in silicon); the text
  allowed a tag until nine ``ring_clk`` cycles after the release. So a
  tagged event's last copy comes before the first command after the
  release can write a shadow;
* the cases of a main reset that reaches the counters in the copy cycle,
  or one cycle after it, cannot occur and are gone.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures, equal to 1.7's
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   setup +61.7 ps, hold +11.0 ps, 7.29 mW,
                                     coverage 99.92% of lines, mutants 30 of
                                     30 and 20 of 20, fault 1 of 1
topo_top     SIGNOFF PASS, release   setup +64.1 ps, hold +10.0 ps, 119.5 mW,
                                     coverage 99.69% of lines and 99.39% of
                                     branches, mutants 30 of 30 and 18 of 20,
                                     faults 13 of 13
============ ======================= ==========================================

For integration, nothing changed: the views, pins, timing and power are
release 1.6's, and the hand-off of release 1.6 stands. A host written to
release 1.7's text stays safe: every new figure is the behaviour that the
RTL had, and the ring reset's tag window is shorter than the one stated
before.

Known weaknesses:

* the top's testbench holds less of the host interface's timing than the
  specification now states: it waits up to 16 ``ring_clk`` cycles for the
  top's and the busy responses and 120 for a tile's, allows the applied
  flag three ``clk`` cycles and the done response five ``ring_clk``
  cycles, and lets a request withdrawn by a ring reset tag events for nine
  ``ring_clk`` cycles after the release; its comments still give release
  1.7's wording;
* the probe that saw the new figures is zero-delay and judges nothing, and
  the 13 ``ring_clk`` cycles between a ring reset's first edge and the
  first shadow write are counted from the RTL, not probed;
* release 1.7's weaknesses remain, except that the applied flag's edge is
  now stated.

1.7
---

Release 1.7 is commit e058f05: release 1.6's layouts, rebuilt byte for
byte by the clean-checkout run ``signoff-8`` (``runs/signoff-8.rst``) from
the same frozen RTL (the tile's of commit d672826 and the top's of commit
20f94c7) and flow, and released by ``signoff run signoff/NAME.toml
--release`` at both levels on those layouts. It changes no mask. It
corrects the interface specification and rewrites both testbenches from
it, so that they judge every later release by the specification's own
figures.

What changed against 1.6:

* the interface specification bounds the arrival of a commit's or
  snapshot's request in ``clk`` from the ``ring_clk`` edge that samples the
  command's last byte, gives the cycle of a time-out's response, states
  which decisions still appear after ``rst_n`` falls, and gives the three
  outcomes of a main reset during a commit;
* both testbenches hold their own figures, typed from the specification,
  and import nothing from the RTL;
* the top's testbench sweeps a main reset through every ``clk`` cycle of a
  commit's request crossing and of its applied flag's crossing back, bounds
  a commit's tag and a snapshot's copy by the request's arrival, requires
  the decisions of the first two edges after the fall, and reads
  ``DROPPED_EVENTS`` after events in every cycle of a main reset; its case
  lines give their own errors;
* nine new faults, eight of the top and one of the tile, which the
  testbenches must catch, all run in CI.

Correction of the specification, for every release from 1.0: a main reset
during a commit does not always end it with error and time-out. A commit
whose request reaches ``clk`` after the reset ends with done, and its
tagged event takes the new configuration. One whose request was in ``clk``
before its tagged event's decision left ends with error and time-out. A
reset while the applied flag crosses back ends it with done or with error
and time-out, and in both cases the reset has put the reset configuration
back. A host must commit again after any main reset that may have met its
commit (the integration guide, "Resets"). No RTL changed,
since the RTL of every release behaves so.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures, equal to 1.6's
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   setup +61.7 ps, hold +11.0 ps, 7.29 mW,
                                     coverage 99.92% of lines, mutants 30 of
                                     30 and 20 of 20, fault 1 of 1
topo_top     SIGNOFF PASS, release   setup +64.1 ps, hold +10.0 ps, 119.5 mW,
                                     coverage 99.69% of lines and 99.39% of
                                     branches (99.19%), mutants 30 of 30 and
                                     18 of 20, faults 13 of 13
============ ======================= ==========================================

For integration, nothing changed: the views, pins, timing and power are
release 1.6's, and the hand-off of release 1.6 stands. What the host was
told of a main reset during a commit changed, as above.

Known weaknesses:

* the testbenches take the expected results, ring bytes and event times
  from the reference model, which holds the same latency and spacing, so a
  fault that the model shares with the RTL passes;
* the applied flag's edge is not in the specification, so the top's flag
  sweep allows it three ``clk`` cycles after the decision and wants the
  done response within five ``ring_clk`` cycles;
* a snapshot across a main reset is judged loosely, by the sequence bit
  rather than the reset's cycle 2, and the copy check admits any total of
  the 49-cycle window rather than the first cycle with no change;
* a commit whose tagged event is still in flight at the withdrawal is not
  run, and the packet time-out cannot be reached at the top;
* release 1.6's weaknesses remain, since no layout changed.

1.6
---

Release 1.6 is commit ad36f29: the layouts of the clean-checkout run
``signoff-7`` (``runs/signoff-7.rst``), built by commit 596f758's flow from
the tile's frozen RTL of commit d672826 and the top's of commit 20f94c7,
and released by ``signoff run signoff/NAME.toml --release`` at both levels
on those layouts. It lays out the top again with a new repair of its clock
and hold, and leaves the tile and the function as release 1.5 made them.
It was the second attempt at the top's clock and hold goals, after release
1.3's (``runs/clock-2.rst``).

What changed against 1.5:

* the top pads hold ahead of routing only where a path misses by more than
  30 ps, and every repair pads only the ends that miss its margin, which
  cut the hold cells from 9,533 to 2,256;
* the top's tree is evened out again on the first global routes;
* the top's routed rounds route the clock nets and the nets of near paths
  first, go on until one finds setup met and hold over its margin on the
  bound, and pad the functional inputs against a reference 15 ps earlier
  than the router's timer picks;
* each stage writes the clock arrival by unit, and four scripts trace the
  clock paths, the hold cells by stage, the cells a layout no longer needs
  and the nets a reroute moved.

Every mask of the top is new, since the top was laid out again, and no
mask of the tile changed: the tile's final DEF and netlist are byte for
byte those of 1.5. The top's die area and its 980 pins are those of 1.4.
The function, the RTL and the testbench are release 1.5's.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.5 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   unchanged: utilization 58.4%, 2,831.3 µm²
                                     of cells, setup +61.7 ps, hold +11.0 ps,
                                     7.29 mW, IR 0.40%
topo_top     SIGNOFF PASS, release   setup +64.1 ps (+67.1), hold +10.0 ps
                                     (+7.9), IR 0.83% (0.83%), 119.5 mW (119.9),
                                     4,611.8 µm² of cells (5,080.1), 31,298
                                     cells with the spares (38,514)
============ ======================= ==========================================

Against the goals (1.5 in brackets):

=================================== ========================== =====================
Goal                                Measured                   Met
=================================== ========================== =====================
top hold cells ≤ 5,000              2,256 (9,533)              yes
setup on the bound ≥ 0, top and     top +11.8 (−36.8), flat    yes
flat                                +4.8 (−2.1) ps
hold on the bound at FF ≥ +5 ps,    +5.1 (+2.0) ps             yes
top
top's own power < 3.26 mW           2.88 mW (3.26)             yes
mean arrival of ``clk`` at SS       432.1 (424.6) ps           no, by 82.1 ps
≤ 350 ps
skew within 12 ps at SS:            15.5 (36.2), 16.3 (39.9),  no
``u_input``, ``u_broadcast``,       31.6 (26.8), 20.9 (13.9)
``u_result``, ``u_counters``        ps
hold on the bound ≥ 0 everywhere    tile +10.2, top +5.1,      yes
                                    flat +5.1 ps
=================================== ========================== =====================

The means are measured by ``make clock-report``, late arrival without the
derates. The outcome goals came first. The mean arrival is the tree
builder's, which every change of its settings lengthened, and the designed
trunks that shorten it cost hold that the routed repair could not close.
Closing it needs a distribution whose branches are equal by construction,
which the plan gives ("Clocks and reset") and which would mean another
layout of the top. ``u_result`` and ``u_counters`` are spread further than
in 1.5, since evening out the tree on the global routes trades the east
strip's spread for the west strip's, and they carry 217 and 1 hold cells.

For integration, against 1.5, this is an interface change: the mean
arrival of ``clk`` at the top's registers, which every port budget counts
from, moved by +7.5, +3.3 and +1.2 ps at SS, TT and FF, and that of
``ring_clk`` by −2.7, −3.5 and −3.9 ps. A chip balanced to 1.5 must move
the clocks of the deserializers and far neighbours by the same amount (the
integration guide, "Interface change in release 1.6"). The top's netlist,
parasitics, GDS, SDC and timing views are new, and its abstract, pins,
outline, port budgets and view names are unchanged. The tile's views are
unchanged.

Known weaknesses:

* the mean arrival of ``clk`` misses its goal by 82.1 ps, and two units'
  skew misses 12 ps;
* hold on the bound at FF in the top is +5.1 ps, just over its goal,
  because the routed rounds stop once hold is over the 5 ps margin;
* the object inputs are padded in the routed rounds against a reference
  15 ps earlier than the router's timer picks, a margin measured on one
  layout (10.8 ps);
* release 1.5's weaknesses that this release did not touch remain.

1.5
---

Release 1.5 is commit 654c19e: the layouts of the clean-checkout run
``signoff-6`` (``runs/signoff-6.rst``), built by that commit's flow from
the tile's frozen RTL of commit d672826 and the top's of commit 20f94c7,
and released by ``signoff run signoff/NAME.toml --release`` at both levels
at the same commit on those layouts. It revises every layer of the top for
one change of function, and leaves the tile as release 1.4 made it.

What changed against 1.4:

* a snapshot clears the 33 counters that it copies, in the copy cycle, so
  that each snapshot gives the counts since the one before (the interface
  specification, "Snapshots of revision 1");
* ``TILE_COUNT`` gives the revision in bits [15:8] (1) and the snapshot
  sequence bit in bit 16, which toggles at every copy and is zero after a
  main reset, for the host's recovery from a snapshot that ended without
  done (the integration guide, "Reading rates");
* the sequence bit's crossing is declared with the snapshot registers';
* the top's testbench checks the snapshots as intervals, with a new run of
  the cases at the limits, and five faults of the new logic are run by
  sign-off and by CI (``runs/bench-top-2.rst``);
* the reference model gives revision 1 and searches every allowed input
  for the longest run of counter changes (48 cycles);
* the top's pins are placed from release 1.4's, and a final check compares
  them;
* the top's routed repair runs five rounds instead of four.

Every mask of the top is new, since the top was laid out again from its
netlist, and no mask of the tile changed: the tile's GDS is built from the
same final DEF, byte for byte that of 1.4. The top's die area and its 980
pins are those of 1.4.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.4 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   unchanged: utilization 58.4%, 2,831.3 µm²
                                     of cells, setup +61.7 ps, hold +11.0 ps,
                                     7.29 mW, IR 0.40%
topo_top     SIGNOFF PASS, release   setup +67.1 ps (+76.1), hold +7.9 ps
                                     (+9.7), IR 0.83% (1.01%), 119.9 mW
                                     (119.8), 5,080.1 µm² of cells (4,881.0),
                                     38,514 cells with the spares (36,472)
============ ======================= ==========================================

Against the goals and figures of 1.4 (1.4 in brackets):

=================================== ========================== =====================
Goal or figure                      Measured                   Met
=================================== ========================== =====================
hold on the bound ≥ 0 everywhere    tile +10.2, top +2.0       yes
                                    (+7.2), flat +7.4 ps
setup on the bound ≥ 0 (goal)       tile +5.1, top −36.8       no, in the top and
                                    (−3.3), flat −2.1 ps       flat
top's mean arrival of ``clk`` at SS 424.6 ps (483.1)           fell by 12%
top hold cells ≤ 5,000 (goal)       9,533 (7,491)              no, rose by 27%
top reserve ≥ 1% of own cells       1.59%, 40 islands          yes
trial patch passes sign-off with    SIGNOFF PASS, ``frozen``   yes
``[frozen]``
=================================== ========================== =====================

The tree builder made a different tree for the revised netlist. It reaches
the top's registers 58.5 ps earlier, but spreads the input and broadcast
units by 36 to 40 ps, and hold repair paid for that with about 2,000 more
hold cells (``runs/signoff-6.rst``).

For integration, against 1.4: the top's netlist, parasitics, GDS and
timing views are new, and its abstract, pins, outline, port budgets and
view names are unchanged; the tile's views are unchanged; the host must
know the clear, the revision field and the sequence bit, from release 1.5
on (the integration guide, "Reading rates").

Known weaknesses:

* setup on the bound misses by 36.8 ps in the top (TNS −2,075.7 ps) and by
  2.1 ps flat, on the object inputs;
* the top has 9,533 hold cells against the goal of 5,000;
* why the tree builder spreads the input and broadcast units further was
  not traced;
* the ring reset sweep of the testbench shows that both sides of the copy
  were reached, not how near to the copy cycle each trial fell, since the
  copy cycle is not seen at the ports;
* a wrap between snapshots is covered by the model alone;
* the interface specification said that any main reset before the copy
  cycle cancels a snapshot; one that ends before the request reaches
  ``clk`` does not, which the testbench found, and the text was corrected
  after the release (a commit probably behaves the same, unchecked);
* the top's pins are fixed to release 1.4's, so a new pin needs the pin
  file written again;
* the weaknesses of 1.4 that the change did not touch remain: the bound's
  scope, flat timing in the router's timer, sign-off's DRC windows and no
  ASAP7 LVS deck, the two surviving mutants of the top's draw, the trial
  configurations that do not keep untouched wires, and the tile's reserve
  near its least share.

1.4
---

Release 1.4 is commit c5bb379: the layouts of the clean-checkout run
``signoff-5`` (``runs/signoff-5.rst``), built from the frozen RTL of commit
d672826 by that commit's flow, and released by
``signoff run signoff/NAME.toml --release`` at both levels at the same
commit on those layouts. It adds an ECO reserve to both levels and a
metal-only ECO stage. The RTL, the testbench, the outlines, the sign-off
limits, the uncertainties, derates, port budgets, the bound's reading of
port paths and the top's 12 ps skew limit are those of 1.3.

What changed against 1.3:

* both levels carry islands of spare gates, tie cells and scan flops,
  built after global placement (the plan, "ECO reserve"): eight islands and
  16.4 µm² (0.58%) in the tile, 38 islands and 76.6 µm² (1.57%) in the top,
  with every register within 26 µm (tile) or 35 µm (top) of one;
* ``make final-checks`` checks the reserve, and ``make handoff`` lists the
  spare cells of each level;
* ``make eco-tile`` and ``make eco-top`` apply a patch from ``eco/`` to the
  final layout as a metal-only ECO, and a trial patch at each level passed
  sign-off with ``[frozen]`` keeping the base layers, pins and outline
  (``runs/eco-1.rst``);
* the tile orders each scan chain by leaf clock net after the tree, which
  pays for its reserve in hold cells, and buffers every output that meets
  logic directly;
* the top's routed repair runs four rounds instead of two, since a
  round's own repair leaves nets that its timer sees without wires.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.3 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   utilization 58.4% (58.8%) with the
                                     spares, 2,831.3 µm² of cells (2,853.5),
                                     setup +61.7 ps (+48.8), hold +11.0 ps
                                     (+12.9), 7.29 mW (7.36), IR 0.40%
                                     (0.48%)
topo_top     SIGNOFF PASS, release   setup +76.1 ps (+72.2), hold +9.7 ps
                                     (+8.9), IR 1.01% (0.84%), 119.8 mW
                                     (120.7), 4,881.0 µm² of cells (4,779.5),
                                     36,472 cells with the spares (35,474)
============ ======================= ==========================================

Against the goals of this release and the clock figures of 1.3 (1.3 in
brackets):

=================================== ============================== =====================
Goal or figure                      Measured                       Met
=================================== ============================== =====================
reserve ≥ 0.5% of the tile's cells  0.58%                          yes
reserve ≥ 1% of the top's own cells 1.57%                          yes
tile within 58 ± 1% with spares     58.4%                          yes
trial patch passes sign-off with    both levels, ``base_layers``   yes
``[frozen]``                        passed, 0 cells changed
hold on the bound ≥ 0 everywhere    tile +10.2, top +7.2, flat     yes
                                    +8.3 ps
setup on the bound ≥ 0 (goal)       tile +5.1, top −3.3 (−5.3),    no, in the top
                                    flat +4.8 ps
top's mean arrival of ``clk`` at SS 483.1 ps (443.6)               rose by 8.9%
top hold cells                      7,491 (7,546)                  within 2%
tile hold cells                     463 (784)                      fell by 41%
=================================== ============================== =====================

The top's clock arrives 39.5 ps later, its tile pins 45.9 ps later (335.0
against 289.1 ps), and the clock takes 48.4% of its own power (45.9%).
At the tree stage a top with one island arrived at its latest register in
498.2 ps, one with the gates of all 38 islands but no spare flop on
``clk`` in 555.1 ps, and the release in 577.8 ps (1.3: 523.6 ps), so most
of the rise comes with the islands' cells and the rest with the 38 spare
flops, which are sinks of the ungated tree spread over the whole die. Why
fixed cells of 76.6 µm² move the tree this much was not traced
(``runs/signoff-5.rst``).

For integration, against 1.3: the pins, outlines, port budgets and view
names are unchanged; the tile's views and the top's insertion delay
changed, which the views carry; the hand-off adds a spare-cell list of
each level; a metal-only ECO is made and judged as the integration guide
says ("Metal-only ECO").

Known weaknesses:

* the top's clock arrives later and its clock power is higher with the
  reserve, and the cause inside the tree builder was not traced;
* setup on the bound misses by 3.3 ps in the top (TNS −11.5 ps);
* the tile's reserve stands 0.08 points over its least share, so more
  logic in the tile needs a ninth island or a larger mix;
* five spare flops of the top and one of the tile take their scan input
  through cells that also drive logic, which a patch of that logic must
  keep;
* the trial configurations do not keep the wires of untouched nets, which
  the router may move;
* the bound is the worst case within one transition; the coupling between
  the top's wires and the tiles' own wires, glitch noise and the
  aggressors' timing windows are not analysed;
* flat timing runs in the router's timer;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top's draw survive.

1.3
---

Release 1.3 is commit 0090857: the layouts of the clean-checkout run
``signoff-4`` (``runs/signoff-4.rst``), built from the frozen RTL of commit
d672826 by that commit's flow, and released by
``signoff run signoff/NAME.toml --release`` at both levels at the same
commit on those layouts. It changes the top's clock tree. The RTL, the
testbench, the tile, the outlines, the sign-off limits, the
uncertainties, derates, port budgets and the bound's reading of port paths
are those of 1.2.

What changed against 1.2:

* the top's clock tree is built with a skew limit of 12 ps instead of 25
  ps, so that the tree builder no longer leaves registers of one unit apart
  for setup, which the routed repair padded with hold cells on the
  crosstalk bound (``runs/clock-1.rst``, run C);
* ``make clock-report`` measures both levels' clock trees, the clock's
  share of the power and the hold cells by class, with what each class's
  hold need is made of;
* the plan derives the least insertion that the floorplan allows, and the
  flow can build a designed distribution at the top
  (``CLOCK_TREE = trunk``), which the release does not take;
* the clock rule check takes the rules of a level as a list;
* ``make handoff`` ran on the released layouts, and the integration guide
  gives that run's clock figures.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.2 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   unchanged: the layout is byte for byte
                                     1.2's
topo_top     SIGNOFF PASS, release   setup +72.2 ps (+63.3), hold +8.9 ps
                                     (+9.0), IR 0.84% (0.84%), 120.7 mW
                                     (120.6), 4,779.5 µm² of cells (4,992.9),
                                     35,474 logic cells (38,760)
============ ======================= ==========================================

Against the goals of this release (1.2 in brackets):

================================= ========================== =====================
Goal                              Measured                   Met
================================= ========================== =====================
top's mean arrival of ``clk`` at  443.6 ps (402.7); the plan no
SS cut toward the plan's estimate estimates 320 to 350 ps
top hold cells ≤ 5,000            7,546 (10,845)             no
hold on the bound ≥ 0 everywhere  tile +7.5, top +8.2, flat  yes
                                  +8.2 ps
setup on the bound ≥ 0            tile +3.5, top −5.3        no, in the top
                                  (−3.8), flat +3.5 ps
top power below 1.2's             own cells 2.83 mW (2.79),  no
                                  clock 45.9% of it (44.4%)
================================= ========================== =====================

The skew limit took the hold cells of ``u_result``'s, ``u_counters``' and
the scan paths, and of the paths from ``u_input`` into ``u_broadcast``,
from 5,582 to 2,046, but the tighter tree arrives later, its clock power
rose by 5%, and the object inputs and the results out of the tiles keep
about 1,900 hold cells each. The designed trunks reached the tile pins in
about 200 ps, but their pad buffers stood on branches of their own and
left 15,657 hold cells and hold on the bound at FF unrepaired (run B).
Closing the goals needs a distribution in which the tile pins share their
tree with the registers that exchange data with them, with no pads on
branches of their own. That is a rebuild of the top's tree stage, not a
setting.

For integration, against 1.2: the pins, outlines, port budgets, view
names and the tile are unchanged; the top's insertion delay rose by 41 ps
at SS, which the views carry and the integration guide gives; the
hand-off views are those of the released layouts.

Known weaknesses:

* the goals above that are not met;
* the bound is the worst case within one transition; the coupling between
  the top's wires and the tiles' own wires, glitch noise and the
  aggressors' timing windows are not analysed;
* port paths take the pessimistic reading of the bound;
* the router's crosstalk cures were not tried again;
* the tile's utilization is 0.2 points below the upper edge of its range;
* flat timing runs in the router's timer;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top's draw survive.

1.2
---

Release 1.2 is commit 7d7a1a3: the layouts of the clean-checkout run
``signoff-3`` (``runs/signoff-3.rst``), built from the frozen RTL of commit
d672826 by that commit's flow, and released by
``signoff run signoff/NAME.toml --release`` at both levels at the same
commit on those layouts. It bounds the crosstalk of both levels. The RTL, the testbench, the
outlines, the sign-off limits, the uncertainties, derates and port budgets
are those of 1.1.

What changed against 1.1:

* ``make crosstalk``, part of ``make signoff``, times both levels and flat
  on the crosstalk bound of sign-off's extraction (coupling times 0 on early
  arrivals and times 2 on late ones) at SS, TT and FF in both modes, and
  fails on negative hold (the plan, "Crosstalk bound");
* every clock net of both levels is routed with double spacing, and the
  final-layout check fails on a clock net without the rule;
* the routed repair extracts the layout as sign-off does, repairs setup and
  hold on the bound and reroutes, in two rounds, and in the top it times
  the tiles by views written on the tile's own bound and repairs slew and
  load after hold;
* the kit's delay cells are free only inside hold repair, so setup repair
  no longer takes them as buffers on long wires;
* the hand-off SPEF is written by the same extraction script.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.1 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   utilization 58.8% (57.6%), 2,853.5 µm² of
                                     cells (2,793.7), setup +48.8 ps (+59.9),
                                     hold +12.9 ps (+10.2), IR 0.48% (0.48%),
                                     7.36 mW (7.27)
topo_top     SIGNOFF PASS, release   setup +63.3 ps (+51.7), hold +9.0 ps
                                     (+12.2), IR 0.84% (0.85%), 120.6 mW
                                     (119.3), 38,760 logic cells (31,952)
============ ======================= ==========================================

On the crosstalk bound (1.1 in brackets), in ps:

============ ================= ================= ==========================
Level        Setup at SS       Hold, worst       Through the tile inputs
============ ================= ================= ==========================
topo_tile    +3.5 (−70.0)      +7.5 (−5.8)
topo_top     −3.8 (−244.5)     +8.3 (−58.8)
flat         +3.5 (−244.8)     +8.3 (−23.3)      +20.3 or more (−3.5)
============ ================= ================= ==========================

The top's setup on the bound misses on three object inputs
(``obj_data[247]``, ``[304]`` and ``[139]`` into ``u_input``, −3.8, −3.7 and
−0.6 ps), whose reference register takes the late copy and whose capture
register the early one; the plan says what closing them would cost. The
bound costs the top about 6,800 logic cells, most of them hold cells on the
input ports and the broadcast paths, and the tile 941 cells and 1.2 points
of utilization.

For integration, against 1.1: the pins, outlines, port budgets and view
names are unchanged; the tile's minimum input arrivals are met with
+20.3 ps or more on the bound; the tile also has views on its own bound
(``topo_tile_bound_CORNER.lib``), which the flow uses and which are not
handed off.

Known weaknesses:

* the bound is the worst case within one transition; the coupling between
  the top's wires and the tiles' own wires, glitch noise and the aggressors'
  timing windows are not analysed, and no tool on hand does it;
* the top misses setup on the bound by 3.8 ps on three input ports
  (above);
* port paths take the pessimistic reading of the bound, which pads about
  10,500 hold cells into the top;
* the router's crosstalk cures were not tried again; they stay off at the
  top;
* the tile's utilization is 0.2 points below the upper edge of its range;
* flat timing runs in the router's timer;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top survive, which no allowed input can show;
* ``make handoff`` was not run on release 1.2's layouts, so the hand-off
  read-back figures in ``doc/handoff.rst`` are release 1.1's;
* release 1.1 was not rebuilt again for this release; its commit and the
  procedure below are unchanged.

1.1
---

Release 1.1 is commit ef56ac9: the layouts of the clean-checkout run
``signoff-2`` (``runs/signoff-2.rst``), built from the frozen RTL of commit
d672826 with the flow of commit b9f3da8 (ef56ac9 adds only guide text), and released by
``signoff run signoff/NAME.toml --release`` at both levels on those
layouts. It is an area release of the tile: the RTL, the outline and die,
the uncertainties, derates and the top's port budgets, full scan, clock
gating, the slices, pin edges and routing layers are those of 1.0.

Release 1.1 is signed off as a whole: both levels pass the release bars,
and every one of the project's own checks passes, so ``signoff/pending``
is empty.

What changed against 1.0:

* the tile's don't-use list frees the small xp and x1p sizes (among them
  ``HAxp5``, ``MAJIxp5``, ``XOR2xp5``, ``NAND2xp5``, ``AOI21xp5`` and the
  delay cells), which the tile's router routes clean; synthesis gives
  2,295.7 µm² against 2,518.1;
* each tile input has a minimum input delay from its driver in the top
  (20 to 30 ps on the bus and reset, 15 to 20 ps on the ring, 0 on scan),
  derived in the plan and checked by flat timing; the tile's hold cells
  fell from 687 to 264;
* the floorplan keeps the frozen outline instead of sizing it, and its
  check fails any other die;
* every stage of a level counts the blocks' timing views among its inputs,
  so the top was rebuilt from the floorplan on against the new tile.

============ ======================= ==========================================
Level        Release verdict         Sign-off figures (1.0 in brackets)
============ ======================= ==========================================
topo_tile    SIGNOFF PASS, release   utilization 57.6% (62.5%), 2,793.7 µm² of
                                     cells (3,037.9), setup +59.9 ps (+40.1),
                                     hold +10.2 ps (+9.7), IR 0.48% (0.41%),
                                     7.27 mW (8.15)
topo_top     SIGNOFF PASS, release   setup +51.7 ps (+71.4), hold +12.2 ps
                                     (+10.8), IR 0.85% (0.93%), 119.3 mW
                                     (133.4), 31,952 logic cells (30,829)
============ ======================= ==========================================

The top's setup slack fell by 20 ps and it gained 1,123 repair cells (381
more setup buffers, 137 slew buffers and 123 hold cells) against the new
tile's views; its worst path is still the trigger into the rate counters.
Flat timing gives setup +39.7 ps at SS and hold +12.6 ps at FF, and at
least +37.6 ps of hold through every tile input.

For integration, against 1.0: the tile's pins, outline and views keep
their names; the tile's inputs now need the minimum arrivals above, which
the top meets with +37.6 ps or more; the top's outline, pins and port
budgets are unchanged; the mean clock arrival at the top's registers is
434.9 ps at SS and 264.9 ps at FF (1.0: 435.8 and 267.5 ps).

Known weaknesses:

* crosstalk is not analysed, and the router's crosstalk cures are off at
  the top;
* flat timing reads the tile's worst path 20 ps worse than sign-off, from
  the router's timer and extraction;
* the tile's utilization is 0.6 points above the lower edge of its range;
* about 390 input bits of the top carry hold cells, which the top's 0 ps
  input budget and the derates require;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top survive, which no allowed input can show;
* the tile's hand-off SDC reads hold 0.8 to 1.5 ps better than sign-off
  (``runs/signoff-2.rst``).

Rebuilding a release
--------------------

A release is rebuilt from its commit alone, with the tools of this
machine::

    git clone REPOSITORY topo && cd topo && git checkout COMMIT
    make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8

The thread count is part of every stage's inputs, and 8 is the count that
both releases were built with; another count gives another layout. Release
1.0's layouts were rebuilt from a fresh clone at fd84308 with an empty
``build/`` in this release's work (``make gds-top views-top
FLOW_THREADS=8``, the layout part of ``make signoff``; its sign-off was not
run again): the final DEFs, netlists and SPEFs of both levels and the
tile's LEF and Liberty views came out byte for byte those of run
``signoff-1``, and both GDS files with the same geometry by KLayout's
layout comparison, differing only in their date stamps.

1.0
---

Release 1.0 is commit fd84308: the layout of the clean-checkout run
``signoff-1``, built from the frozen RTL of commit d672826 with the flow of
commit 52b3704, and released by ``signoff run signoff/NAME.toml --release``
at both levels on the layouts of its third attempt. The run, its attempts
and its release runs are recorded in ``runs/signoff-1.rst``.

Release 1.0 is not signed off as a whole. Both levels pass the release
bars of sign-off, but one item of the project's own checks is open: the
tile's routed utilization is 62.6% of the core against the 58% of the
requirements, listed in ``signoff/pending``.

============ ======================= =====================================
Level        Release verdict         Sign-off figures
============ ======================= =====================================
topo_tile    SIGNOFF PASS, release   setup +40.1 ps (SS), hold +9.7 ps (FF),
                                     IR 0.41%, 8.15 mW
topo_top     SIGNOFF PASS, release   setup +71.4 ps (SS), hold +10.8 ps (FF),
                                     IR 0.93%, 133.4 mW
============ ======================= =====================================

Figures that matter to integration:

* the top's outline is 258.23 × 500.58 µm in R0, with signal pins on the
  west (objects, clock, reset), east (decision, readout) and north (ring,
  scan) edges on M4 to M7, and supply straps and pins on M9;
* ``clk`` at 941 ps and ``ring_clk`` at 10 ns, asynchronous to each other;
  the mean clock arrival at the top's registers is 435.8 ps at SS and
  267.5 ps at FF;
* the decision leaves 64 ``clk`` cycles after its event, for every event;
* 16 scan chains of 4,589 to 4,797 flops through the tiles, shifted at
  100 MHz;
* the views, built by ``make handoff`` and listed in ``doc/handoff.rst``.

Known weaknesses:

* the tile's routed utilization is 62.6% of the core against the 58% of
  the requirements, listed in ``signoff/pending``;
* crosstalk is not analysed, and the router's crosstalk cures are off at
  the top;
* flat timing reads the tile's worst path 23 ps worse than sign-off, from
  the router's timer and extraction;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top survive, which no allowed input can show.
