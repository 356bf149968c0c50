Photinia-TOPO design plan
=========================

Photinia-TOPO is the multi-object topological correlator of the global
trigger processor. It is built in ASAP7 as two hardened levels:
``topo_tile``, one algorithm slot of about 25,000 cells, and ``topo_top``,
about 15,000 cells of its own around ``NUM_TILES`` copies of the tile.
``NUM_TILES`` may be 12 to 16 without changing the event rate. The ports,
formats, registers and the exact behaviour are given in the interface
specification (``doc/interface.rst``). This plan gives the structure,
floorplan, clocking and the budgets behind them.

Event rate and schedule
-----------------------

``clk`` runs at 1.0625 GHz (941 ps). A tile accepts one event every 24
cycles, 22.58 ns, which is 44.3 MHz against the 40.08 MHz bunch-crossing
rate, a margin of 10.5%. The 24 cycles hold the 21 pair slots, and the 21
candidate reads that carry 20 triples and 15 quads, with three idle cycles.

The tile's pipeline runs west to east. Cycle numbers count from the edge
that samples ``obj_valid`` at the tile's input register.

================================ =========== ===========================================
Step                             Cycles      Note
================================ =========== ===========================================
input register                   0
event buffer, presence           1           quality minima copied here
pair slots issued                2 to 22     one slot a cycle, fixed order
cross-pair ΔR² written           6 to 14     slots 0 to 8
overlap vetoes complete          14          with the bank's presence vector
pair terms written to the bank   13 to 33    eleven pair-engine stages
candidate reads                  31 to 51    one pair, triple and quad a cycle
adders, compares, best mass      52 to 55
result register                  56          limit 64
================================ =========== ===========================================

Event *N* writes its bank from cycle 6 to 33 and reads it from 31 to 51.
Event *N* + 1 writes the other bank, and event *N* + 2 writes this bank
again from cycle 54, three cycles after its last read. The reads start once
the term of slot 17 is written, so every term is written before its read,
and every live bit is formed at the read, long after the last veto. All
candidates of an event reach the compares in 21 consecutive cycles, and the
next event's follow three cycles later, so one set of accumulators and one
active configuration serve each event.

At the top the bus passes an input register, the acceptance and selection
stage, a register in the west strip and a register for each group of four
tiles, so a tile samples it in cycle 4. The tile's result leaves at cycle
60, and the capture, trigger and prescaler stages and the output register
bring the decision to cycle 64 against the limit of 80.

Pair engine arithmetic
----------------------

The mass factor cosh Δη − cos Δφ spans 3 × 10\ :sup:`-4` (Δφ of one step)
to 1.8 × 10\ :sup:`5` (Δη of 511 steps), nine decades. It is held as the sum
of the tables CH and CS in unsigned fixed point with 28 fraction bits: the
smallest nonzero CS entry is then 80,848, good to 1.2 × 10\ :sup:`-5`, and
the largest CH entry needs 46 bits, so the sum takes 47. Normalizing the
sum to a 24-bit mantissa keeps the multiplier at 24 × 24 bits, because
ET\ :sub:`1` · ET\ :sub:`2` fits 24 bits (4095² < 2\ :sup:`24`). The product
is shifted right by 31 − S, between 8 and 31 places, and saturated to 24
bits.

The pair engine has eleven stages: object selection, the angular
distances and the ET product, the table look-ups and squares, the factor
sum, the leading-one search, the normalizing shift, the multiply in three
stages (twelve-by-six partial products, twelve-by-twelve quarters and their
sum), the shift by 31 − S and the saturation. No stage holds more than one
table look-up, one adder or one partial product array.

Floorplan
---------

The tile is a rectangle twice as wide as tall at 58% utilization, routed on
M1 to M6. The plan's estimate of 3,750 µm² of cells gave a core of about
114 × 57 µm. The outline was fixed from the measured area at RTL freeze:
2,836 µm² of cells after the scan swap give a core of 99.90 × 48.87 µm
inside a 1.08 µm margin, and a die of 102.06 × 51.03 µm (5,208 µm²).
From release 1.1 the floorplan takes this outline as given
(``DIE_WIDTH`` and ``DIE_HEIGHT``) and no longer sizes it from the
netlist, and the floorplan check fails a die of any other size.

Release 1.0 routed the tile at 62.5%: the don't-use list barred every
fractional size, so synthesis built the logic from x1 cells and hold was
padded with ``BUFx2`` and ``BUFx4``. Release 1.1 routes it at 57.7%
(``runs/tile-area-1.rst``). The don't-use list of the tile now bars only
``DFFHQx4`` (no scan twin), the falling-edge flops ``DFFLQ*`` and the
latches; the small xp and x1p sizes, among them ``HAxp5``, ``MAJIxp5``,
``XOR2xp5``, ``NAND2xp5``, ``AOI21xp5`` and the delay cells ``HB1xp67`` to
``HB4xp67``, are free, since the tile's router showed no pin-access or DRC
fault with them and no global-route edge without free tracks. The top
keeps the platform's list, which release 1.0 signed off.

