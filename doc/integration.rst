Integration guide
=================

``topo_top`` is the multi-object topological correlator of the global
trigger processor, delivered as one hardened ASAP7 block with its 16 tiles
(``topo_tile``) placed inside. It takes one event of six objects and MET
from the deserializers on its west edge and drives a 16-bit decision and a
512-bit readout record from its east edge, 64 ``clk`` cycles after the
event. A host configures it over a byte-wide ring, whose ports are on the
north edge with the ring clock and reset and the scan ports. The interface
specification
(``doc/interface.rst``) is normative for ports, formats, registers and
behaviour, and this guide gives what you need to place, power, clock and
test the block.

Layout figures come from ``signoff-7``, the run from a clean checkout that
rebuilt and checked both levels for release 1.6 (``runs/signoff-7.rst``).
Release 1.6 keeps the function, outlines, pins, port budgets and view names
of release 1.5 and the tile as 1.4 made it. It lays out the top again with
fewer hold cells, which moves the mean clock arrival that the port budgets
count from ("Interface change in release 1.6" below). Release 1.5 changed
the top's snapshot, so that a snapshot clears the counters it copies
("Reading rates" below), and the top's netlist, parasitics, clock tree and
GDS with it. Release 1.4
added spare cells to both levels for metal-only ECOs ("Metal-only ECO"
below).

Outline and orientation
-----------------------

Both levels are rectangular blocks with their origin at the lower left
corner, built and signed off in R0. The edges below refer to R0.

============ ===================== ============ ==================================
Block        Outline               Core margin  Notes
============ ===================== ============ ==================================
topo_top     258.228 × 500.580 µm  2.16 µm      129,264 µm², 16 tiles inside
topo_tile    102.06 × 51.03 µm     1.08 µm      2:1 aspect, 58.1% sized
                                                utilization
============ ===================== ============ ==================================

============ ======================================= =============================================
Top edge     Faces                                   Ports
============ ======================================= =============================================
west         the deserializers                       ``clk``, ``rst_n``, ``obj_valid``,
                                                     ``obj_data[391:0]``
east         the logic that takes the decision and   ``decision_valid``, ``decision[15:0]``,
             the readout record                      ``readout_valid``, ``readout[511:0]``
north        the host ring, the reset and clock      ``ring_clk``, ``ring_rst_n``, ``ring_cmd_*``,
             sources of the ring, and test           ``ring_rsp_*``, ``scan_en``, ``scan_in[15:0]``,
                                                     ``scan_out[15:0]``
south        no signal pins                          none
============ ======================================= =============================================

Inside the top the tiles stand in two columns of eight, all in R0, in ring
order. Tiles 0 to 7 run down column 0 and tiles 8 to 15 up column 1, so
tile 0 is at the north-west corner of the array and tile 15 at the
north-east corner. The strips around the array hold the logic of the top
(west 20.034 µm, east 20.034 µm, north 20.25 µm).

================ ============== ==========================================
Tile placement   Value          Notes
================ ============== ==========================================
column 0 x       22.194 µm      tiles 0 to 7, tile 0 at the top
column 1 x       133.974 µm     tiles 8 to 15, tile 8 at the bottom
lowest row y     2.304 µm       on the 0.192 µm grid of the M4 and M6 tracks
row pitch        60.672 µm      9.642 µm channels between tile rows
column channel   9.72 µm        between the two columns
================ ============== ==========================================

Pins
----

The signal pins of the top sit on the die edge named above, on the
routing tracks of their layers. The west and east pins use the horizontal
layers M4 and M6 and the north pins the vertical layers M5 and M7. Pins on
one layer are at least 0.144 µm apart, which is three tracks on M4 and M5.
On M6 and M7 the closest pins are 0.192 µm apart, also three tracks. No pin
lies within 2 µm of a corner.

