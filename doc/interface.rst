Interface specification
=======================

Photinia-TOPO is the multi-object topological correlator of the global trigger
processor. ``topo_top`` receives one event at a time from the deserializers,
broadcasts it to ``NUM_TILES`` copies of ``topo_tile`` (12 to 16, 16 as built),
and drives a 16-bit decision and a 512-bit readout record. Each tile is one
algorithm slot: it forms every pair, triple and quad mass of the event and
compares them with eight configurable windows. This document gives what is
seen at the ports and registers of both levels, fully enough to verify from.
The reference model in ``model/`` implements it bit for bit.

Clocks, cycles and latency
--------------------------

``clk`` runs at 1.0625 GHz (941 ps) and ``ring_clk`` at 100 MHz. The two are
asynchronous. Every port is synchronous to one of them, as the port tables
give.

Cycles are numbered by rising clock edge. An input is in cycle *c* when it is
sampled at edge *c*. An output is in cycle *c* when it is driven by a register
loaded at edge *c*, so it is stable from edge *c* to edge *c* + 1. A testbench
that drives inputs away from the rising edge and samples outputs just before
edge *c* + 1 sees an output of cycle *c* there.

The latency of an event is the cycle of its result minus the cycle of its
``obj_valid``. It is fixed and the same for every event, whatever the
configuration, the data or a pending commit:

=========== ========= ====================================
Level       Latency   Limit in the specification
=========== ========= ====================================
topo_tile   56        64, register to register
topo_top    64        80, pin to pin
=========== ========= ====================================

Events
------

An event is six objects in two collections of three, and the missing
transverse energy (MET). Collection A is objects 0 to 2, collection B is
objects 3 to 5.

============ ======= ========== ========================================
Field        Bits    Offset     Encoding
============ ======= ========== ========================================
ET           12      0          unsigned, 0.25 GeV per step
η            9       12         two's complement, 0.025 per step
φ            8       21         unsigned, 2π/256 per step
quality      2       29         unsigned
============ ======= ========== ========================================

Object *k* occupies ``obj_data[31k+30:31k]`` of the tile bus. MET occupies
``obj_data[205:186]``: its ET in bits 197 to 186 and its φ in bits 205 to 198.

An object is present when its ET is not zero and its quality is at least the
configured minimum of its collection (``QUALITY``). MET is present when its
ET is not zero.

The top's bus ``obj_data[391:0]`` holds four collections of three objects and
MET. Object *j* of collection *c* occupies ``obj_data[31(3c+j)+30:31(3c+j)]``
and MET occupies ``obj_data[391:372]`` in the tile's MET layout. The top's
``COLLECTION_SELECT`` register chooses which collection becomes tile
collection A and which becomes B. MET passes unchanged.

Pair slots
----------

A tile forms one pair term in each of 21 slots, in this order:

========= ========================== =================================
Slots     Objects                    Kind
========= ========================== =================================
0 to 8    (A\ *i*, B\ *j*),           cross pair, slot = 3\ *i* + *j*
          objects *i* and 3 + *j*
9, 10, 11 (0,1), (0,2), (1,2)        same-collection pair, A
12, 13,   (3,4), (3,5), (4,5)        same-collection pair, B
14
15 to 20  (object *k*, MET),          object-MET pair, *k* = slot − 15
========= ========================== =================================

For each slot:

* Δη = \|η\ :sub:`1` − η\ :sub:`2`\|, 0 to 511 steps. Object-MET slots use
  Δη = 0.
* d = (φ\ :sub:`1` − φ\ :sub:`2`) mod 256, and Δφ = d when d ≤ 128, else
  256 − d. Δφ runs from 0 to 128 steps.
* ΔR² = Δη² + Δφ², in steps squared, 19 bits unsigned. It is used only for
  the cross slots 0 to 8.
* The mass factor is X = CH[Δη] + CS[Δφ], an unsigned 47-bit integer that
  holds cosh Δη − cos Δφ with 28 fraction bits. The tables are

  * CH[*n*] = ⌊(cosh(0.025 *n*) − 1) · 2\ :sup:`28` + 0.5⌋ for *n* = 0 to 511,
  * CS[*n*] = ⌊(1 − cos(2π *n* / 256)) · 2\ :sup:`28` + 0.5⌋ for *n* = 0 to 128,

  computed in IEEE double precision. ``model/tables.py`` writes them, and the
  generated files are normative.
* X is normalized to a 24-bit mantissa M and a shift S:
  S = max(0, bitlength(X) − 24) and M = ⌊X / 2\ :sup:`S`\ ⌋.
