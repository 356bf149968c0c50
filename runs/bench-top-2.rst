Top testbench 2: the snapshot clear of release 1.5
==================================================

Release 1.5 changes what the top's snapshot registers hold, so the top's
testbench changed with the function (commit 852d940). The scoreboard now
reads each snapshot as the counts since the copy before. It keeps the
running totals of triggers, decisions and dropped events and the sum of
the intervals already read. A done snapshot's reading must lie between the
totals at its command and at its response, less that sum, and then joins
the sum, so that over a run the intervals read add up to the totals, less
what a main reset clears. ``TILE_COUNT`` is checked for revision 1 and for
a sequence bit that toggles once for each copy and is zero after a main
reset. Every other check of release 1.4 is kept.

A new run, ``snapshot_clear``, takes the cases of the interface
specification, "Snapshots of revision 1":

============================ ==============================================================
Case                         What the run does and checks
============================ ==============================================================
two in a row                 the second snapshot reads zero, the sequence bit toggles back
in traffic                   three snapshots, two of them with an event in every cycle, so
                             that a count falls in the cycle after the copy
ring reset                   a ring reset swept in steps finer than a ``ring_clk`` cycle
                             after the snapshot's last byte, then the host's recovery; the
                             run fails unless both sides of the copy are reached
main reset                   a main reset at offsets on both sides of the copy cycle, which
                             makes the snapshot time out or ends it done with the copy
                             cleared; sequence bit and snapshot registers zero after it, and
                             the recovery taken both ways
accounts                     after each group, the intervals of every register read add up
                             to the totals, less what the main resets cleared
============================ ==============================================================

A wrap between two snapshots needs at least 2\ :sup:`32` × 24 / 23
cycles, about 4.2 s, beyond any run, so the reference model's self-test
covers it.

Release 1.4's testbench on the new RTL
--------------------------------------

Release 1.4's three testbench files (commit c5bb379) were run on the new
RTL with ``signoff run signoff/topo_top.toml --only design,bench`` in a
copy of the repository. Six of its seven runs fail, and every failure is a
check whose expected value the change alters:

================ ======= ===============================================================
Run              Errors  Failing checks
================ ======= ===============================================================
``workload``     1       ``TILE_COUNT`` read gives 272 (16 with revision 1), expected 16
``events``       31      ``TILE_COUNT`` (2); snapshot registers hold the counts since the
                         copy before, where free-running counts were expected (29)
``commit``       15      ``TILE_COUNT`` (1); snapshot registers (12); ``DROPPED_EVENTS``
                         (2), for the same reason
``reset_main``   1       ``TILE_COUNT``
``reset_ring``   9       ``TILE_COUNT`` (1); snapshot registers (8)
``resets``       49      ``TILE_COUNT`` taken as ``NUM_TILES`` (1); the 39 writes and 9
                         snapshot reads that follow go to the tiles and registers that
                         the wrong count gives
``random_start`` 0
================ ======= ===============================================================

::

    ERROR: bench @278000: TILE_COUNT read: status 01, value 272
    ERROR: events @37438000 cycle 39786: snapshot register 24 is 109, expected one of 197

The new testbench on release 1.4's RTL
--------------------------------------

The new testbench was run on release 1.4's RTL (commit c5bb379's
``rtl/``) in a copy of the repository. All eight runs fail. Every run
reads ``TILE_COUNT`` first and finds revision 0, and the runs that take
snapshots also find free-running counts where intervals are expected and a
sequence bit that does not toggle:

::

    FAIL  bench        0 of 8 items passed, 203 s
    ERROR: events @278000 cycle 296: TILE_COUNT read: TILE_COUNT 00000010 gives revision 0, expected 1
    ERROR: events @...: TILE_COUNT read with the snapshot registers: snapshot sequence bit 0, expected 1
    ERROR: events @...: snapshot register 40 is 6, expected one of 0

On the new RTL the same testbench passes, 13 of 13 items with the
``snapshot_clear`` run:

::

    bench: case two in a row: the second read zero, sequence bit back to 0, at 10.8 us
    bench: case in traffic: 3 snapshots, 2 of them with an event in every cycle, at 18.6 us
    bench: case ring reset: 14 trials, copy made in 4, withdrawn before the copy in 10, at 40.7 us
    bench: case ring reset in clk: 2 trials with an event in every cycle withdrawn later than 42.2 ns, where events stopped gave a copy
    bench: case main reset: 7 trials, 1 ended before the request reached clk, 4 timed out, 2 done with the copy cleared
    bench: case recovery after a main reset: 2 by reading the registers, 2 by a new snapshot, at 77.3 us
    bench: case accounts after the main resets: 1 copies since the main reset, the intervals of 17 registers add up, at 79.8 us

Faults of the new logic
-----------------------

Five faults in the top's configuration, each a patch of the RTL, must fail
the testbench (``signoff help project``, "faults"). CI's top job runs them.

======================== ============================================== ===============================
Fault                    Change                                         Caught by
======================== ============================================== ===============================
``clear_skipped``        the counters are copied but never cleared      ``events``: ``DROPPED_EVENTS``
                                                                        reads 1 where 0
``clear_late``           the clear comes one cycle after the copy       ``commit``: 53 where 54, a
                                                                        count in the cycle after the
                                                                        copy lost
``dropped_not_cleared``  the dropped-event counter is not cleared       ``events``: ``DROPPED_EVENTS``
                                                                        reads 1 where 0
``sequence_stuck``       the sequence bit never toggles                 ``workload``: bit 0, expected 1
``revision_bit``         ``TILE_COUNT`` gives revision 2                ``workload``: revision 2,
                                                                        expected 1
======================== ============================================== ===============================

::

    PASS  faults       5 of 5 items passed, 582 s    (clean run signoff-6)

Coverage and mutants
--------------------

``signoff run signoff/topo_top.toml --only design,bench,coverage,mutants``
on the new RTL and testbench:

::

    PASS  coverage     3 of 3 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 997 s

Line coverage is 99.69% (1,610 of 1,615) and branch coverage 99.19% (977
of 985). No point of the counters, the snapshot registers or the new read
field is left uncovered. The mutants are caught at 100% (30 of 30) and
90% of the control mutants (18 of 20). The two survivors are release 1.4's,
in the tile's overlap threshold load, and none of the drawn mutants falls
in the new logic, so the five faults above stand for it.

Netlist
-------

Sign-off's ``gatesim`` ran the new testbench on the top's synthesized and
final netlists in the clean run ``signoff-6``, every run from four initial
states of the registers:

::

    PASS  gatesim      16 of 16 items passed, 1041 s
    final/test=snapshot_clear passes from seed1, seed2, seed3, ones

The five faults were run again by the clean run's and the release run's
``faults`` checks, on the committed testbench, and all five were caught
(``PASS  faults       5 of 5 items passed``), each by the same check as in
the table above. That table's first run used the testbench a few minutes
before its last edit.

Not covered
-----------

* A wrap between snapshots is not reached in a run; the model's self-test
  covers it.
* The copy cycle cannot be seen at the ports, so the ring reset sweep
  shows only that both sides were reached, not how near to the copy cycle
  each trial fell. A main reset in the copy cycle and one next to it look
  the same at the ports.
* The sweep windows follow the observed arrival of the request in ``clk``,
  about four ``ring_clk`` cycles after the last byte, which the
  specification does not give. A change of that latency fails the run
  rather than passing it.
* The sum of the intervals is checked for 17 registers after the traffic
  and the main resets, and for 3 after the ring reset sweep. The others are
  checked interval by interval. The scoreboard also admits a few extra
  states, which loosens the check but cannot fail a correct design.
* The main reset trials showed that a main reset ending before the request
  reaches ``clk`` does not cancel the snapshot, which copies the counts
  since the reset and ends with done. The interface specification said
  that any main reset before the copy cycle cancels it, and was corrected
  after the release. A commit probably behaves the same, which no run
  checks.
* The run's summary lines print their case as passed even after a check in
  it has failed. The failed check still fails the run.