===== ====== ====================== ========================= ==================================
Edge  Pins   Layers                 Span along the edge       Pin shape (µm)
===== ====== ====================== ========================= ==================================
west  395    M4 228, M6 167         y = 203.196 to 364.560    M4 0.084 × 0.024, M6 0.069 × 0.032
east  530    M4 314, M6 216         y = 31.824 to 472.080     as on the west edge
north 53     M5 32, M7 21           x = 21.612 to 241.212     M5 0.024 × 0.084, M7 0.032 × 0.069
===== ====== ====================== ========================= ==================================

The pins are not in bit order. The pin placer ordered them along each edge
to shorten the wires to the registers inside, so ``obj_data`` and
``readout`` bits are interleaved. Take the positions from the block's
LEF, and let your router or pin assignment follow it rather than a bus
order. For example, ``clk`` is on M4 at y = 319.836 µm on the west edge,
and ``ring_clk`` on M5 at x = 229.548 µm on the north edge. The pins of
releases 1.2 to 1.5 are the same, and release 1.1's stood elsewhere along
the same edges. From release 1.5 the top's flow places them from a file
written from release 1.4's layout, so they stay where they are when the
logic behind them changes.

The tile has its inputs, clocks, resets and scan inputs on the west edge
(238 pins, M4 138 and M6 100, y = 2.028 to 48.972 µm) and its results, ring
output and scan outputs on the east edge (58 pins, M4 31 and M6 27,
y = 4.368 to 45.372 µm). Its pins are not in bit order either.

Keep-outs and routing layers
----------------------------

The top's LEF obstructs M1 to M9 over the whole outline. You must not
route over the block on any of these layers, and you connect to it only at
its signal pins and at its M9 supply straps. The LEF leaves the layers
above M9 free for your bump connection.

Inside the block these keep-outs apply, which matter if you rebuild the
top:

=================================== =========================================================
Keep-out                            Rule
=================================== =========================================================
placement halo around each tile     0.594 µm (11 sites), no standard cell
grid halo around each tile          0.5 µm, for the M7 straps over the tile
row channels and column channel     soft placement blockage only, so cells of the top may
                                    stand there
tile routing                        the tile blocks M1 to M6, so the top crosses a tile on
                                    M7 (signals and clock trunks) and on its M8 and M9 grid
top signal routing                  M2 to M7, clock nets on M4 to M7
=================================== =========================================================

The halo is 11 sites rather than 10 because at 0.54 µm the end caps of the
column channel rows sit exactly on the keep-out edge, which the floorplan
check reads as inside.

The channels are not free of logic. The 412 copy registers of broadcast
groups 2 and 3 are fixed in the column channel, in a block 8 µm wide
beside the column-1 tiles that they feed, and those of groups 0 and 1
stand in the west strip beside column 0. Placement and repair put about
3,300 more cells in the channels. Most are inverters and buffers, but 81
are registers and 5 are clock gates.

Power
-----

Neither level has power switches. VDD and VSS reach the top as M9 straps,
which are its supply pins, and the tiles as their M6 straps.

======= ========= ============== ============== ============== =======================================
Level   Layer     Width (µm)     Spacing (µm)   Pitch (µm)     Use
======= ========= ============== ============== ============== =======================================
tile    M1, M2    0.018                         0.54           rails on the cell rows
tile    M5        0.12           0.072          5.4            vertical straps
tile    M6        0.288          0.096          5.4            horizontal straps, 9 pins per rail
top     M1, M2    0.018                         0.54           rails in the strips and channels
top     M5        0.12           0.072          10.8           straps in the strips and channels
top     M7        0.544          0.2            5.4            over each tile, joining its M6 to M8
top     M8        1.6            1.0            12.5           over the whole die
top     M9        1.6            1.0            12.5           over the whole die, the supply pins
======= ========= ============== ============== ============== =======================================

The M9 supply pins are vertical straps running from y = 2.151 µm to
498.429 µm, 20 for VDD and 21 for VSS. The VDD straps are centred at
x = 6.76 + 12.5 k µm for k = 0 to 19, and the VSS straps at
x = 4.16 + 12.5 k µm for k = 0 to 20.