Utilization is the area of the standard cells and taps over the core area,
which is the extent of the rows. At the top the tiles count as cells. Taps
are counted because they take row sites before placement, as the sign-off
figure counts them. Fillers and decaps are left out: they are added after
routing only to fill the sites that the placement left, so with them every
routed layout would be at 100%. At sign-off the tile's utilization must lie
within one point of 58%, its die between 5,150 and 5,260 µm², and the top's
die must be at most 131,000 µm².

The top's row channels are 9.642 µm and its column channel 9.72 µm, within
the 10 µm limit, and its die is 258.23 × 500.58 µm.

Units are placed west to east in pipeline order: event buffer, pair engine,
matrix, sum engine, compares and result. The object bus, ``cfg_apply``,
the ring input, scan inputs, clocks and resets enter on the west edge, and
the result, ring output and scan outputs leave on the east edge, on M4 and
M6. The ring node and the shadow registers sit along the north edge above
the compares, which use most of the configuration bits.

The registers of the pair engine, the matrix and the sum engine are placed
by ``flow/topo_tile/slices.tcl`` in bit-ordered slices: bit *b* of every
stage lies in the same row band, and the stages stand in columns from west
to east. The slices keep the nine matrix reads of a bit within one row band,
which is the main remedy for the tile's congestion. At sign-off at least 95%
of these registers must lie within 2 µm of their scripted sites with the
bit order intact. The check finds each register in the final layout by the
name that the slice script wrote. The scan swap and resizing keep that
name, and a register whose name is missing counts as a failure, never as
skipped.

The top places the tiles in two columns of ``NUM_TILES`` / 2, all in R0,
with plain channels of at most 10 µm. A west strip holds the input
registers and the broadcast tree. Column 0 tiles take the bus at their west
edges, and column 1 tiles from the channel between the columns, fed through
the horizontal channels between row pairs. An east strip holds result
capture, triggers, prescalers, rate counters and the readout register, and
a north strip the ring master, the reset synchronizers and the test ports.
The top routes signals on M1 to M7, and its grid on M8 and M9 joins the
tiles' M6 pins. The die was estimated at about 270 × 535 µm.

Clocks and reset
----------------

``clk`` enters the top on the west edge, 320 µm above the south edge, and
reaches the top's registers and the 16 tile clock pins through one tree.
The tile pins lie on the tiles' west edges, at x = 22.2 µm in column 0 and
at x = 134.0 µm, in the channel between the columns, in column 1. Inside a
tile the tree reaches its registers 135 to 161 ps after the pin at SS (the
tile's timing view), and the top's registers must arrive at the same time,
because the broadcast groups launch into the tiles and the result captures
take from them. ``ring_clk`` has a tree of its own from the north edge.
Clock gates (ICG, with the test enable on ``scan_en``) sit at each
pipeline unit, each matrix bank, the active configuration and each shadow
group. At the top almost every register sits behind one of 31 gates on
``clk``, whose trees hold 4 to 1,056 registers.

The least insertion that the floorplan allows follows from its distances.
The farthest tile pin (column 1, south row) lies 430 µm from the ``clk``
pin, and the farthest registers (the south end of the east strip) about
540 µm. Repeaters of ``BUFx24`` and ``BUFx16f`` in SLVT, driving wires of
double width and spacing on M6 and M7 every 50 to 150 µm, reach the
farthest tile pin in about 180 ps at SS on sign-off's extraction (run B of
``runs/clock-1.rst``, without its pad buffers: 153 µm from the root to the
centre node in 72 ps, and 121 µm from a spine head to a quarter node in
25 ps). The tile's registers follow 135 to 161 ps later. The top's gated
registers need about 200 ps to their gate, 26 ps through it and up to
130 ps through the gate's own tree. The least mean arrival of ``clk`` at
the top's registers is therefore about 320 to 350 ps at SS, against
402.7 ps in release 1.2 (late arrival, without the derates). A tile tree
of SLVT buffers measured 17 ps shorter at global route, which does not pay
for rebuilding and signing off the tile again, so the tile keeps its tree.

The flow can build a designed distribution at the top
(``CLOCK_TREE = trunk``, ``flow/topo_top/clock_trunk.tcl``). A root buffer
at the port drives a run along the row channel nearest the port to a spine
in the east strip and a centre node between the tile columns. From the
centre each column has a spine head in the row channel nearest the middle
of its pins and two quarter nodes, each driving four tile pins, so every
tile pin is reached at the same depth. The regions take separate taps for
their clock gates and their plain registers. The tree builder builds the
trees below the register taps and behind every gate, and pad buffers in
front of the early taps and gates balance every tree against the latest
one (``flow/topo_top/clock_balance.tcl``), on a first global route at SS.
``ring_clk`` takes the same spines for its tile pins. Trunk nets carry a
rule of double width and double spacing (``clock_trunk_wide``).