* With E\ :sub:`1` and E\ :sub:`2` the two ETs in steps, the pair term is
  m² = ⌊E\ :sub:`1` E\ :sub:`2` M · 2\ :sup:`S` / 2\ :sup:`31`\ ⌋ GeV²,
  saturated to 2\ :sup:`24` − 1. The 31 is the 28 fraction bits of the factor
  plus the 0.0625 GeV² of one ET step squared, less the factor 2 of the mass
  formula.

For object-MET slots the term is the transverse mass squared,
2 E\ :sub:`T1` E\ :sub:`T2` (1 − cos Δφ).

Two 500 GeV objects (ET 2000) at Δη = 0 and Δφ = 5 give m² = 3,760 GeV².
Two 1023.75 GeV objects back to back in φ give 4,192,256 GeV².

Overlap removal
---------------

A cross pair (A\ *i*, B\ *j*) whose two objects are both present and whose
ΔR² is strictly below ``OVERLAP.threshold`` vetoes object B\ *j*. A threshold
of zero vetoes nothing. Collection A is never vetoed. An object is live when
it is present and not vetoed.

Candidates
----------

Every value below is a candidate when all the objects that it is formed from
are live, and for object-MET pairs when MET is present too:

================== =================================================== ==========
Source             Values                                              Code
================== =================================================== ==========
pair mass          m² of slots 0 to 14                                 0
transverse mass    m² of slots 15 to 20                                1
cross-pair ΔR²     ΔR² of slots 0 to 8, zero-extended to 24 bits       2
triple mass        sum of the three pair terms of a triple              3
quad mass          sum of the six pair terms of a quad                  4
================== =================================================== ==========

Codes 5 to 7 have no candidates.

The triples are the 20 sets of three objects among objects 0 to 5 and the
quads the 15 sets of four, both in lexicographic order of their object
indices (triple 0 is (0,1,2), triple 1 is (0,1,3), quad 14 is (2,3,4,5)).
Objects are taken as massless, so a triple's or quad's mass squared is the
sum of the pair terms m² of its object pairs, each already saturated. The sum
is formed at full width and then saturated to 2\ :sup:`24` − 1, so that a
window's upper bound of 0xFFFFFF means no upper limit. MET takes no part in
triples and quads.

Window compares
---------------

Window *k* (0 to 7) has an enable, a source code and the bounds low and high,
24 bits each. Condition bit *k* is set when the window is enabled and at least
one candidate of its source lies in [low, high], both bounds included.

The best pair mass is the pair-mass candidate (slots 0 to 14) nearest to
``TARGET``, measured as \|m² − target\|. A tie goes to the lower slot. With
no pair-mass candidate it is zero.

Tile ports
----------

Every input is registered at the west edge and every output comes from a
register at the east edge.

=================== ===== ========== ===================================================
Port                Dir   Clock      Description
=================== ===== ========== ===================================================
clk                 in               main clock
rst_n               in    clk        synchronous reset, active low
ring_clk            in               ring clock
ring_rst_n          in    ring_clk   synchronous reset, active low
obj_valid           in    clk        an event is on ``obj_data`` in this cycle
obj_data[205:0]     in    clk        six objects and MET
cfg_apply           in    clk        with ``obj_valid``: copy the shadow configuration
                                     for this event
ring_in_valid       in    ring_clk   a ring byte is on ``ring_in_data``
ring_in_data[7:0]   in    ring_clk   ring byte
scan_en             in               scan enable, 0 in functional mode
scan_in[15:0]       in               scan chain inputs
res_valid           out   clk        one cycle per event, 56 cycles after its ``obj_valid``
res_cond[7:0]       out   clk        condition bits, with ``res_valid``
res_mass[23:0]      out   clk        best pair mass in GeV², with ``res_valid``
ring_out_valid      out   ring_clk   a ring byte is on ``ring_out_data``
ring_out_data[7:0]  out   ring_clk   ring byte, one ``ring_clk`` cycle after it entered
scan_out[15:0]      out              scan chain outputs
=================== ===== ========== ===================================================

``res_cond`` and ``res_mass`` are zero in every cycle in which ``res_valid``
is low.

Events must be at least 24 cycles apart at a tile. The spacing counts from
the last event since the tile's reset ended, so the first event after a
reset may follow an earlier one closely. The tile asserts the spacing in
simulation, and the top never sends closer events. An event's
``cfg_apply`` is ignored unless ``obj_valid`` is high.

Tile registers
--------------

Registers are 32 bits. Bits not listed read as zero and are ignored on a
write. Each has a shadow copy, written and read over the ring, and an active
copy, which the datapath uses.