The static IR-drop analysis took its supply at the bump pattern below.
Place your bumps on this pattern, or rerun the analysis with yours. Each
rail has 16 µm square pads on a 50 µm pitch, and the VSS pads are
staggered against the VDD pads. A pad lies over two M9 straps of its rail
and feeds each of them at three points 6 µm apart. ``scripts/top_bumps.py``
derives the points from the floorplan and holds ``power.sources`` in
``signoff/topo_top.toml`` to them.

====== =============== ======================= ======================== =============
Rail   Pads            Pad centre x (µm)       Pad centre y (µm)        Feed points
====== =============== ======================= ======================== =============
VDD    50 (5 × 10)     13.01 + 50 i            10.151 + 50 j            300
VSS    50 (5 × 10)     35.41 + 50 i            35.151 + 50 j            300
====== =============== ======================= ======================== =============

Here i runs from 0 to 4 and j from 0 to 9. The VSS pads sit 22.4 µm east
and 25 µm north of the VDD pads, half the pitch in y and moved onto the VSS
straps in x.

The static IR-drop limit of 3% per rail is shared as 2% in the top and 1%
in the tiles, because the drops of the two levels add. The drop of the
chip up to the bumps is outside this budget.

====== ============================== =============================== ======================
Rail   Top (``signoff-7``, limit 2%)  Tile (``signoff-7``, limit 1%)  Sum (limit 3%)
====== ============================== =============================== ======================
VDD    0.83% (5.82 mV)                0.40% (2.77 mV)                 1.23%
VSS    0.67% (4.67 mV)                0.33% (2.33 mV)                 1.00%
====== ============================== =============================== ======================

Clocks
------

The block has two clocks, and each port is synchronous to one of them as
the interface specification gives. ``clk`` and ``ring_clk`` are
asynchronous to each other, and you need no phase relation between them.
Each crossing inside passes a synchronizer or carries data held still by a
synchronized handshake, and the constraints bound the crossing paths to one
``clk`` period. The testbench verified the handshakes with the periods of
the table below only. After a ring reset, the interface specification has
a tagged event's copies end within 67 ``clk`` cycles of the reset's first
``ring_clk`` edge, before the first command can write a shadow 13
``ring_clk`` cycles after it, which counts on ``clk`` being more than 5.2
times as fast as ``ring_clk``. Do not run ``ring_clk`` faster than 100 MHz.

========== ========================== ================ ================
Clock      Variable                   func (ps)        shift (ps)
========== ========================== ================ ================
clk        ``clk_period``             941              10,000
ring_clk   ``ring_clk_period``        10,000           10,000
========== ========================== ================ ================

Both modes carry 28 ps of setup and 8 ps of hold uncertainty and 5%
early and late derates on cells and nets.

The clock trees of the top are built from its ``clk`` and ``ring_clk``
pins by the tree builder, with a skew limit of 12 ps, balanced against the
tiles' insertion delay from their timing views, and evened out again on the
first global routes. The table gives the insertion delay from each clock
pin on the released layouts (run ``signoff-7``, release 1.6), as
``make clock-report`` measures it on sign-off's extraction: the late
arrival of the rising edge at the top's own registers and at the tile clock
pins, without the derates. The tile pins add the tile's own insertion (136
to 158 ps at SS, 82 to 96 ps at FF for ``clk``), so the tiles' registers
arrive with the top's.

========== ======= ============= ==================== ======= =====================
Clock      Corner  Mean (ps)     Earliest to latest   Skew    Tile pins, earliest
                                 register (ps)        (ps)    to latest (ps)
========== ======= ============= ==================== ======= =====================
clk        SS      432.1         415.0 to 447.2       32.2    268.8 to 285.4
clk        TT      321.9         307.7 to 333.1       25.4    201.9 to 217.4
clk        FF      259.7         246.2 to 269.0       22.8    162.2 to 178.6
ring_clk   SS      492.1         485.0 to 508.7       23.7    357.8 to 376.5
ring_clk   TT      370.5         362.6 to 380.4       17.8    270.2 to 282.9
ring_clk   FF      301.4         292.3 to 306.7       14.4    220.5 to 229.5
========== ======= ============= ==================== ======= =====================