In this distribution the tile pins share only the root and the centre with
the west and column taps, and only the root with the east strip, so the
paths between the tiles and the result captures or the broadcast groups get
common-path credit on little more than the root. The pads stand on branches
that no other branch shares, they carry the derates, and they speed up at
FF more than the trunk's wires do. Run B reached the tile pins in about
200 ps on the tree stage's global route, ahead of the pads, but the top's
slowest gated trees set its balance, and the routed top's registers arrive
at 385 ps (18 ps under release 1.2). It needed 262 pad buffers on ``clk``, and left hold on the crosstalk bound at FF at
−114.6 ps ahead of the routed repair, which then added 12,700 cells and
could not close it. Release 1.3 therefore keeps the tree builder's tree
(``CLOCK_TREE = stock``), built against the tiles' view insertion as
before.

The tree builder spends skew on setup paths up to its skew limit. At the
release 1.2 limit of 25 ps it left the result unit's registers 31 ps apart
at SS, and the routed repair padded the paths between them, and those
from the input registers into the broadcast registers, with hold cells on
the crosstalk bound. From release 1.3 the top's limit is 12 ps
(``CTS_MAX_SKEW``); any limit from 8 to 25 ps gives the same tree
(``runs/clock-1.rst``, run C, and ``runs/clock-2.rst``). The tighter tree
arrives later, since the builder delays the early branches to the latest
instead of leaving them early. The tile keeps 25 ps.

The builder's tree is an H-tree over the whole die. From the port on the
west edge its first node lies 80 µm into the die, and the branches to the
west strip turn back towards the port. It reaches each of the 31 clock gates
through nine to eleven buffers, four to six of which drive one or two loads
of a few fF, and each gate's registers through three or four more
(``runs/clock-2.rst``, "Where the insertion goes"). A gate sits at one end
of its registers: the rate counters' gate stands at the north end of the
east strip and its tree spans the strip. The builder balances these
branches on its own wire estimate. The first global route then made the
west strip's branch 14 ps slower and the east strip's 12 ps faster, which
spread ``u_input`` and ``u_broadcast`` to 36 and 40 ps on the routed top
of release 1.5. From release 1.6 the global route stage evens out the tree
again on its routes (``CLOCK_REPAIR_SKEW``), ahead of its repair, and the
routed top's units come within 16 to 32 ps:

==================== ======================= ======================= =======================
Group                SS, mean and skew (ps)  FF, mean and skew (ps)  Registers or pins
==================== ======================= ======================= =======================
``u_input``          435.0, 15.5             262.6, 17.0             612
``u_broadcast``      431.7, 16.3             260.6, 11.8             1,040
``u_result``         435.1, 31.6             259.4, 22.8             1,992
``u_counters``       428.7, 20.9             258.6, 10.9             2,117
all registers        432.1, 32.2             259.7, 22.8             5,825
tile clock pins      278.0, 16.6             169.4, 16.4             16
``ring_clk``         492.1, 23.7             301.4, 14.4             880
``ring_clk`` tiles   367.7, 18.8             225.3, 9.1              16
==================== ======================= ======================= =======================

The figures are those of release 1.6 (``make clock-report``, late arrival
without the derates). The tile pins keep pace with the top's registers: at
FF each broadcast group's copy registers arrive 4 to 12 ps after its four
tiles' registers, so the tiles' minimum input delays, which allow a lead of
about 28 ps, are not used. The ring master's registers likewise arrive
11 ps after the tiles' ring registers.

The least insertion of 320 to 350 ps needs a distribution whose branches
are equal by construction, so that no branch needs pad buffers: repeaters
of ``BUFx24`` and ``BUFx16f`` on M6 and M7 from the port to one node for
each band of two tile rows in each strip and in the column channel, the
clock gates copied for each band, and the builder's trees behind them.
Every tile pin and every band's registers would then share the path up to
their band's node. This was not built in release 1.6, whose attempt went
to the hold cells (below), and the mean arrival there is 432.1 ps at SS.

The hold cells follow more from the repair than from the tree. Release 1.5
padded 4,264 hold cells at the tree stage and global route against their
estimates, and each repair, by default, also padded ends that already met
its margin. More than half of its 9,533 hold cells were not needed at the
final layout. From release 1.6 the top pads ahead of routing only misses
over 30 ps (``HOLD_MARGIN`` −30), every repair pads only the ends that miss
its margin (``HOLD_MISSED_ONLY``), and the routed rounds aim 5 ps past it.
Release 1.6's top carries 2,256 hold cells.

