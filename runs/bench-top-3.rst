Top testbench 3: the figures of release 1.7 and a main reset during a commit
============================================================================

Release 1.7 of the interface specification states three things that the
RTL of every release already did: when a commit's or snapshot's request
arrives in ``clk`` ("Arrival of a request in ``clk``"), what a main reset
does to a commit in progress ("A main reset during a commit"), and which
decisions still appear after ``rst_n`` falls ("Resets", "A main reset
alone"). A review of the top's testbench against the specification found
five weaknesses, R25 to R29, that a wrong RTL would pass. The testbench
now holds the specification's figures itself, judges the commit's tag and
the snapshot's copy to the cycle that the new sections give, and sweeps a
main reset across both crossings of a commit. The RTL is unchanged.

Figures of the specification
----------------------------

The testbench imported the RTL's package and checked latency, spacing,
time-outs and register addresses against the RTL's own constants (R25), so
a package with a wrong figure passed. It now imports nothing from the RTL
and types every figure from the specification's tables:

=============================== ================= ===========================================
Figure                          Value             Section
=============================== ================= ===========================================
latency of ``topo_top``         64 ``clk``        "Clocks, cycles and latency"
event spacing                   24 ``clk``        "Event acceptance"
first event accepted            cycle 4           "Resets"
decisions after the fall        edges 1 and 2     "Resets", "A main reset alone"
copy window                     arrival + 48      "Arrival of a request in ``clk``"
packet time-out                 64 ``ring_clk``   "Host commands"
hand-shake time-out             512 ``ring_clk``  "Commit"
request raised                  R + 4             "Arrival of a request in ``clk``"
time-out's first byte           R + 522           "Commit"
op codes                        0x01 to 0x05      "Host commands"
status                          0x01, 0x02,       "Host commands"
                                0x03, 0x04, 0x0A
target of the top               0x80              "Host commands"
register addresses              tile 0x00 to      "Tile registers", "Top registers"
                                0x17, top 0x00
                                to 0x41
revision in ``TILE_COUNT``      1                 "Top registers"
=============================== ================= ===========================================

Edge *R* is the ``ring_clk`` edge that samples a command's last byte. The
host driver records it, and its time, for every command that it sends.

Windows of the tag and the copy
-------------------------------

The scoreboard let any event switch configuration from a commit's last
byte to its response, and a snapshot copy any total from before its
command to its response (R27). It now computes the request's arrival in
``clk`` from edge *R*: the request rises 40 ns after *R*, and in
simulation arrives at the second ``clk`` edge after that. An event sampled
at or before the arrival edge must keep the old configuration, and the
first event accepted after it must carry the tag. Only a ring reset makes
the tag uncertain: events accepted after ``ring_rst_n`` falls may or may
not carry it, for the nine ``ring_clk`` cycles that "Resets" gives. A
snapshot's registers must hold the totals at the start of a cycle from the
arrival edge to 48 cycles after it.

A main reset during a commit
----------------------------

Only one of the nine main resets of the ``reset_main`` run waited for the
commit's response. The others were followed at once by a ring reset (R26).
The run now takes the three outcomes of "A main reset during a commit"
with no ring reset, in two sweeps of one trial per ``clk`` cycle. Every
trial commits configuration 1 of the reset case, whose windows and masks
make almost every event's decision and record differ from the reset
configuration. Every trial checks that exactly one response comes, its
status byte and zero data, and its time: a time-out's first byte in
``ring_clk`` cycle R + 522, a done after the tagged event's decision and
within five ``ring_clk`` cycles of it. The events after the trial must
take the new configuration from the tagged event on when the
specification says so, and the reset configuration otherwise, and one
of the first three events judged after the response, at least, must
have a decision or record that tells the two apart.

The first sweep places the reset's cycle 2 at each ``clk`` edge from three
before to three after the first edge that follows the request's rise. The
bench sends the commit at a ``ring_clk`` edge chosen so that the rise is at
least 50 ps from any ``clk`` edge.

=========== ================================ ====================================
Step        Cycle 2 from the request's rise  Outcome, as required
=========== ================================ ====================================
−3 to −1    −2.629, −1.793, −0.606 ns        done, the new configuration; at −2
                                             the first event after the reset is
                                             sampled at the arrival edge and is
                                             not tagged, at −1 one edge later
                                             and is
0 to 3      +0.469 to +3.458 ns              time-out in R + 522, the reset
                                             configuration
=========== ================================ ====================================

The second sweep stops the events, commits, waits past the arrival and
offers one event, at an edge chosen so that the first ``ring_clk`` edge
after its decision comes between three and four ``clk`` cycles after it.
``rst_n`` then falls at each ``clk`` edge from two before the decision to
twelve after it, which reaches more than a ``ring_clk`` cycle past the
flag's rise. The specification gives no edge for the applied flag, so the
bench allows it to rise up to three cycles after the decision. With that
and the known phase, each trial's outcome is fixed:

=========== ================================== ===================================
Fall        Third edge after the fall          Outcome, as required
=========== ================================== ===================================
−2          at the decision                    decision of edge 3 absent, tagged
                                               event flushed, time-out
−1, 0       0.941, 1.882 ns after it           decision of edge 2 or 1 present
                                               and correct, time-out
1           2.823 ns after it                  time-out
2 to 12     3.764 to 13.174 ns after it        done
=========== ================================== ===================================

The four snapshot trials of the run are kept as they were.

Decisions and counts after a main reset
---------------------------------------

The decisions due at the first two edges after ``rst_n`` falls were
optional in the scoreboard, and no snapshot read ``DROPPED_EVENTS`` after
the events of cycles 0 to 3 (R28). The decisions of edges 1 and 2 are now
required, and judged in the configuration before the reset; a decision of
edge 3 or later fails as one with no event in flight. The ``resets`` run
offers an event in every cycle from the fall of ``rst_n`` to cycle 4
after it ends, then three real drops, and a snapshot must count the three
alone. Three more resets fall one, two and three edges before a decision
is due, with configuration 1 in force.

Case lines and checks
---------------------

A case line printed its text even after a failed check, the interval
check counted registers whose sums failed, four lines printed before
their checks ran, checks compared the scoreboard with a state the scenario
had forced, and status compares masked bit 0 (R29). Every case now ends
with a line that gives its errors and says ``FAIL`` when there are any,
printed after its checks:

::

    bench: case request trial 0: cycle 2 at 0.469 ns from the request's rise: time-out, reset configuration, no errors, at 12.6 us
    bench: case main reset alone: events ignored from the fall to cycle 3, 3 real drops counted, the reset configuration in force, no errors, at 8.6 us

New cases
---------

================================== ============ ==============================================
Case                               Run          What it checks
================================== ============ ==============================================
refused commands                   events       status 0x02 or 0x03 exactly; zero data for a
                                                refused read, commit or snapshot, the written
                                                data for a refused write; new: reads of top
                                                addresses 0x05 and 0x7e, a commit to target
                                                0x7f, a snapshot beyond ``NUM_TILES``
commit with no event               events       time-out in R + 522, then events in the reset
                                                configuration
commands during a commit           commit       busy with zero data
commit behind a write              commit       busy with zero data; the events after it keep
                                                configuration 2, and tell it from 1
events at the bound                commit       an event at the arrival edge keeps the old
                                                configuration and the next accepted one takes
                                                the new; an event one edge after the arrival
                                                takes it; with events stopped, one event
                                                long after the arrival takes it
main reset alone                   resets       events from the fall to cycle 3 neither
                                                decided nor counted; ``DROPPED_EVENTS`` counts
                                                the three real drops alone; the events after
                                                tell the reset configuration from 1
ring reset alone                   resets       the events after it keep configuration 1 and
                                                tell it from 0
main reset before a decision       resets       falls 1, 2 and 3 edges before a due
                                                decision: the first two appear, correct, the
                                                third does not
request trials −3 to 3             reset_main   cycle 2 of the reset across the request's
                                                rise, as above
flag trials −2 to 12               reset_main   the fall across the tagged decision and the
                                                applied flag, as above
================================== ============ ==============================================

Checks removed or changed
-------------------------

No check of the present testbench was found wrong against the
specification. These were changed, each to a stricter or a real check:

=============================================== =================================================================
Check before                                    Now, and why
=============================================== =================================================================
latency, spacing, time-outs, addresses and      the specification's figures; the RTL's constants pass a package
status against the RTL's package                with a wrong figure
status compared with bit 0 masked when the      compared exactly: 0x03 passed for 0x02, 0x0B for 0x0A
expected status had it clear, in posted
commands, ``expect_response``, commit and
snapshot responses
refused and busy responses' data unchecked      checked, as "Host commands" gives the data of each response
commit time-out no earlier than 510 cycles      first byte in R + 522 exactly, for commits and for the
after the command was sent                      snapshots that a main reset times out
nine main resets in a commit, eight followed    the request and flag sweeps above, with no ring reset and every
by a ring reset, one accepting done or          response checked
time-out
configuration 0 in the scoreboard after a       removed: the scoreboard had set it itself. The events after
main reset, configuration 1 after a ring        each now must tell the expected configuration from the other
reset, configuration 2 after a busy commit,     one, in their judged decisions and records
configuration 0 after a reset in a commit
configuration in force after a commit           removed: the done response forced it. The tagged event is now
                                                judged in the new configuration alone
any event from the commit's last byte to its    the first event accepted after the arrival must switch, none
response may switch                             before it may
the copy may be any total from the command to   a total at the start of a cycle from the arrival to 48 after it
the response
decisions due 1 or 2 edges after the fall       required, and judged in the configuration before the reset
optional
the interval check counted every register it    counts the registers whose sums match
compared
case lines printed as passed, some before       printed after their checks, with the errors of the case
their checks
=============================================== =================================================================

Results
-------

::

    signoff run signoff/topo_top.toml --only design,bench --out build/signoff/tbtop_bench
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        12 of 12 items passed, 214 s
    figures: bench_latency_cycles=64 bench_latency_spread_cycles=0 bench_event_interval_cycles=24

The workload run's events, commands and their timing are unchanged: its
debug trace of every event and byte matches the testbench before,
line for line. Simulated time and walltime of each run, before on the
testbench of release 1.6 and after, on the same RTL:

====================== ============= ============= ================ ================
Run                    Time before   Time after    Walltime before  Walltime after
====================== ============= ============= ================ ================
``workload``           12 µs         12 µs         1.15 s           1.27 s
``events``             52 µs         52 µs         5.55 s           5.43 s
``commit``             24 µs         27 µs         2.46 s           3.11 s
``resets``             15 µs         18 µs         1.50 s           2.23 s
``reset_main``         29 µs         69 µs         3.14 s           7.83 s
``reset_ring``         26 µs         26 µs         2.78 s           2.92 s
``random_start``       3 µs          3 µs          0.50 s           0.41 s
``snapshot_clear``     80 µs         80 µs         7.63 s           8.58 s
total                                              24.7 s           31.8 s
====================== ============= ============= ================ ================

Each time-out costs 5.3 µs, and the two sweeps have eight. The same runs
took 29.8 s in all an hour earlier, on a less loaded machine, so the
total keeps 6 s or more from the bench's limit of 40 s.

Faults
------

Each fault was applied to a copy of the repository and run with
``signoff run signoff/topo_top.toml --only design,bench``. All thirteen
fail the bench, each on a check of the specification. The table gives
the first ERROR line of the first failing run, in the order of the
bench's runs:

========================== ================= ====================================================================
Fault                      Failing runs      First ERROR line
========================== ================= ====================================================================
``handshake_timeout_256``  3 of 8            ``events``: commit with no events answered in ring cycle R + 266,
                                             expected R + 522
``addresses_swapped``      8 of 8            ``workload``: TILE_COUNT read: status 01, value 0
``top_output_stage``       8 of 8            ``workload``: event 0 latency 65 cycles
``cancel_outcome``         1 of 8            ``reset_main``: event 306 (accepted in cycle 7643) config 0:
                                             decision 5555, expected 0000; then: commit status 01, expected
                                             time-out
``armed_late``             7 of 8            ``workload``: event 404 (accepted in cycle 9994) config 1, the
                                             commit's tag: decision 0000, expected 8001
``ignored_counted``        1 of 8            ``resets``: snapshot register 40 is 7, expected one of 3
``decision_lost``          2 of 8            ``resets``: no decision for event 497 accepted in cycle 13165, due
                                             2 edges after rst_n fell
``refusal_status``         1 of 8            ``events``: read of a tile beyond NUM_TILES: status 03, expected 02
``clear_skipped``          4 of 8            ``events``: snapshot register 40 is 1, expected one of 0
``clear_late``             2 of 8            ``commit``: snapshot register 23 is 53, expected one of 54
``dropped_not_cleared``    4 of 8            ``events``: snapshot register 40 is 1, expected one of 0
``sequence_stuck``         8 of 8            ``workload``: TILE_COUNT read with the snapshot registers: snapshot
                                             sequence bit 0, expected 1
``revision_bit``           8 of 8            ``workload``: TILE_COUNT read: TILE_COUNT 00000210 gives revision 2,
                                             expected 1
========================== ================= ====================================================================

The fault runs used the testbench before its last edit, which changed
the text of three case lines and no check.

Coverage and mutants
--------------------

``signoff run signoff/topo_top.toml --only design,bench,coverage,mutants
--out build/signoff/tbtop_mutants -j 6`` on the new testbench:

::

    PASS  bench        12 of 12 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 1005 s
    mutants: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

=================== ======================== ========================
Figure              Testbench 2              Testbench 3
=================== ======================== ========================
lines               99.69 % (1,610 of 1,615) 99.69 % (1,610 of 1,615)
branches            99.19 % (977 of 985)     99.39 % (979 of 985)
mutants             100 % (30 of 30)         100 % (30 of 30)
control mutants     90 % (18 of 20)          90 % (18 of 20)
=================== ======================== ========================

The two branches gained are the refused read of an unknown top address.
The six left are three entries of the cosh table that the cases' events
do not reach, the packet time-out, which the top cannot reach, a withdrawal
that must wait for a tagged event still in flight, and a response that
waits behind a busy one.

The two survivors are release 1.6's, in the tile's overlap threshold
load, ``stage_valid[1] & (stage_slot[1] == '0) & stage_apply[1]``: the
slot compare stuck at 1 (96), which loads the threshold at every slot of
the tagged event, and inverted (100), which loads it at slots 1 to 20
instead of 0. The pair slots pass stage 1 one per cycle and the overlap
compare sits at stage 4, so slot 1's load is in place before slot 0 is
compared, and the later loads copy the same shadow. Both differ from the
RTL only if the ``OVERLAP`` shadow changes within the 21 cycles of the
tagged event's pass. The top answers every write during a commit with
busy, and "Tile registers" lets a tile assume that no shadow changes from
the request to the last copy, so no test of either level can reach them
within the specification.

Netlists and the whole sign-off
-------------------------------

Sign-off's ``gatesim`` ran the new testbench on the top's synthesized and
final netlists of the working build (``--only design,gatesim``), every run
from three random starts and from all ones, and again in the clean run
``signoff-8`` on the same netlists:

::

    PASS  gatesim      16 of 16 items passed, 304 s      (working build)
    PASS  gatesim      16 of 16 items passed, 886 s      (signoff-8)

In ``signoff-8`` the whole sign-off of the top ran the testbench, its
coverage and mutants and all thirteen faults, with the figures above:

::

    PASS  bench        12 of 12 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 2042 s
    PASS  faults       13 of 13 items passed, 617 s
    figures: bench_latency_cycles=64 bench_latency_spread_cycles=0 bench_event_interval_cycles=24

Sign-off named, for each fault, the same run and first ERROR as the table
above (``runs/signoff-8.rst``). The power check took the workload run's
activity, which is unchanged, and gave release 1.6's 119.5 mW.

Not covered
-----------

Of the list of the record before, these are now covered:

* The sweep windows no longer follow an observed latency. The commit's
  tag and the snapshot's copy are judged from edge *R* by the figures of
  "Arrival of a request in ``clk``".
* A main reset during a commit is checked in all three outcomes, and the
  ring reset after it is gone.
* The case lines report their errors.

These remain:

* A wrap between snapshots is not reached in a run; the model's self-test
  covers it.
* The copy cycle cannot be seen at the ports, so the ring reset sweep of a
  snapshot shows only that both sides were reached. The scoreboard admits
  any total of the 49 cycles of the copy window, not only the first cycle
  without a change.
* The sum of the intervals is checked for 17 registers after the traffic
  and the main resets, and for 3 after the ring reset sweep.
* A snapshot across a main reset is still judged loosely: the scoreboard
  admits a copy before and after the reset and lets the sequence bit
  decide, instead of deciding the outcome by the reset's cycle 2.
* The applied flag's edge is not in the specification. The flag sweep
  allows three ``clk`` cycles after the decision and wants the done
  response within five ``ring_clk`` cycles of it. A slower flag that the
  specification would allow fails the sweep.
* The packet time-out of 64 cycles cannot be reached at the top, since a
  ring reset resets the master with the nodes. The figure only bounds the
  wait for a tile's response.
* A commit whose tagged event is still in flight when the master withdraws
  the request, at R + 516, is not run. Its time-out comes later than
  R + 522, and the branch of the ring master that waits for it stays
  uncovered.
* The data of a response to an unknown op is not given by the
  specification. The two unknown-op commands carry zero data and are
  checked for zero.
* A request that rises within a setup time of cycle 2 cannot be simulated
  with zero-delay clocks; every trial keeps the two clocks' edges at least
  50 ps apart where the order decides the outcome.