Sign-off's own mean arrival, which the port budgets count from, is taken
midway between the early and late arrivals with the derates, on the same
layout. Inside the tile the mean arrival of ``clk`` is 160.4 ps at SS,
118.7 ps at TT and 95.8 ps at FF, and its skew 12.0 ps at SS.

Interface change in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 rebuilt the top's clock trees, so the mean arrival that every
port budget counts from has moved. A chip whose deserializers, far
neighbours and host ring were balanced to release 1.5 must move their
clocks by the same amount to keep the budgets of the table below:

========== ======= ================ ================ ===========
Clock      Corner  Release 1.5 (ps) Release 1.6 (ps) Move (ps)
========== ======= ================ ================ ===========
clk        SS      424.6            432.1            +7.5
clk        TT      318.6            321.9            +3.3
clk        FF      258.5            259.7            +1.2
ring_clk   SS      494.8            492.1            −2.7
ring_clk   TT      374.0            370.5            −3.5
ring_clk   FF      305.3            301.4            −3.9
========== ======= ================ ================ ===========

The table gives the late arrival without the derates, the measure of the
table above. Sign-off's own mean, midway between the early and late
arrivals with the derates, moved alike: for ``clk`` from 415.7, 312.4 and
254.0 ps to 422.9, 315.7 and 255.2 ps at SS, TT and FF (+7.2, +3.3 and
+1.2 ps), and for ``ring_clk`` from 485.4, 367.4 and 300.3 ps to 482.8,
364.0 and 296.6 ps (−2.6, −3.4 and −3.7 ps), as the hand-off constraints'
writer reports them (``doc/handoff.rst``).

With a tree still balanced to release 1.5, ``clk`` reaches the top's
registers 7.5 ps later at SS than your registers that talk to it. The
object inputs then gain 7.5 ps of setup and lose 1.2 ps of hold at FF, and
the decision and readout outputs change 1.2 ps later at FF and leave your
capture registers 7.5 ps less at SS. ``ring_clk`` moves the other way by 3
to 4 ps, which its 5 ns budgets absorb. Delay your ``clk`` branch to the
deserializers and far neighbours by the move at your corner, or check the
budgets with the release 1.6 constraints and views.

Port budgets
~~~~~~~~~~~~

A port budget is an input or output delay against the mean arrival of
its clock at the block's registers (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, which the constraints source), not against the
edge at the clock pin. You must therefore clock the registers that talk to
the block so that their edge arrives with the block's mean arrival, which
means balancing your tree against the insertion delay above. An input delay
is the part of the period that your side spends before the pin, and an
output delay the part it needs after the pin. The minimum delays are 0, so
your side must give hold at zero external delay.

=================== ================================ ========== =========================== =========== ===========
Interface           Ports                            Clock      Variable                    func (ps)   shift (ps)
=================== ================================ ========== =========================== =========== ===========
objects             ``obj_valid``, ``obj_data``      clk        ``object_input_delay``      376         5,000
decision            ``decision_valid``,              clk        ``decision_output_delay``   470         5,000
                    ``decision``
readout             ``readout_valid``, ``readout``   clk        ``readout_output_delay``    424         5,000
host commands       ``ring_cmd_valid``,              ring_clk   fixed in                    5,000       5,000
                    ``ring_cmd_data``                           ``topo_top_ports.sdc``
host responses      ``ring_rsp_valid``,              ring_clk   fixed in                    5,000       5,000
                    ``ring_rsp_data``                           ``topo_top_ports.sdc``
scan in, 0 to 13    ``scan_in[13:0]``                clk        ``scan_main_input_delay``   376         5,000
scan out, 0 to 13   ``scan_out[13:0]``               clk        ``scan_main_output_delay``  470         5,000
scan, 14 and 15     ``scan_in[15:14]``,              ring_clk   fixed in                    5,000       5,000
                    ``scan_out[15:14]``                         ``topo_scan_ports.sdc``