Sinks share the tree as the builder joins them. Registers behind one gate
share the path up to the gate and its own tree's upper levels, so paths
within a unit get credit for most of their clock. A port path gets none,
because its reference is a number (the mean arrival), so the derates and
the crosstalk bound on the whole clock path of its capture register are
paid in hold cells.

Every clock net of both levels, from the clock port through the trunks
and the clock gates to the leaf nets at the registers, is routed under a
non-default rule of double spacing on every layer (``clock_double_spacing``),
on M4 to M6 in the tile and M4 to M7 in the top, where the trunks run. A
leaf net's last microns at the register pins still run on M1 to M3 among
signal wires, so the rule does not remove the coupling of the clock wires.
Double width on the nets between the levels of the builder's tree (run D1)
made hold on the bound worse and is not taken.

Each external reset passes a two-stage synchronizer and a registered reset
tree to the tiles, whose resets are synchronous. The two reset
synchronizers are the only registers with an asynchronous clear.

Scan
----

Every register other than the reset synchronizers is a scan flop. A tile
has 16 chains, each within one clock domain and balanced in length.
Chains 0 to 13 are on ``clk`` and chains 14 and 15 on ``ring_clk``, in
proportion to the registers of each domain, and the top keeps the same
split. At the
top, chain *j* runs from ``scan_in[j]`` straight into chain *j* of tile 0,
through every tile in ring order, and then through the top's own registers
to ``scan_out[j]``. The top's registers all follow the last tile, so that
every tile's scan input comes from a port or another tile, as in the RTL. Scan shift runs at 100 MHz on both clocks,
and the scan ports have 5 ns budgets in the ``shift`` mode.

ECO reserve
-----------

Each level carries islands of spare cells, so that a logic fix found after
the base layers are made can be taken in the metal layers alone. The
islands are built by ``flow/common/spares.tcl`` right after global
placement, ahead of the scan stage, and are present in every final layout.

The patches that this design would need are small: a compare or adder bit
of the pair or sum engine, a mux select, an enable or mask term of a clock
gate or of a trigger, a counter or prescaler bit, or one more state bit of
the result or ring logic. Each needs one to four gates and at most one
register, which gives the mix of an island:

================================= ===== ================================
Cell (tile, top)                  Count Use
================================= ===== ================================
``INVx2``                         2     inversion, select of a mux
``BUFx2``                         1     drive, fan-out, delay
``NAND2xp5``, ``NAND2x1``         2     enable and mask terms
``NOR2xp33``, ``NOR2x1``          2     enable and mask terms
``AOI21xp5``, ``AOI21x1``         1     and-or terms, carry
``OAI21xp5``, ``OAI21x1``         1     or-and terms, carry
``AOI22xp5``, ``AOI22x1``         1     mux with an inverter
``OAI22xp5``, ``OAI22x1``         1     mux with an inverter
``XOR2xp5``, ``XOR2x1``           1     compare, sum and counter bits
``XNOR2xp5``, ``XNOR2x1``         1     compare bits
``AO22x1``                        1     mux with an inverter
``SDFHx1``                        2, 1  state or counter bit on ``clk``
``TIEHIx1``, ``TIELOx1``          1     tied inputs, constants
================================= ===== ================================

The library has no two-input mux, so a mux is made of ``AO22x1`` or
``AOI22`` with the select inverted by a spare ``INVx2``. The top takes the
x1 sizes, because its don't-use list bars the fractional ones. Gates are
LVT, the fastest flavour without the SLVT share limit, since a patch lands
on a path that already had its timing. The flops are RVT, as are most of
the design's. In addition two ``SDFHx1`` on ``ring_clk`` sit in the
islands nearest to most of each level's ring registers. The ring clock's
10 ns period leaves room for any wire across a level, so two are enough.

A patch can spend about a tenth of the 941 ps period, 94 ps at SS. It adds
one spare gate (about 20 ps) and a detour of twice the distance *d* from
the patched net to the island. The first half is driven by the net's own
driver and the second by the spare, each adding *k* · *c* · *d*, where *c*
is 0.173 fF/µm on the kit's signal wire estimate and *k* is the drive's
delay per load at SS (7.6 ps/fF for ``NAND2xp5``, 5.1 ps/fF for
``NAND2x1``). The wire's own delay is *r* · *c* · *d*² with *r* = 32.3 Ω/µm.
With xp5 drives on both halves the budget holds up to *d* = 27 µm, and with
x1 drives up to 37 µm. The reach is therefore 26 µm in the tile and 35 µm
in the top: every register of a level must lie within that Manhattan
distance of an island's centre.

The tile's registers fill its whole core, and the slice placement moves
most of them after the spares are placed, so the tile's islands stand on a
regular grid of 4 × 2 over the core (``SPARE_ISLAND_GRID``). Every point of
the 99.9 × 48.9 µm core then lies within 24.7 µm of a centre. The top's
registers stand in its strips, in the channels beside the tiles and in the
north strip. Its islands cover them greedily on a 4.32 µm grid of
candidate sites: each step takes the site that reaches most of the
registers not yet reached within 28 µm, on the registers' legalized
places after global placement. The 7 µm between 28 and 35 µm leave room
for the moves of the later placement.

