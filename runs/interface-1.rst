Interface timing probe (release 1.8)
====================================

Release 1.8 states in the interface specification the response times of
host commands, the edges of the commit and snapshot handshakes and the
windows of both resets, which earlier releases gave only as "at once", by
the packet time-out, or in two passages that disagreed. Each figure was
read from the frozen RTL (the top of commit 20f94c7, the tile of commit
d672826) and then seen in a probe of that RTL at 16 and 12 tiles. No RTL,
constraint, testbench or layout changed.

The probe is ``runs/probes/interface_probe.sv``, and
``runs/probes/run_interface_probe.sh`` runs its nine scenarios at both tile
counts (82 zero-delay simulations, under a minute) into
``build/interface_probe/probe.log``. It prints edges and bytes and judges
nothing, so it is a record, not a test, and CI does not run it. Edge *R*
is the ``ring_clk`` edge that samples a command's last byte and *D* the
``clk`` edge that loads ``decision_valid`` for a tagged event.

What the probe showed
---------------------

=================================================== ================= ================= =================
Figure                                              RTL               16 tiles          12 tiles
=================================================== ================= ================= =================
top register read or write, refusal with 0x02       *R* + 4           *R* + 4           *R* + 4
tile read or write, broadcast write                 *R* + 14 + 2N     *R* + 46          *R* + 38
busy answer after a response ending in cycle L      max(*R* + 3,      L + 2             L + 2
                                                    L + 2)
unknown op with data 0xDEADBEEF                     zero data         zero data         zero data
``COLLECTION_SELECT`` and ``PRESCALE_15`` written   0xF, 0x00FFFFFF   as RTL            as RTL
with ones, read back
``PRESCALE_15``, ``TRIGGER_MASK_3`` (slots 12 to    read back         read back         read back
15 at 12 tiles)
``RATE_BEFORE_15``, ``RATE_AFTER_15`` (slot 15 at   zero              zero, before any  zero
12 tiles)                                                             snapshot
applied flag                                        *D* + 2           *D* + 2           *D* + 2
done response after the sampling ``ring_clk`` edge  3 edges           3 edges           3 edges
tag after a time-out's withdrawal (w1, the first    up to w1 + 1      w1 + 1 tagged,    same
``clk`` edge after *R* + 516)                                         w1 + 2 not
``clk`` side clear, tagged event in flight          *D* + 3           *D* + 3, *R* +    same
                                                                      526
tag after a ring reset (w1, the first ``clk`` edge  up to w1 + 1      w1 + 1 tagged,    same
after the master drops the request)                                   w1 + 2 not
command whose first byte is in ring cycle 0, 1      cut short, taken  no response,      same
                                                                      *R* + 4
ring reset during a response                        low at the first  3 bytes, low at   same
                                                    edge after the    that edge
                                                    fall
drop sampled at *c*, dropped-event counter          *c* + 2           *c* + 2           *c* + 2
snapshot copy relative to a main reset's fall       first edge at     edge 1 only       edge 1 only
                                                    most
=================================================== ================= ================= =================

Lines of the log at 16 tiles:

::

    response: first byte in cycle 86 = R + 46 (R = 40): 00 02 00 data 000Xxxxx status 01
    response: first byte in cycle 254 = R + 4 (R = 250): 80 07 00 data 00000000 status 02
    commit: tagged decision at clk edge D = 320
    commit: applied flag rises at clk edge D + 2, first ring_clk edge after it 31
    response: first byte in cycle 34 = R + 15 (R = 19): 80 04 00 data 00000000 status 01
    commit: request first sampled low at clk edge w1 = 5675
    event: tagged, sampled at clk edge 5675
    commit: clk side clear at clk edge D + 3, first ring_clk edge after it 542 = R + 523
    response: first byte in cycle 545 = R + 526 (R = 19): 80 04 00 data 00000000 status 0a
    response: cut short after 3 bytes, ring_rsp_valid low from edge 26

The tile's data of ``000Xxxxx`` is an unwritten shadow, which no reset
sets. In the busy rows, the probe prints *R* of the second command, so the
first response reads as *R* + 37 (16 tiles) and *R* − 5.

Scenario 9 holds ``obj_valid`` high in every cycle, so a free cycle for the
copy comes once in 24, and lets ``rst_n`` fall 0 to 26 cycles after the
request's arrival. The free cycle ends at edge 253 at both tile counts:

======================= =============== ===================================
Fall before edge        Copy            Snapshot ends with
======================= =============== ===================================
242 to 252              none            error and time-out
253 to 259              at edge 253     error and time-out (done level
                                        high 1 to 7 ``clk`` cycles)
260 to 267              at edge 253     done
======================= =============== ===================================

In every trial the done level was clear after the second edge after the
fall, and no copy came at or after it.

Text corrected
--------------

================================================ ==================================================
Before                                           Release 1.8
================================================ ==================================================
top registers and refusals "answered at once"    first byte in cycle *R* + 4
a tile packet timed only by its time-out          first byte in cycle *R* + 14 + 2 · ``NUM_TILES``
copy "in the first cycle after the request       from the cycle that begins at the arrival edge,
arrives", against "the cycle that begins at the  as the RTL does
arrival edge" in "Arrival of a request"
a drop "in the cycle after its ``obj_valid``"    loaded at edge *c* + 2, a trigger at *c* + 64
a reset "that reaches the counters in the copy   cannot occur: the last copy is at the first edge
cycle", and "the copy cycle is the cycle         after the fall, and the counters take the reset
before"                                          at the third
ring master and nodes "leave reset on the same   the master two ``ring_clk`` edges ahead of the
edge"                                            nodes
a tag "at most until nine ``ring_clk`` cycles    never from the third ``clk`` edge after the
after ``ring_rst_n`` rises"                      master drops the request at the fall
the first command "at least four ``ring_clk``    at least three, with a reset of minimum length
cycles" after a ring reset's first edge
================================================ ==================================================

The nine-cycle window was not only loose. A tag that late would copy the
top's masks and factors about six ``ring_clk`` cycles later, after the
first command's write to a top register could already have changed the
shadow. The RTL drops the request at the fall, so a tagged event's copies
end within 67 ``clk`` cycles of that edge, and the first write of a shadow
is at least 13 ``ring_clk`` cycles after it.

Not checked
-----------

* The probe runs in zero delay, so the extra edge that a metastable first
  stage can add in silicon was not seen. It is stated from the
  synchronizers' two stages.
* The minimum of 13 ``ring_clk`` cycles before the first shadow write was
  counted from the RTL, not probed.
* The top's testbench holds these figures only within its release 1.7
  bounds, which are looser (the README, "Known weaknesses").