======== ================= =========================================================
Address  Name              Fields
======== ================= =========================================================
0x00     OVERLAP           [18:0] ΔR² threshold of overlap removal
0x01     QUALITY           [1:0] quality minimum of collection A, [3:2] of B
0x02     TARGET            [23:0] target of the best pair mass, GeV²
0x03     WINDOW_CONTROL    window *k*: [4k+2:4k] source code, [4k+3] enable
0x08+k   WINDOW_LOW_k      [23:0] low bound of window *k*, *k* = 0 to 7
0x10+k   WINDOW_HIGH_k     [23:0] high bound of window *k*
======== ================= =========================================================

A write or read of any other address is refused with the error status, and
a read returns zero data.

Shadow registers are data, and no reset changes them. Their value after
power-up is unknown until written.

When an event arrives with ``cfg_apply`` set, each unit copies its own fields
from the shadow into its active registers as that event reaches it, so that
every event is judged by exactly one configuration. The quality minima are
copied as the event is buffered, the overlap threshold with pair slot 0, and
the windows and target with the event's first candidate. The copy is a
transfer of held data from ``ring_clk`` into ``clk``. The top guarantees
that no shadow changes from the commit's request until the last copy, and a
tile assumes it.

A main reset (``rst_n``) sets every active register to zero, which disables
all windows, sets both quality minima and the overlap threshold to zero, and
the target to zero.

Configuration ring
------------------

The ring is a byte-wide path through the tiles in order: the master in the
top, tile 0, tile 1, up to tile ``NUM_TILES`` − 1, and back to the master. A
node forwards every byte one ``ring_clk`` cycle after it arrives.

A packet is eight bytes on eight consecutive cycles with ``ring_in_valid``
high:

===== ============ ==========================================================
Byte  Name         Meaning
===== ============ ==========================================================
0     hop          0: this node executes; 1 to 254: not yet; 255: executed
1     op           0x01 write, 0x02 read, 0x03 broadcast write
2     address      register address
3-6   data         data[31:24] first, data[7:0] last
7     status       [0] done, [1] error; other bits pass unchanged
===== ============ ==========================================================

A node that receives hop 0 executes the packet and forwards hop 255. It
forwards hop 1 to 254 decremented by one and hop 255 unchanged. Every node
executes a broadcast write and forwards its hop unchanged. The executing node
sets ``done`` in the status byte. A read replaces the data bytes with the
shadow register's value. A write takes effect once the status byte has
arrived. An unknown address or op sets ``error``, writes nothing and returns
zero data for a read.

Packets may follow each other with no idle cycle: the ninth consecutive
valid byte starts a new packet. A packet that is cut short
(``ring_in_valid`` falls before its eighth byte) is forwarded as far as it
came, with its bytes changed as for a full packet, and the node executes
nothing of it. The next valid byte starts a new packet.

A byte is sampled by an input register and leaves from an output register
on the next edge. The hop byte is the one byte whose output depends on
another input cycle: a broadcast keeps its hop, so the op byte, still at the
input when the hop leaves, is compared on the way to the output register.

While ``ring_rst_n`` is low, the node forwards nothing, executes nothing and
drives ``ring_out_valid`` low. A packet that meets a node in reset is lost, and
the master answers it with a time-out.

Top ports
---------

=========================== ===== ========== ========================================================
Port                        Dir   Clock      Description
=========================== ===== ========== ========================================================
clk                         in               main clock
rst_n                       in    async      main reset, active low
obj_valid                   in    clk        an event is on ``obj_data``
obj_data[391:0]             in    clk        four collections of three objects and MET
decision_valid              out   clk        one cycle per accepted event, 64 cycles after it
decision[15:0]              out   clk        bit *k*: tile *k*'s trigger after its prescaler
readout_valid               out   clk        with ``decision_valid``
readout[511:0]              out   clk        record of the event, below
ring_clk                    in               ring clock
ring_rst_n                  in    async      ring reset, active low
ring_cmd_valid              in    ring_clk   a host command byte is on ``ring_cmd_data``
ring_cmd_data[7:0]          in    ring_clk   host command byte
ring_rsp_valid              out   ring_clk   a response byte is on ``ring_rsp_data``
ring_rsp_data[7:0]          out   ring_clk   response byte
scan_en                     in               scan enable
scan_in[15:0]               in               scan chain inputs
scan_out[15:0]              out              scan chain outputs
=========================== ===== ========== ========================================================

``decision``, ``readout`` and ``ring_rsp_data`` are zero in every cycle in
which their valid is low.

The readout record holds, for tile slot *k* = 0 to 15, its condition bits in
``readout[32k+7:32k]`` and its best pair mass in ``readout[32k+31:32k+8]``.
Slots at and above ``NUM_TILES`` are zero, and so are the matching bits of
``decision``.