resets              ``rst_n``, ``ring_rst_n``        none       ``set_max_delay``           941         941
=================== ================================ ========== =========================== =========== ===========

The resets are asynchronous. Their assertion is bounded to 941 ps from the
pin to the synchronizers, and they have no hold check. The top was closed
with a ``BUFx2_ASAP7_75t_R`` driving each input and a load of 10 fF on
each output.

The tile's ports were budgeted from the top's floorplan. You need these
only if you time the tile's views by themselves.

=============== ===================================== ========== ======================== =========== ===========
Interface       Ports                                 Clock      Variable                 func (ps)   shift (ps)
=============== ===================================== ========== ======================== =========== ===========
main inputs     ``rst_n``, ``obj_valid``,             clk        ``main_input_delay``     518         5,000
                ``obj_data``, ``cfg_apply``
main outputs    ``res_valid``, ``res_cond``,          clk        ``main_output_delay``    518         5,000
                ``res_mass``
ring            ``ring_rst_n``, ``ring_in_*``,        ring_clk   fixed                    5,000       5,000
                ``ring_out_*``
scan, 0 to 13   ``scan_in``, ``scan_out``             clk        ``scan_main_*_delay``    518         5,000
scan, 14, 15    ``scan_in``, ``scan_out``             ring_clk   fixed                    5,000       5,000
=============== ===================================== ========== ======================== =========== ===========

From release 1.1 the tile's inputs have minimum input delays above 0, in
both modes: the tile pads hold only for what its driver in the top cannot
give. Each is the earliest arrival after the driving register's clock pin
at FF with the early derate, less the top's 25 ps skew limit (the plan,
"Timing budgets"): ``obj_valid`` 20 ps, ``obj_data`` 25 ps, ``cfg_apply``
30 ps, ``rst_n`` 25 ps, ``ring_rst_n`` 20 ps, ``ring_in_valid`` and
``ring_in_data`` 15 ps, and ``scan_in`` 0 ps. A top that drives a tile
must give at least these; the tile's timing views carry the hold
requirement that follows, and ``make flat-top`` writes the hold slack
through each tile input (``build/top/reports/flat.tile_inputs.rpt``).

Resets
------

``rst_n`` belongs to ``clk`` and ``ring_rst_n`` to ``ring_clk``. Both are
active low and asserted asynchronously into a two-stage synchronizer, and
both are released through it and a two-stage registered tree. A reset of
one domain leaves the other running. No reset touches the shadow
registers, whose value after power-up is unknown.

=============== ============================ ======================================================
Reset           Minimum length               After release
=============== ============================ ======================================================
``rst_n``       2 ``clk`` cycles             the first event can be accepted in cycle 4, counting
                                             the first edge that samples ``rst_n`` high as cycle 0
``ring_rst_n``  2 ``ring_clk`` cycles        the first command may start in the second
                                             ``ring_clk`` cycle after the release
=============== ============================ ======================================================

Both clocks must run while a reset is held. At power-up you assert both
resets, hold them for their minimum lengths, and release them in either
order. Then write all the shadow registers, commit, and start the events.
Release ``rst_n`` before you commit, because a main reset sets every
active configuration to its reset value. Events from the fall of ``rst_n``
to cycle 3 after its release leave no decision and no count, and the
decisions due in the first two ``clk`` cycles after the fall still appear.

Release 1.7 corrects what the interface specification said of a main reset
during a commit, which was that the commit always ends with error and
time-out. The RTL of every release behaves as follows, and the section "A
main reset during a commit" gives the cycles:

* A commit whose request reaches ``clk`` after the reset has ended goes on
  and ends with done, and its tagged event takes the new configuration.
* A commit whose request was in ``clk`` before its tagged event's decision
  left ends with 0x0A, and no event takes the new configuration.
* A main reset while the applied flag crosses back ends the commit with
  done or 0x0A, but in both cases the reset has put the reset configuration
  back.

So a done response does not tell you that the configuration is active
after a main reset. If a main reset may have come during or after your
commit, commit again once the reset has ended, whatever the response.