Every spare input is tied to its island's ``TIELOx1``. The island's
``TIEHIx1`` is left for a patch that needs a constant one, such as the
non-controlling value of a NAND input. Gate outputs are left open. A spare
flop takes its data input from the tie-low net, its scan enable from
``scan_en`` and its clock straight from the clock port's net ahead of the
tree, so that the tree builder makes it a sink of the ungated tree. A
patch can therefore use it without a change to the clock tree. The scan
stage stitches the spare flops into the chains by location with the other
flops, so a used flop stays testable, and the next scan input is the only
load of its output.

The spares are fixed in place and never move. Gates and tie cells are set
``dont_touch`` when they are made, and the tie nets too, so that no repair
resizes, removes or buffers them. The flops stay free until the tree is
built, because the tree builder refuses a ``dont_touch`` register, and are
kept from then on.

The reserve is at least 0.5% of the tile's cell area and at least 1% of the
top's own cell area:

===== ======= ===== ========= ================================ ===========================
Level Islands Cells Area      Share of the level's own cells   Largest reach (limit)
===== ======= ===== ========= ================================ ===========================
tile  8       146   16.36 µm² 0.58% of 2,831 µm² (least 0.5%)  24.1 µm (26 µm)
top   38      648   76.63 µm² 1.57% of 4,876 µm² (least 1%)    28.7 µm (35 µm)
===== ======= ===== ========= ================================ ===========================

The figures are those of the final layouts of ``signoff-5``
(``runs/signoff-5.rst``). A tile with 16% more logic would fall under its
share, and would need a ninth island or a larger mix.

``make final-checks`` checks the reserve in the final layouts: the
spares by kind and island, tied inputs, open outputs, the flops on their
clock and on a scan chain, the reach and the share.

The reserve carries a change of a few gates and at most one register near
each point of the fix: the patch kinds above, a new register bit with its
toggle or load term, or a new field in a read multiplexer. A trial patch
of two gates passed sign-off at each level (``runs/eco-1.rst``). It cannot
carry a change that touches every bit of a wide datapath, because the
islands hold about 14 gates each and synthesis folds control terms such as
a reset or a clear into each bit's own gates. The counter clear of ECO 1
needed a new gate at 478 of the 1,056 counters, against 110 spare gates
within reach and 418 in the whole top (``runs/eco-2.rst``), so such a
change needs a revision of the base layers. Its revision field and
sequence bit alone, about ten gates and one flop, would have fitted.

In the tile, the slice placement takes the nearest free site for each
slice register, around the spares as around the taps, and every slice
register still lies within 2 µm of its site. The islands add 16
flops on ``clk`` and two on ``ring_clk`` to the tile's trees and chains
(4,374 scan flops in 16 chains of 264 to 275), and the top's add 38 and 2.
Since the spare flops change where the chains end, the tile now buffers
every output that meets logic directly, as the top does (11 ports).

The tile pays for its reserve with scan-shift hold cells. The scan stage
stitches by location, and links between registers on different leaves of
the clock tree needed hold cells, 672 of the 784 in release 1.3. After the
tree the tile now orders each chain's runs by leaf clock net, as the top
did, so that most links launch and capture on one leaf. The routed tile
has 463 hold cells, 273 of them on scan shift (784 and 672 in release
1.3), and routes at 58.4% with the spares counted
(58.8% in release 1.3).

ECO 1
-----

Release 1.5 was to add three changes to the top for the host software, as
a metal-only ECO on release 1.4's base layers:

* a snapshot also clears the counters that it copies, in the copy cycle, so
  that each snapshot gives the counts since the one before;
* ``TILE_COUNT`` gives a revision in bits [15:8], 1 from the change on;
* a sequence bit toggles at every copy, so that the host can tell whether a
  snapshot that ended without a done response made its copy.

Before any routing the change was counted on release 1.4's final top
netlist and layout with ``make eco-count`` (``scripts/eco_count.py`` and
``flow/topo_top/eco_count.tcl``, run ``eco-2``, ``runs/eco-2.rst``). The
count shows that the reserve cannot carry the clear, so the change was not
made in metal. It went instead into release 1.5 as a revision of every
layer of the top, with the tile unchanged (``doc/releases.rst``, 1.5). The
count below stays as it was made on release 1.4. The count finds the units by the register and clock gate names that
synthesis keeps (``u_counters.rate_before[N]``, ``u_counters.dropped[N]``,
``u_main_reset.copy_rst_n[N]``, ``u_counters.u_rate_gate.u_icg``,
``u_ring_master.response_data[N]`` and the like), and the rest by tracing
the netlist from them.