Event acceptance
----------------

The top accepts an event (``obj_valid`` high) when it comes at least 24
cycles after the last accepted one, or is the first since the main reset
ended. Otherwise it drops the event, which then has no decision, and adds one
to the dropped-event counter. An accepted event carries ``cfg_apply`` to the
tiles when a commit is pending, as below. Acceptance is decided before any
tag is attached, so a dropped event never carries one.

Triggers, prescalers and counters
---------------------------------

For each accepted event and each tile slot *k* below ``NUM_TILES``:

* the trigger bit is the OR of tile *k*'s condition bits ANDed with its
  8-bit mask, ``TRIGGER_MASK``;
* the prescaler of bit *k* has a factor F (24 bits) and a count. When the
  trigger bit is set, the decision bit is set if the count is zero, and the
  count then advances by one, returning to zero when it reaches F. So the
  first trigger of every F passes. F = 1 passes every trigger, and F = 0
  passes none and leaves the count at zero. A main reset and every applied
  commit set every count to zero, the commit with its tagged event, before
  that event's trigger is counted;
* two 32-bit rate counters count the events in which the trigger bit, and
  the decision bit, was set. They wrap at 2\ :sup:`32`. A main reset clears
  them.

A snapshot copies the 32 rate counters and the dropped-event counter into
snapshot registers, which the host reads. The copy is made in the first
``clk`` cycle, from the one that begins at the arrival edge, in which no
counter changes, so it completes whether or not events arrive. That cycle
is the copy cycle.

From release 1.5 (revision 1 in ``TILE_COUNT``), the snapshot also clears
the 33 counters that it copies, in the copy cycle, and toggles the snapshot
sequence bit, ``TILE_COUNT[16]``. The snapshot registers then hold the
counts since the copy before, or since the main reset if there was none,
and no count is lost or counted twice between two copies. Up to release
1.4 (revision 0) the counters run free and a snapshot only copies them;
there is no sequence bit, and ``TILE_COUNT[16]`` reads as zero.

Snapshots of revision 1
-----------------------

These cases give revision 1's snapshot at its limits. The copy cycle is the
cycle in which the copy condition holds (the request has arrived in
``clk``, it was not pending across a main reset, it has not yet been
copied, and no counter changes). At the edge that ends it, the snapshot
registers load the counters, every counter loads zero, the sequence bit
toggles and the done level rises. The done response follows by the rule of
"Commit" for levels that cross back.

* An event counted in the cycle after the copy cycle adds one to the
  cleared counter, so it is in the next snapshot and not in this one. No
  counter changes in the copy cycle itself, so no count falls between the
  two intervals.
* Two snapshots in a row: the second copies the counts since the first
  copy, zero for every counter if no event came between, and toggles the
  sequence bit back.
* A ring reset withdraws a pending snapshot and ends the command without a
  response. If the withdrawal reaches ``clk`` before the copy cycle, nothing
  is copied or cleared and the sequence bit keeps its value. If the copy was
  made first, the counters were copied and cleared and the sequence bit
  toggled, and the snapshot registers hold the interval until the next copy
  or main reset. A copy can come at most three ``clk`` cycles after the
  master drops the request, and the host's first command after a ring reset
  starts at least three ``ring_clk`` cycles later.