A main reset drops the events in flight and clears the active
configurations, the prescaler counts, the rate and dropped-event counters,
the snapshot registers and, from release 1.5, the snapshot sequence bit. A ring reset
ends the command in progress without a response and loses the packets on
the ring. The section "Resets" of the interface specification gives the
exact cycles.

Configuring through the ring
----------------------------

The host sends eight-byte commands on ``ring_cmd_valid`` and
``ring_cmd_data``, one byte per ``ring_clk`` cycle, and receives one
eight-byte response for each on ``ring_rsp_valid`` and ``ring_rsp_data``.
Byte 0 is the target (a tile from 0x00 to 0x0F, or 0x80 for the top), byte
1 the op (write, read, broadcast write, commit or snapshot) and byte 7 the
status. The section "Host commands" of the interface specification gives
the layout in full.

The master holds one command at a time. Send the next command only after
the response to the last one has ended. A command whose first byte arrives
while another is outstanding is not executed. It is answered with busy
after the outstanding response, and a third command in that time is dropped
without a response.

======= ===========================================================================
Status  Meaning
======= ===========================================================================
0x01    done
0x02    refused by the master (bad target, unknown op, unknown or read-only top
        address)
0x03    executed by a tile, which found the address or op unknown
0x04    busy, not executed
0x0A    error and time-out
======= ===========================================================================

A write or read to a tile travels round the ring as a packet. If it has not
returned 64 ``ring_clk`` cycles after its first byte left, the master
answers with 0x0A and discards a late return. Counted from the
``ring_clk`` edge that samples the command's last byte, the response's first
byte comes 4 cycles later for reads and writes of the top's registers and
for every refusal with 0x02, and 14 + 2 · ``NUM_TILES`` cycles later (46
with 16 tiles) for a tile's read or write and a broadcast write.

A new configuration takes effect with a commit. You write the shadows of
the tiles and of the top, then send commit (op 0x04). The next accepted
event carries the apply to all tiles and to the top, so one event switches
the whole block, and the master answers done when that event's decision
has left. Until then any command is answered with busy. If the commit has
not completed 512 ``ring_clk`` cycles after the request, for example
because no event came, the master withdraws the request and answers 0x0A, and the configuration may or may not have taken effect, so
you must commit again. The 0x0A response's first byte comes 522 ``ring_clk``
cycles after the edge that sampled the command's last byte, and the
request reaches ``clk`` 43.5 to 45.5 ``clk`` cycles after that edge (the
interface specification, "Arrival of a request in ``clk``"). A snapshot (op 0x05) copies the rate counters and
the dropped-event counter for reading in the same way, with a
512-cycle time-out of its own.

A command cut short by ``ring_cmd_valid`` falling, a dropped third command
and a command ended by a ring reset get no response, so your host needs a
time-out for them. A ring reset also cuts short a response that has begun,
so discard one of fewer than eight bytes. The sections "Commit" and "Requests that meet" of the
interface specification give the remaining cases.

Events must be at least 24 ``clk`` cycles apart. The block drops a closer
event, counts it in the dropped-event counter and gives no decision for
it.

Reading rates
-------------

From release 1.5 a snapshot also clears the 33 counters that it copies, in
the same cycle, so each snapshot gives the counts since the one before,
and you need not subtract across a wrap. Read ``TILE_COUNT`` (top address
0x41) to tell the releases apart:

========= ============================ ====================================
Bits      Field                        Value
========= ============================ ====================================
[7:0]     ``NUM_TILES``                16
[15:8]    revision                     0 up to release 1.4, 1 from 1.5
[16]      snapshot sequence bit        toggles at every copy, 0 after a
                                       main reset (revision 1 only)
========= ============================ ====================================

A snapshot that ends with done has made its copy, and you read the
snapshot registers after it. A snapshot can also end without done: a ring
reset ends it with no response, and a main reset can make it time out
(0x0A), which is the only way it times out while ``clk`` runs. With
clearing, sending it again could overwrite an interval that was copied and
not yet read. To avoid that, read ``TILE_COUNT`` before every snapshot,
and after one that ended without done read it again. If the sequence bit
changed, the copy was made, so read the snapshot registers and do not
send the snapshot again. If it did not change, send the snapshot again.
Compare the two reads. Do not count the bit's toggles, because a main
reset sets it to zero whatever its count.