Where the counters' reset sits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters, the snapshot registers, the handshake (``snapshot_done``,
``cancelled``) and the apply unit share one reset copy,
``u_main_reset.copy_rst_n[5]`` (``main_unit_rst_n[UNIT_CONTROL]``). Its
tree has 81 buffers and inverters, 82 nets and 1,585 leaf pins. Synthesis
folded the reset into the counters' adders, and most of the reset gates
mask a counter bit that feeds both its own increment and the snapshot
register's data input:

=========================================== =====
Leaf pins of the reset copy, reaching       Pins
=========================================== =====
counters only                               511
counters and snapshot registers             901
snapshot registers only                     155
apply unit                                  11
handshake                                   3
enables of the rate, dropped and snapshot   1 each
clock gates
a register of the result unit               1
=========================================== =====

The 901 shared pins sit on NOR2 (413), AND2 (397) and OR2 (91) gates. A
pulse on the reset copy, or on any of these pins, in the copy cycle would
clear the snapshot registers together with the counters.

How the clear would reach the counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without touching the snapshot registers, the handshake or the apply unit,
the clear must come from a new net, the reset or the copy condition. The
copy condition is not a net of its own in the netlist. It is formed in the
cone of ``snapshot_done``'s input and of the snapshot clock gate's enable,
and a joining gate would give the new net from it and the reset copy. The
new net would take over the 511 counters-only pins, which reach 578 of the
1,056 counters. The other 478 counters see the reset only through the shared
gates, so each would need a new gate at its data input (an ``AO22x1`` used
as an AND, or a ``NAND2x1`` with an inverter).
The counters' scan multiplexers cannot give the zero instead, because each
scan input comes from the previous register of its chain.

Both clock gates of the counters are closed in the copy cycle, because a
copy is made only when no counter changes. Their enables each take one
reset pin (``_22558_/A`` of the rate gate's ``NAND2x1``, ``_22557_/B`` of
the dropped gate's ``NAND2x2``). Moved to the new net, they would open both
gates in the copy cycle.

The count at SS, with the pins' capacitance from the library and 0.24 fF
of wire for each load, as the base's reset tree has:

================================================== =====================================
Item                                               Count
================================================== =====================================
pins that move                                     511 reset pins and 2 enable pins
new gates at the counters' data inputs             478
load of the new net                                650 fF
leaf drivers within 75 ps a stage                  29 ``INVx2`` or 35 ``BUFx2``
islands within 35 µm of a counter                  10 of 38 (00, 02, 03, 05, 06, 15, 25,
                                                   29, 33, 34)
spares in those islands                            10 ``BUFx2``, 20 ``INVx2``, 110 logic
                                                   gates (10 of them ``AO22x1``)
spare logic gates in the whole top                 418
================================================== =====================================

The clear needs 478 new gates where 110 stand within reach of the counters
and 418 in the whole top, so the reserve cannot carry it. The drivers would
fit: every driver in reach together gives 1,076 fF within a stage.

Timing would allow it. The copy condition reaches ``snapshot_done``'s input
at 943.5 ps, 419.1 ps after its launch at 524.4 ps, and the counters'
latest data are required at 1,367.3 ps. A joining gate, two tree stages at
75 ps and the ``AO22x1`` at each input (40.5 ps) give an estimated 1,209.0
ps, 684.6 ps after the launch against the period of 941 ps.

The revision field and the sequence bit alone would fit. The sequence bit
would take ``spare_i06_ff_clk_0``, 9.6 µm from ``snapshot_done``, which
sits on the ungated ``clk`` tree and in a scan chain, with an ``XOR2x1``
of its island to toggle it at the copy. Bit 8 of the revision and the
sequence bit would each join the read data in front of
``u_ring_master.response_data`` by an address term and an OR term, about
eight to ten gates from islands 00, 05, 15, 29 and 33, which hold 55 spare
logic gates within reach of those registers.

Such a patch would be routed on M1 to M4 and the vias between them (V1 to
V3). The count stopped the change before any routing, so no mask was
changed.

What would carry the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A base-layer release: the change in the RTL, through the whole flow. Every
  mask changes. This is the route that release 1.5 took for the top.
* A clear in the cycle after the copy, with the copy made only when the
  next cycle holds no count. The snapshot registers are not clocked then,
  so the shared pins could move as well and no gate is needed at the
  counters. It would move 1,412 pins with a load of 1,193 fF, more than the
  1,076 fF that every driver in reach gives within a stage, before the
  stage above and the gates of the next-cycle condition. This is a
  different function, and would need a review of its own.
* In a later base, a reset copy of the counters' own. Synthesis could then
  not share the reset gates with the snapshot registers, and a clear would
  be a gate in front of that copy's tree.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, with its pins on
M6. The top adds M8 and M9 straps fed from the chip's bumps, each rail's
bumps 50 µm apart as 16 µm pads, which are given to sign-off as the source
points. The 3% static IR-drop limit is shared as 1% in the tile and 2% in
the top, since the drops of the two levels add. SLVT cells are at most 28%
of each level, and LVT is unrestricted.

The SLVT share is counted on each level's final netlist, over the level's
own logic cells. The top's count leaves out the tile instances, whose cells
are counted in the tile's netlist. Taps, fillers and decaps are not counted
at either level. They carry no logic, and they fill whatever sites the
placement left in the flavour that the flow chooses, so counting them would
make the share follow the free area rather than the logic. Most of them are
RVT, so leaving them out also gives the higher share (tile 4.9% rather than
4.4% on the final layout).

Timing budgets
--------------

Setup is judged at SS, 0.63 V, 100 °C, and hold at SS and FF, with 5% OCV
early and late, 28 ps of setup uncertainty and 8 ps of hold uncertainty.

The top's object inputs have 376 ps of input delay, the decision 470 ps
and the readout 424 ps of output delay, and the ring ports 5 ns, all
against the mean clock arrival.

The tile's ports are budgeted from the top's floorplan. Inputs arrive 55%
into the period (518 ps) and outputs must leave within 45% (an output delay
of 518 ps). The longest top net, a column-1 bus net of about 250 µm, takes
about 330 ps at SS with repeaters, which with the clock-to-output of the
group register fits the 518 ps input budget. Every tile input and output is
registered at its edge, so the tile spends only wire on either side of the
boundary.

Each tile input has a minimum input delay from its own driver in the top,
in both modes: the earliest arrival at the tile's pin after the driving
register's clock pin, at FF with the early derate (the driver's
clock-to-output, any inverter after it and the shortest wire to the pin),
measured over all 16 tiles of release 1.0's routed top by
``flow/topo_top/port_budgets.tcl``, less the top's 25 ps skew limit,
rounded down to 5 ps:

================= ==================================== ======== =========
Tile input        Driver in the top                    Earliest Min delay
================= ==================================== ======== =========
``obj_valid``     broadcast register ``group_valid``   48.6 ps  20 ps
``obj_data``      broadcast copy registers             54.7 ps  25 ps
``cfg_apply``     apply logic register ``group_apply`` 59.0 ps  30 ps
``rst_n``         main reset tree copy register        53.1 ps  25 ps
``ring_rst_n``    ring reset tree copy register        47.6 ps  20 ps
``ring_in_data``  ring master or previous tile's node  43.2 ps  15 ps
``ring_in_valid`` ring master or previous tile's node  111.6 ps 15 ps
``scan_in``       top's scan ports or previous tile    —        0 ps
================= ==================================== ======== =========

``ring_in_valid`` takes the figure of ``ring_in_data``, which leaves the
same registers: its earliest arrival moved from 111.6 ps in release 1.0's
top to 62.1 ps in release 1.1's, so the larger figure was the top's
routing, not the driver. The scan inputs keep 0 ps because the first
tile's come straight from the top's own scan ports, whose budget is 0 ps.
The outputs keep a minimum
output delay of 0. Flat timing at FF on the routed top checks the
derivation: it reports the worst hold slack through each tile input
(``reports/flat.tile_inputs.rpt``), +52.5 ps or more on every input but
``scan_in`` (+18.5 ps) in run ``signoff-2``.

The critical paths are the cosh table into the multiply and the nine
matrix reads into the triple and quad adders. Both are pipelined in the RTL
until placed timing at SS is within 5% of the period.

Crosstalk bound
---------------

Sign-off times every wire with its coupling capacitance to ground at its
extracted value, as if no neighbour ever switched. The crosstalk bound
takes sign-off's own extraction of the final layout (one SPEF at every
corner) and scales its coupling entries in two copies: times 0 for early
arrivals and times 2 for late ones, with each net's total changed to
match. The timer reads the first copy for the min side and the second for
the max side, so that in a setup check the data path and the launch clock
take the late copy and the capture clock the early one, and in a hold check
the other way round. This is the worst case: every neighbour switches
against the victim within the same transition, or with it. A timing-window
analysis would give less, and no tool on hand does one.

The bound is timed at SS, TT and FF, in both modes, on each level alone and
flat, with ``scripts/crosstalk.py`` (``make crosstalk``, part of
``make signoff``). A level alone runs in OpenSTA, which gives sign-off's
nominal figures exactly on the same files. Flat timing reads the top's
copies and each tile's copies into its instances, and runs in the router's
timer, because OpenSTA keeps one parasitics file a side and drops the top's
wires when it reads a tile's into an instance. Hold on the bound must be at
least 0 everywhere, and the target fails otherwise. Setup on the bound is
reported.

The bound leaves out three things:

* the coupling between the top's wires and the tiles' own wires, which
  neither extraction sees, because each level's extraction treats the
  other as an obstruction;
* glitch noise on quiet nets, which can flip a register or a clock gate
  without any path being slow;
* the common-path credit on the clock tree, which the timer still gives,
  since the shared part of a launch and a capture clock cannot be early and
  late at once.

Ports keep their sign-off budgets. A port's delay is given against a
register whose clock arrival is nearest the mean, so on the bound the
reference takes the same copy as a launch clock: the late copy for setup,
the early one for hold. This is the pessimistic reading. The block's own
tree is slowed at capture and sped up at the reference, although the
integrator's launch does not move with this block's coupling. Flat timing
judges paths that start at registers. Its mean clock arrival for the top's
ports would be taken over the tiles' registers too, and the top's own
timing, which sets those ports' reference the way sign-off does, judges
them.

The flow cures hold on the bound at its cause. Every clock net carries the
double-spacing rule. The routed repair (``9_eco``) extracts the routed
database in OpenROAD as sign-off does, with the kit's rules and via
resistances, rather than with the router's own extraction, which sees
about half of sign-off's coupling (7.8 against 13.9 pF in the tile of
release 1.1). It reads the two copies, repairs setup with a 10 ps margin
and hold with a 5 ps margin at SS and FF, reroutes the changed nets, and
does it again on the rerouted database, since each reroute moves the
coupling. The top's repair times each tile by views written on the tile's
own bound (``topo_tile_bound_*.lib``), so that a path into a tile sees the
tile's clock slowed and its data sped up. Sign-off still reads the nominal
views. The top's round frees the port buffers, which the tree stage keeps
under dont_touch, so that hold repair can pad the paths behind the ports,
and its setup repair removes no buffers. The kit's delay cells are free for
hold repair alone, because setup repair otherwise takes them as buffers on
long wires.

A reroute loads the standing wires and moves them to make way for the new
ones, and in release 1.5 it moved 133 to 771 untouched nets a round, which
took setup on the bound from the repair's +2 ps to −79 ps in one round.
From release 1.6 the top's rounds run the repair in one incremental session
of the global router, and route first the clock nets and the nets of every
path within 30 ps of setup or 10 ps of hold, which then give way last. The
top's rounds go on until one finds setup met and hold over its 5 ps margin
on the bound, at most twelve, and that round changes nothing, so no reroute
follows the last repair. The hold repair aims 5 ps past the margin, since a
reroute moves a repaired end by a few ps. Release 1.6's top needed three
rounds, the third of them clean.

The router's timer picks the ports' reference register over both corners at
once, and sign-off at each corner alone, and on the bound the two picks
differ. In release 1.6's trial build sign-off's pick at FF arrived 10.8 ps
earlier on the early copy, so the object inputs missed hold on the bound by
3.7 ps although the rounds saw them met. The top's rounds therefore pad the
functional inputs against a minimum input delay 15 ps under the budget's
(``ECO_INPUT_HOLD_MARGIN``), in the flow alone. The outputs need no such
allowance, because the router's timer takes their reference late, which is
the stricter reading.

Hold on the bound is met everywhere, and at FF the top keeps +5.1 ps.
Setup on the bound is met in the tile (+5.1 ps), in the top (+11.8 ps at
SS) and flat (+4.8 ps). The paths nearest to it are ``obj_valid`` into the input unit's
clock gate and the trigger counts inside the result unit. The broadcast
wires from the west registers to the groups' copy registers run up to
250 µm beside each other, and two thirds of their capacitance is coupling,
so the bound adds about 100 ps to such a path at SS. Release 1.2 to 1.5
missed setup on the bound in the top by 3 to 37 ps, on the object inputs,
whose hold cells made the data path long at SS. Release 1.6's object inputs
carry half as many.

The top's routed repair also repairs slew and load after hold, since hold
cells can leave a long net behind a small driver (two pins 3 ps over the
320 ps slew limit in the first sign-off of release 1.2). A round's timer
sees the nets that its own repair makes without wires, so the top runs
four rounds from release 1.4: with two, a hold cell at a tile pin drove
112 µm at 357 ps of slew, and with three, the last reroute left a broadcast
path at −51.6 ps on the bound (``runs/signoff-5.rst``). The tile keeps two.

RTL freeze
----------

The RTL is frozen at commit d672826, the last commit that changed a file
under ``rtl/``. Both levels were laid out and signed off from it. From
then on a change of the RTL needs a reason from a sign-off report, a review
or a failing test, recorded in ``runs/`` with the change.

For release 1.5 the top's freeze moved for one change alone, the counter
clear with its revision field and sequence bit, because the interface
specification changed and the count of ``runs/eco-2.rst`` showed that the
reserve could not carry it. The top's RTL is frozen at commit 20f94c7. The
tile's RTL is unchanged and stays frozen at d672826.