* A snapshot times out (error and time-out after 512 ``ring_clk`` cycles)
  only through a main reset while ``clk`` runs. For an ``obj_valid``
  sampled at edge *c*, a drop is loaded into the dropped-event counter at
  edge *c* + 2, and an accepted event's trigger into the rate counters at
  edge *c* + 64, with its decision. Accepted events are at least 24 cycles
  apart, so no input allowed here makes the counters change in more than 48
  cycles in a row. A copy cycle comes within 49 cycles of the request's
  arrival in ``clk`` ("Arrival of a request in ``clk``"), far inside the
  time-out. A main reset that ends after the request has arrived in
  ``clk`` and before the copy cycle marks the pending request as cancelled
  (from release 1.7 stated exactly: the request is high at the edge of the
  reset's cycle 2, as for a commit), so no copy is made for it:
  nothing is cleared beyond what the reset clears, and the master times
  out. A main reset that ends before the request arrives in ``clk`` does
  not touch the snapshot, which copies the counts since the reset and ends
  with done. A main reset after the copy cycle clears the counters,
  the snapshot registers, the sequence bit and the done level; if the done
  level had not yet crossed to ``ring_clk``, the master times out. After
  a time-out's withdrawal no copy can be made, since the request falls
  and the master answers only once the done level is clear and four more
  ``ring_clk`` cycles have passed.
* From the second ``clk`` edge after ``rst_n`` falls no copy is made and
  the done level is clear, so a copy at the first edge after the fall is
  the last one. The reset clears the counters, the snapshot registers and
  the sequence bit at the third edge, so such a copy ends as one after the
  copy cycle, above. After a main reset, the snapshot registers and the
  sequence bit are zero until the next copy.
* The sequence bit is zero after a main reset and keeps its value over a
  ring reset. A host must not count its toggles across a main reset, since
  the reset can set it back to zero after an odd number of copies.
* Recovery: the host reads ``TILE_COUNT`` before it sends a snapshot. When
  the snapshot ends without a done response (a ring reset, or an error and
  time-out), the host reads ``TILE_COUNT`` again. If the sequence bit
  differs from the first read, a copy was made: the host reads the snapshot
  registers and does not send the snapshot again. If it is the same, no copy
  was made, and the host sends the snapshot again. With a main reset in
  between, the two reads may differ with no copy made, or agree after a
  copy; in both cases the counts that the reset cleared are lost and no
  count is read twice, since the reset also clears the snapshot registers.
  Over the recovery, no count is lost or counted twice beyond what a main
  reset itself clears.
* A counter that wraps between two copies gives its count modulo
  2\ :sup:`32`. Dropped events come at most 23 in every 24 cycles, so the
  dropped-event counter cannot wrap in less than 2\ :sup:`32` × 24 / 23
  cycles, 4.22 s at 1.0625 GHz, and a rate counter, at most one count in 24
  cycles, in 97.0 s. The host must take a snapshot at least once every 4.2
  s for every count to be exact.

Top registers
-------------

Host commands addressed to target 0x80 reach these registers. Configuration
registers have a shadow and an active copy like the tiles'; the others are
read-only. Bits not listed read as zero and are ignored on a write.

======== ================= ===== ========================================================
Address  Name              Kind  Fields
======== ================= ===== ========================================================
0x00     COLLECTION_SELECT rw    [1:0] collection that becomes A, [3:2] that becomes B
0x01+r   TRIGGER_MASK_r    rw    mask of tile 4r + q in [8q+7:8q], r = 0 to 3
0x10+k   PRESCALE_k        rw    [23:0] prescale factor F of decision bit k
0x20+k   RATE_BEFORE_k     ro    snapshot of bit k's count before the prescaler
0x30+k   RATE_AFTER_k      ro    snapshot of bit k's count after the prescaler
0x40     DROPPED_EVENTS    ro    snapshot of the dropped-event counter, 32 bits
0x41     TILE_COUNT        ro    [7:0] ``NUM_TILES``, [15:8] revision, [16] snapshot
                                 sequence bit
======== ================= ===== ========================================================

The revision in ``TILE_COUNT[15:8]`` is 0 up to release 1.4 and 1 from
release 1.5. From revision 1 the snapshot registers hold the counts since
the copy before, and ``TILE_COUNT[16]`` is the snapshot sequence bit, which
toggles at every copy; up to revision 0 they hold the free-running counts,
and bit 16 is zero.

With ``NUM_TILES`` below 16, the registers and fields of slots
``NUM_TILES`` to 15 exist but act on nothing: those in ``TRIGGER_MASK_r``
and ``PRESCALE_k`` read back what was written, and ``RATE_BEFORE_k`` and
``RATE_AFTER_k`` read zero.

A main reset sets the active configuration to A = collection 0, B =
collection 1, every mask and every prescale factor to zero, and the
snapshot registers and the snapshot sequence bit to zero. A write to a read-only or unknown address is
refused with the error status.

Host commands
-------------

A host command is eight bytes on eight consecutive ``ring_clk`` cycles with
``ring_cmd_valid`` high. A response has the same layout on ``ring_rsp``.

===== ========== =============================================================
Byte  Name       Meaning
===== ========== =============================================================
0     target     0x00 to 0x0F: a tile; 0x80: the top
1     op         0x01 write, 0x02 read, 0x03 broadcast write to every tile,
                 0x04 commit, 0x05 snapshot
2     address    register address
3-6   data       data[31:24] first
7     status     zero in a command; in a response [0] done, [1] error,
                 [2] busy, [3] time-out
===== ========== =============================================================

The master holds one command at a time and answers every command it
receives with exactly one response, which repeats bytes 0 to 2 of the
command. A read's response carries the register's value when its status is
done, and zero otherwise. A write's response carries the written data,
except a busy one. Busy, commit, snapshot and unknown-op responses carry
zero data.

Edge *R* of a command is the ``ring_clk`` edge that samples its last byte.
A response byte is in the cycle of the edge that drives it, as "Clocks,
cycles and latency" gives. Two responses are always separated by at least
one idle ``ring_clk`` cycle.

The status byte of a response takes these values:

======= ==========================================================
Status  Meaning
======= ==========================================================
0x01    done
0x02    refused by the master: bad target, unknown op, unknown or
        read-only top address
0x03    executed by a tile, which found the address or op unknown
0x04    busy, not executed
0x0A    time-out, with error
======= ==========================================================

A broadcast write, commit or snapshot accepts any valid target byte (a tile
below ``NUM_TILES``, or 0x80). A broadcast goes round the ring with hop 255,
and every tile executes it. A target at or above ``NUM_TILES`` other than
0x80 is refused with 0x02 for every op.

* A write or read to a tile becomes a ring packet with hop = target. The
  response's status is the returned packet's. A packet that has not returned
  64 ``ring_clk`` cycles after its first byte left is answered with error and
  time-out, and a late return is discarded.
* The response to a tile read, tile write or broadcast write has its first
  byte in cycle *R* + 14 + 2 · ``NUM_TILES`` (*R* + 46 with 16 tiles), since
  each tile adds two ``ring_clk`` cycles from its ring input to the next one.
* A target at or above ``NUM_TILES`` (other than 0x80), or an unknown op, is
  answered with status 0x02.
* Reads and writes of the top's registers, and every refusal with 0x02,
  have the response's first byte in cycle *R* + 4.
* A command whose first byte arrives while an earlier command is still
  outstanding (its response not yet begun) is not executed. It is answered
  with the busy status once the earlier response has ended: the busy
  answer's first byte is in cycle *R* + 3 of the busy command or, if that
  response has not ended by then, in the second cycle after its last byte.
  A third command in that time is dropped without a response. The host must
  wait for each response before it sends the next command.
* A command cut short by ``ring_cmd_valid`` falling is discarded without a
  response.

Commit
------

A commit makes a new configuration take effect in every tile and in the top
with one event:

1. The host writes the shadows of the tiles and of the top, waiting for each
   response.
2. The host sends commit (op 0x04). The master raises an apply request, which
   crosses into ``clk``. It stays busy, so every command until the commit's
   response is answered with busy.
3. The top's input stage tags the next accepted event with ``cfg_apply``. The
   collection select is copied at the selection stage with that event. The
   masks and prescale factors are copied, and the prescaler counts cleared,
   when its results reach them. The tiles copy as above.
4. When the tagged event's decision leaves the top at ``clk`` edge *D*, the
   edge that loads ``decision_valid`` for it, the applied flag rises at edge
   *D* + 2 and crosses back, and the master answers the commit with done.

Every level that crosses back to ``ring_clk`` (the applied flag, the
``clk`` side's report that it is clear, a snapshot's done level) follows
one rule: a level that the ``clk`` side changes at ``clk`` edge *k* is
sampled by the master at the first ``ring_clk`` edge after *k*, and the
response that it releases has its first byte three ``ring_clk`` edges
later (one edge more in silicon, when the synchronizer's first stage goes
metastable).

If the applied flag has not returned 512 ``ring_clk`` cycles after the
request, the master withdraws the request. The ``clk`` side then drops the
request if no event carries it yet. The master stays busy until the ``clk``
side reports that no request and no tagged event remains, and then answers
with error and time-out. The new configuration may or may not have taken
effect, and the host must commit again.

From release 1.7 the time-out's timing is stated. Counting ``ring_clk``
edges from edge *R*, the edge that samples the command's last byte, the
master withdraws the request at edge *R* + 516, 512 cycles after it raised
it. When the ``clk`` side is clear by then, which it is unless a tagged
event is still in flight, the time-out response's first byte is in
``ring_clk`` cycle *R* + 522. The withdrawal reaches ``clk`` as a request
does: an event sampled one or more ``clk`` edges after the second ``clk``
edge after *R* + 516 (the third in silicon) is never tagged. When a tagged
event is still in flight at the withdrawal, the ``clk`` side reports that
it is clear at edge *D* + 3, and the time-out response follows by the rule
above, never before cycle *R* + 522.

A snapshot (op 0x05) works the same way with its own request and
acknowledge: the master answers done once the snapshot has been taken, or
error and time-out after 512 ``ring_clk`` cycles. From release 1.5 a
snapshot also clears the counters and toggles the sequence bit, and the
cases of "Snapshots of revision 1" give the host's recovery from a snapshot
that ends without a done response.

Arrival of a request in ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section is stated from release 1.7, and holds for the RTL of every
release. Edge *R* is the ``ring_clk`` edge that samples the command's last
byte. The master takes a commit or snapshot at once when the response of
the command before it has ended, and raises the request at edge *R* + 4,
40 ns after *R*. The request's two-stage synchronizer samples it at the
first ``clk`` edge after that, or, in silicon, at the second when its first
stage goes metastable. The request arrives in ``clk`` one edge later, when
the second stage holds it.

* A commit tags the first event accepted after the arrival, that is, an
  event whose ``obj_valid`` is sampled one or more ``clk`` edges after the
  arrival edge.
* A snapshot's copy cycle is the cycle that begins at the arrival edge or
  one of the 48 cycles after it, the first in which no counter changes.

At the nominal frequencies (10.625 ``clk`` cycles in a ``ring_clk`` cycle)
this gives the following bounds, counted in ``clk`` cycles from *R*:

======================================== ================= =================
Bound                                    Simulation        Silicon
======================================== ================= =================
arrival of the request in ``clk``        43.5 to 44.5      43.5 to 45.5
latest ``obj_valid`` that is never       44.5              44.5
tagged
earliest ``obj_valid`` that is tagged    45.5              46.5
when no earlier event was
latest end of a snapshot's copy cycle    93.5              94.5
======================================== ================= =================

An event sampled between the last two bounds of the commit may or may not
carry the tag. A snapshot's registers hold the counters as they stood at
the start of its copy cycle.

A main reset during a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section is stated from release 1.7 and corrects the specification of
releases 1.0 to 1.6, which said that a commit in progress at a main reset
always ends with error and time-out. The RTL of every release behaves as
below. Cycles are counted from the main reset's cycle 0, the first ``clk``
edge that samples ``rst_n`` high (as "Resets" gives). The request's
synchronizer leaves reset with the reset synchronizer, two cycles ahead of
the other units, and samples the request again from cycle 2. A request
that is high at the edge of cycle 2 is taken as pending across the reset
and is ignored until it falls.

=============================================== =========================================================
Main reset                                      Outcome
=============================================== =========================================================
ends before the request arrives: the request    the commit goes on as without the reset; it tags the
rises after the edge of cycle 2                 first event accepted after its arrival and ends with
                                                done, and that event takes the new configuration
comes while the request is in ``clk``, before   no event is tagged after the reset, and a tagged event
the tagged event's decision leaves, or ends     is flushed unless its decision is due at the first or
after the request rose but before the edge of   second edge after the fall, when it appears in the new
cycle 2                                         configuration; the commit ends with error and time-out
                                                in ``ring_clk`` cycle *R* + 522
comes after the tagged event's decision, while  the flag is cleared at the third ``clk`` edge after
the applied flag crosses back                   ``rst_n`` falls; the commit ends with done if a
                                                ``ring_clk`` edge sampled the flag before that, and with
                                                error and time-out in cycle *R* + 522 otherwise
=============================================== =========================================================

In every case the reset sets the active configurations of the top and of
the tiles to their reset values, so the events after it take the reset
configuration until a commit whose request arrived after the reset tags
one. A done response for a commit whose tagged event came before the
reset does not leave the new configuration in place. A request that rises
within a setup time of the edge of cycle 2 may give either of the first
two outcomes in silicon. A snapshot's request is decided by the same
cycle, as "Snapshots of revision 1" gives.

Resets
------

===================== =========== ======================================== ================
Reset                 Level       Clears                                   Minimum length
===================== =========== ======================================== ================
tile ``rst_n``        topo_tile   every ``clk`` register: events in        2 ``clk`` cycles
                                  flight, results, active configuration
tile ``ring_rst_n``   topo_tile   the ring node's byte count and output    2 ``ring_clk``
                                                                           cycles
top ``rst_n``         topo_top    every ``clk`` register of the top and    2 ``clk`` cycles
                                  the tiles, through the reset tree; the
                                  counters, snapshot registers and
                                  sequence bit to zero
top ``ring_rst_n``    topo_top    the master, through the synchronizer,    2 ``ring_clk``
                                  and every ring node, through the reset   cycles
                                  tree
===================== =========== ======================================== ================

A reset of one clock domain alone leaves the other domain running.

Every control output of a tile (``res_valid``, ``ring_out_valid``) is
defined, and low, from the last cycle of its reset. Every control output of
the top (``decision_valid``, ``readout_valid``, ``ring_rsp_valid``) is
defined, and low, from cycle 0, the first edge that samples its reset high,
because the reset passes a synchronizer and a two-stage tree first. No
shadow register is reset by either.

At the top, each reset is asserted asynchronously into a two-stage
synchronizer and released through it, then passes a registered reset tree
of two stages to the tiles and to the top's own units. The main reset's
units and tiles all leave reset on the same edge. The ring master takes the
ring reset from the synchronizer's output, two ``ring_clk`` edges ahead of
the ring nodes, which take the tree. Counting the first edge that samples ``rst_n`` high
as cycle 0, events in cycles 0 to 3 are ignored without being counted as
dropped, and the first event that can be accepted is in cycle 4. An event accepted then reaches tiles that are
out of reset. Counting the first ``ring_clk`` edge that samples
``ring_rst_n`` high as cycle 0, a command whose first byte is in cycle 0 is
taken as cut short and gets no response, and the first command may start
in cycle 1.

A main reset alone:

* reaches the top's units and the tiles at the third ``clk`` edge after
  ``rst_n`` falls, through the synchronizer and the tree. Counting the
  first edge after the fall as edge 1, the decisions of cycles 1 and 2
  still appear, each 64 cycles after its event and correct, and no decision
  appears from cycle 3 on (stated exactly from release 1.7, and true of
  every release). A fall within a setup time of an edge may count from the
  next edge in silicon;
* leaves no decision and no count for the events from the fall of
  ``rst_n`` to cycle 3 after it ends. Those of the first two edges after
  the fall enter the input stage and are flushed, and any drop that they
  count is cleared, and those of cycles 0 to 3 are ignored (stated from
  release 1.7);
* drops every event in flight. No decision appears for them, and
  ``decision_valid`` stays low until the first event accepted after the
  reset completes its 64 cycles;
* clears the active configurations of the top and of every tile, the
  prescaler counts, the rate and dropped-event counters, the snapshot
  registers and the snapshot sequence bit;
* flushes a tagged event and cancels an apply or snapshot request that is
  pending across it. A commit in progress ends with done or with error and
  time-out as "A main reset during a commit" gives, and a snapshot as
  "Snapshots of revision 1" gives.

A ring reset alone:

* ends the command in progress without a response, and clears every ring
  node, losing the packets on the ring. ``ring_rsp_valid`` falls at the
  first ``ring_clk`` edge after ``ring_rst_n`` falls, so the host can see a
  response shorter than eight bytes;
* withdraws a pending apply request: the master drops the request at the
  first ``ring_clk`` edge after ``ring_rst_n`` falls, and an event sampled
  at or after the third ``clk`` edge after that ``ring_clk`` edge (the
  fourth in silicon) is never tagged. A tagged event's copies therefore end
  within 67 ``clk`` cycles (63 ns) of that edge, before the first command
  after the release can write a shadow, at least 13 ``ring_clk`` cycles
  after it. An event already tagged completes its copies, in the tiles and
  in the top, since no shadow is reset. No applied flag is reported for it;
* withdraws a pending snapshot request. From release 1.5 a copy made before
  the withdrawal reaches ``clk`` has cleared the counters and toggled the
  sequence bit, which the ring reset leaves as they are;
* leaves events, decisions and active configurations unchanged.

Requests that meet
------------------

=============================================== ===========================================================
Case                                            Outcome
=============================================== ===========================================================
an event and an apply request in one cycle      the event is tagged if the request has arrived in ``clk``
                                                by the cycle of its acceptance; otherwise the next one is
two events closer than 24 cycles                the later is dropped and counted, and carries no tag
a write during a commit                         answered with busy, not executed
a command during any outstanding command        answered with busy after the outstanding response
a packet into a ring node in reset              lost; the master answers with error and time-out
a main reset ending before a commit's request   the commit tags the first event accepted after the
arrives (from release 1.7)                      arrival and ends with done
a main reset while a commit's request is in     no tag, the tagged event flushed; error and time-out,
``clk``, before its decision (from release 1.7) the reset configuration
a main reset while a commit's applied flag      done or error and time-out; the reset configuration in
crosses back (from release 1.7)                 both cases
a ring reset during a commit                    no response; a tagged event completes its copies
a snapshot while events arrive                  the counters are copied in a cycle between their updates
a snapshot while events have stopped            the counters are copied at once
a snapshot (from release 1.5)                   the counters are copied and cleared in the copy cycle,
                                                and the sequence bit toggles
an event counted in the cycle after the copy    counted from zero, in the next snapshot
two snapshots in a row                          the second gives the counts since the first copy
a ring reset before the copy                    no response; nothing copied or cleared, the sequence bit
                                                unchanged
a ring reset after the copy                     no response; the copy made, the counters cleared, the
                                                sequence bit toggled
a main reset ending before the request arrives  the copy of the counts since the reset, done
a main reset after the request, with no copy by no copy; the snapshot ends with error and time-out
the first ``clk`` edge after the fall
a main reset after the copy, or with the copy   counters, snapshot registers and sequence bit zero; done
at the first ``clk`` edge after the fall        or error and time-out
=============================================== ===========================================================