A main reset clears the counters and the snapshot registers, so the counts
since the last snapshot are lost with it, as in every release. Over the
recovery above no other count is lost or read twice. A counter wraps at
2\ :sup:`32`. The dropped-event counter can reach that in 4.2 s at most
(23 drops in every 24 cycles), so take a snapshot at least that often if
you read it. The rate counters need 97 s.

Scan
----

Both levels have 16 scan chains, each within one clock domain. Chains 0 to
13 are on ``clk`` and chains 14 and 15 on ``ring_clk``. Chain *j* enters
tile 0 straight from ``scan_in[j]``, passes chain *j* of each tile in ring
order from tile 0 to tile 15, and then passes the registers of the top in
its domain to ``scan_out[j]``. The reset synchronizers are the only
registers outside the chains.

The lengths were traced on the routed netlists and shifted through each
chain by ``make own-checks`` (``signoff-7``, with the spare flops):

========== ========== ============ ================== =================
Chains     Clock      Tile flops   Flops of the top   Top chain length
========== ========== ============ ================== =================
0 to 12    clk        275          416                4,816
13         clk        264          415                4,639
14         ring_clk   268          439                4,727
15         ring_clk   267          439                4,711
========== ========== ============ ================== =================

The top holds 76,685 scan flops in all, 6,701 of them outside the tiles,
and the shortest chain is 3.7% shorter than the longest. On the routed
top, chains 0 to 13 return the shifted data inverted and chains 14 and 15
do not, so take the polarity from the netlist.

Shift runs at 100 MHz on both clocks (``clk_period`` and
``ring_clk_period`` of 10,000 ps) with ``scan_en`` high. The scan inputs
and outputs have 5,000 ps budgets against the clock of their chain, as in
the table of port budgets. Neither mode times ``scan_en`` itself, because
the functional constraints hold it at 0 and the shift constraints at 1, so
change ``scan_en`` only while both clocks are stopped. The shift check held
``rst_n`` and ``ring_rst_n`` high, and you should hold them high during
shift too.

Crosstalk
---------

Sign-off grounds the coupling capacitance. Each release since 1.2 is also
timed on a worst-case bound of it, with the coupling of sign-off's
extraction times 0 on early arrivals and times 2 on late ones
(``make crosstalk``, and the plan, "Crosstalk bound"). On the layouts of
run ``signoff-7``:

=========== ================ ================ ============================
Level       Setup at SS      Hold, worst      Through the tile inputs
=========== ================ ================ ============================
tile        +5.1 ps          +10.2 ps
top         +11.8 ps         +5.1 ps
flat        +4.8 ps          +5.1 ps          +5.2 ps or more, hold
=========== ================ ================ ============================

Setup on the bound is met at every level and flat from release 1.6, which
pads the object inputs with half as many hold cells as release 1.5 did.
Every clock net of
both levels is routed with double spacing. The coupling between the top's
wires and the tiles' own wires is not in these numbers, because each
level's extraction sees the other as an obstruction, and neither is
glitch noise on quiet nets.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff``,
with the constraints of both levels by mode. The document "Hand-off views"
(``doc/handoff.rst``) lists each file and its use.

Metal-only ECO
--------------

Both blocks carry islands of spare cells (the plan, "ECO reserve"), listed
with their places in the hand-off's ``DESIGN_spares.csv``. Every register
of the tile lies within 26 µm of an island and every register of the top
within 35 µm, a detour that costs a patch at most about 94 ps at SS. An
island holds two ``INVx2``, a ``BUFx2``, two NAND2, two NOR2, an AOI21, an
OAI21, an AOI22, an OAI22, an XOR2, an XNOR2 and an ``AO22x1`` (LVT; xp5
and xp33 sizes in the tile, x1 in the top), a ``TIEHIx1`` and a
``TIELOx1``, and scan flops on ``clk`` (two in the tile, one in the top).
Two islands of each block also hold a scan flop on ``ring_clk``. A spare
flop is already on the clock tree and on a scan chain, so a patch can take
it without a change to either.

A fix is made in the block's repository, not in the chip:

1. Write the patch as ``eco/LEVEL/NAME.patch`` (``flow/README.rst``,
   "Metal-only ECO"): the spares to use and their connections. A spare's
   input comes off its island's tie-low net before it goes elsewhere.
2. Run ``make eco-tile ECO_PATCH=eco/tile/NAME.patch`` or ``eco-top``. The
   patched layout, netlist, SPEF and GDS are written to
   ``build/LEVEL_NAME/``, beside the release build, which stays as it is.
3. Judge it with the level's trial configuration, which compares it with
   the release layout and fails on any change to the cells, fill, pins or
   outline (``[frozen]`` with ``base_layers``, ``pins`` and ``outline``),
   together with every sign-off check:
   ``signoff run signoff/topo_tile_trial.toml -D layout=build/tile_NAME``.
   A functional change also needs the new RTL synthesized and given as
   ``files.synth``, so that the equivalence check compares the patched
   netlist with it.
4. Hand off the variant's files as the release's were. A patched tile
   also needs its new views, and the top then needs a sign-off against
   them.

``runs/eco-1.rst`` records a trial patch at each level that passed
sign-off this way with no cell added, removed, moved or resized, and the
top's again on release 1.5. The reserve carries a fix of a few gates and
at most a register near each point of the change. A change at every bit
of a wide datapath does not fit, as the counter clear of release 1.5 did
not (``runs/eco-2.rst``), and needs a revision of the base layers.

Rebuilding the block
--------------------

You run the targets from the project root. A stage runs again only when
the content of its inputs changes, and ``build/`` may be a link to a cache
folder.

======================== ===================================================================
Command                  Result
======================== ===================================================================
``make place-tile``      the tile through detailed placement, with the floorplan and slice
                         checks
``make gds-tile``        the routed tile, its GDS and its timing views
``make signoff-tile``    the tile's whole sign-off
``make place-top``       the top through detailed placement
``make gds-top``         the routed top with the tiles' GDS merged
``make signoff-top``     the top's whole sign-off, with the bump points
``make own-checks``      scan shift and four-state reset checks of both levels
``make handoff``         the views of both levels in ``build/handoff``
``make signoff``         both levels from a clean checkout, their sign-off and the scan
                         and reset checks
``make eco-tile``        a metal-only ECO of the tile from ``ECO_PATCH``
``make eco-top``         a metal-only ECO of the top from ``ECO_PATCH``
======================== ===================================================================

The tools behind each step are named in ``tools/README.rst``, and the
stages are described in ``flow/README.rst``.

Slice placement
~~~~~~~~~~~~~~~

``flow/topo_tile/slices.tcl`` fixes the registers of the pair engine, the
matrix and the sum engine at bit-ordered sites, and the ring node and
shadow registers along the tile's north edge, before the rest of the tile
is placed around them. It is stage 4 of the tile, the ``slices`` target of
``flow/level.mk``, and ``make place-tile`` runs it before repair and then
checks the result. To run the flow up to the slices alone, use::

    make -f flow/level.mk LEVEL=topo_tile \
      RTL_FILES="$(python3 scripts/design_files.py designs/topo_tile.json)" slices

Its settings stand in ``flow/topo_tile/config.mk`` (``SLICE_UNITS``,
``UNIT_ORDER``, ``SLICE_MAX_BITS``, ``SLICE_LANE_BITS``, ``NORTH_UNITS`` and
``NORTH_FROM``). The script writes the scripted sites to
``build/tile/reports/slice_sites.csv``, and ``scripts/check_slices.py``
fails unless at least 95% of the sliced registers lie within 2 µm of their
sites with the bit order intact. A change of the slices changes the tile,
so you must rebuild the tile's views, the top and both sign-offs after it.
