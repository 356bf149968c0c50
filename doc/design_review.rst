Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each fault below is given with its
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named as ``BENCH:run``, where BENCH is
``tile`` (``tb/topo_tile_tb.sv``) or ``top`` (``tb/topo_top_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the 24-cycle spacing the compares held event *N*'s triples and quads
       while event *N* + 1's ΔR² and transverse masses arrived, so one set of
       accumulators mixed two events and two configurations.
     - high
     - Every candidate source of an event is stored in its matrix bank and read
       in 21 consecutive cycles (27 to 47), so the compares hold one event.
     - ``tile:r1``; ``tile:exact`` changes every window at full rate
   * - R2
     - A late cross pair vetoed B0 after the terms of (A0, B0) were stored as
       live, and the next event reloaded the presence bits while the sums
       still read them.
     - high
     - Each bank keeps its own presence and veto vectors, and liveness is
       formed at the read, after the last veto.
     - ``tile:r2``
   * - R3
     - A 24-bit fixed-point factor cannot hold both cosh(12.8) and
       1 − cos(2π/256): two 500 GeV objects at Δφ = 5 steps gave 0.
     - medium
     - Tables in fixed point with 28 fraction bits (47-bit sum), normalized to
       a 24-bit mantissa and a shift before the 24 × 24 multiply.
     - ``tile:table`` (every Δη and Δφ, small and large ET, both cases above)
   * - R4
     - The top's collection select, masks and prescalers took effect when
       written, about 1,500 events before the tiles' windows.
     - medium
     - Shadow and active registers at the top, copied with the tagged event,
       and writes refused with busy until the commit ends.
     - ``top:commit``
   * - R5
     - A main reset during an apply left the tiles armed, and a ring reset
       during a commit reached 16 tiles through 16 synchronizers.
     - high
     - The tiles copy on every event tagged with ``cfg_apply`` and hold no
       armed state. The top alone decides the apply. A ring reset drops an
       untagged request, and a main reset flushes the tagged event, so the
       master times out with an error.
     - ``top:reset_main`` and ``top:reset_ring`` (each reset at every step of a commit), ``tile:resets`` (a packet into a node in reset, which the top cannot show because its ring reset clears the master too)
   * - R6
     - An event 20 cycles after the last, tagged by the top, was ignored by
       every tile while the top's masks switched.
     - medium
     - The top's input stage applies the 24-cycle rule before it tags, and
       counts dropped events.
     - ``top:commit`` (spacings of 20, 23, 24 and 25 cycles, with and without a commit pending)
   * - R7
     - With the locked ceiling of 50,000 cells, a tile of 70,000 passes.
     - medium
     - No change. The cell limit is a ceiling against runaway synthesis. The
       first synthesis gives the measured count, and ``NUM_TILES`` is chosen
       from it.
     - the first synthesis in the run table (``runs/runs.rst``)
   * - R8
     - A tile of 1.7:1 at 75% utilization, or one whose latency was 56 for
       most events and 57 for tagged ones, passed every locked check.
     - medium
     - Goals on the aspect ratio, the worst latency, the spread within a run
       and the difference between runs. Utilization is measured by the
       project's own floorplan check.
     - the locked goals in every sign-off run, and ``scripts/check_floorplan.py`` in CI
   * - R9
     - A column-1 bus net is about 250 µm, not 150 µm.
     - low
     - The plan's figure is corrected. A repeated 250 µm net takes about
       330 ps at SS, within the 518 ps input budget.
     - the top's routed timing and flat timing across the levels (``runs/top-route.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A commit that times out left its request pending, so a later event
       copied shadows that were being rewritten.
     - high
     - On time-out the master withdraws the request and stays busy until the
       ``clk`` side reports that no request and no tagged event remains, and
       a main reset cancels the request.
     - ``top:events`` (a commit with no events times out, and no later event copies)
   * - S2
     - A commit sent right behind a write to the last tile could apply before
       the write arrived.
     - high
     - The master holds one command at a time and answers a command that
       arrives while another is outstanding with busy, so a commit starts only
       after every earlier packet has returned.
     - ``top:commit`` (a commit right behind a write to the last tile)
   * - S3
     - The width and overflow of triple and quad sums were not defined.
     - medium
     - Sums are formed at full width and saturated to 24 bits, so a high
       bound of 0xFFFFFF means no upper limit.
     - ``tile:exact`` (three 1000 GeV objects whose triple sum of 19.0 million saturates)
   * - S4
     - The prescaler's count was undefined when a commit changed its factor.
     - medium
     - Every count restarts at zero with the tagged event, the first trigger
       of every F passes, and F = 0 passes none.
     - ``top:commit`` (a recommit restarts the counts)
   * - S5
     - A snapshot waited for an event that never came once events stopped.
     - medium
     - Counters are copied in the first cycle in which none changes, and the
       handshake has a time-out.
     - ``top:events`` (a snapshot after the events stop)

Closure review
--------------

The signed-off layouts were reviewed before hand-off by reading their
repair cells, own checks and timing against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top passed sign-off with about 26,000 repair buffers against
       20,711 synthesized cells, 10,348 of them for hold.
     - medium
     - Hold misses are reported by interface before repair. The scan chains
       are reordered by clock leaf after the tree, hold is padded by 5 ps
       ahead of routing, the delay cells are freed for hold repair, the
       router's crosstalk cures are off, and each broadcast group's copy
       registers sit beside their tiles. About 9,700 repair cells remain,
       3,878 of them for hold, most of which the input ports' budget and
       the derates require.
     - ``runs/top-buffers.rst`` and the clean-checkout run ``runs/signoff-1.rst``
   * - C2
     - The floorplan, slice and Vt checks ran on the placed database only,
       so a layout that drifted after placement still passed.
     - medium
     - ``make signoff`` runs them on the final DEF and netlist of each level
       and fails when one fails. Each has a final-layout bad input.
     - ``make final-checks``; ``make test-checks``
   * - C3
     - The hold repair on extracted wires ran inside the route stage, on
       wires that the timer had not read back, and its changes were not
       recorded.
     - medium
     - The ``eco`` stage of each level reads the route stage's parasitics,
       repairs hold, reroutes only the nets whose pins changed or moved, and
       writes what it changed.
     - ``build/LEVEL/reports/9_eco.changes.rpt``, quoted in ``runs/signoff-1.rst``
   * - C4
     - The tile's routed utilization was 62.5% of the core against the 58%
       of the requirements in release 1.0. The don't-use list barred every
       fractional size, so synthesis built the logic from x1 cells
       (222 µm² more), and the inputs' zero minimum delays padded hold with
       519 buffers at the tree.
     - medium
     - Fixed in release 1.1: the small sizes are free, since the tile's
       router showed them clean; each tile input has a minimum input delay
       from its driver in the top; the floorplan keeps the frozen outline.
       The tile routes at 57.6%.
     - ``runs/tile-area-1.rst``; ``make final-checks``; clean-checkout run
       ``runs/signoff-2.rst``
   * - C5
     - The top's stages after the floorplan did not count the tile's timing
       views among their inputs, so a tile change that kept its outline
       left the top placed, repaired and routed against the old views until
       something else changed.
     - medium
     - Every stage of a level now hashes the slow views of the blocks
       inside, and the stages from the tree on the fast views too.
     - ``flow/level.mk`` (``COMMON``) and ``flow/backend.mk``
       (``BACKEND_INPUTS``); the top of run ``signoff-2`` was rebuilt from
       the floorplan on
   * - C6
     - Crosstalk was not analysed. Coupling is 56% of the tile's and 59% of
       the top's wire capacitance in sign-off's extraction, and sign-off
       grounds it at its nominal value. On the worst-case bound (coupling
       times 0 early and times 2 late) release 1.1 missed setup by 70.0 ps
       in the tile and 244.5 ps in the top, and hold by 5.8 and 58.8 ps.
     - high
     - ``make crosstalk``, part of ``make signoff``, times both levels and
       flat on the bound at SS, TT and FF in both modes and fails on
       negative hold. Release 1.2 repairs on the bound (C7 to C10).
     - ``runs/crosstalk-1.rst``; clean-checkout run ``runs/signoff-3.rst``
   * - C7
     - The routed hold repair timed on the router's own extraction, which
       sees about half of sign-off's coupling (7.8 against 13.9 pF in the
       tile), with coupling at its nominal value.
     - high
     - The ``eco`` stage extracts each round as sign-off does, repairs setup
       and hold on the bound's two copies, reroutes, and does it twice.
     - ``build/LEVEL/reports/9_eco.changes.rpt``; ``runs/crosstalk-1.rst``
   * - C8
     - Only the clock trees' root nets carried a non-default rule (16 of 264
       clock nets in the tile, 372 of 847 in the top).
     - medium
     - Every clock net gets double spacing after the tree is built, and the
       final-layout check fails on a clock net without it.
     - ``make final-checks`` (``final_clock_rule.rpt``); ``make test-checks``
   * - C9
     - The top timed the tiles by their nominal views, so its repair could
       not see a tile's clock slowed by coupling, and flat timing on the
       bound missed hold into the tiles after the top had closed.
     - medium
     - The tile writes a second set of views on its own bound, which the
       top's routed repair reads. Sign-off still reads the nominal views.
     - ``make crosstalk-flat`` (block input rows); ``runs/crosstalk-1.rst``
   * - C10
     - Setup repair in the top used the HB delay cells, freed for hold
       repair, as buffers on the broadcast wires, and the port buffers kept
       under dont_touch blocked hold repair behind the ports.
     - medium
     - The delay cells are freed only inside hold repair, and the eco stage
       frees the port buffers while its setup repair removes no buffers.
     - ``flow/common/corners.tcl`` (``repair_hold``), ``flow/topo_top/eco.tcl``
   * - C11
     - About 10,500 of the top's 38,760 routed logic cells in release 1.2
       were hold cells, 2.6 times the cells of its own logic planned.
     - medium
     - Measured by class. The tree builder spent its 25 ps skew limit on
       setup paths, which left ``u_result``'s registers 31 ps apart and
       padded the paths inside ``u_result`` and ``u_counters`` and from
       ``u_input`` into ``u_broadcast``. The top's limit is 12 ps from
       release 1.3: 7,546 hold cells and 35,490 logic cells. Open: the
       object inputs and the results out of the tiles keep about 1,900 each,
       which the derates and the bound on the port paths' whole clock and
       the tiles' own trees set.
     - ``runs/clock-1.rst`` (runs C and D, the class tables);
       ``make clock-report``
   * - C12
     - The top's one setup miss on the crosstalk bound (−3.8 ps on three
       object inputs) is made of the clock alone.
     - medium
     - Open. A shorter clock would shrink it, but the designed trunks cost
       more in hold than they gained (runs A and B), and release 1.3's tree
       arrives 41 ps later, which moves the miss to −5.3 ps.
     - ``runs/clock-1.rst`` (runs B and C); ``make crosstalk``
   * - C13
     - The top's tree was the stock builder's, with no estimate of what the
       floorplan allows, and the integration guide's insertion table and the
       hand-off views were those of earlier releases.
     - medium
     - The plan derives the least insertion from the floorplan (about 310
       to 330 ps at SS for the top's registers) and describes a designed
       distribution, which the flow builds as an option. ``make handoff``
       runs on the released layouts as part of the release procedure, and
       the integration guide gives its figures.
     - The plan, "Clocks and reset"; ``runs/clock-1.rst``;
       ``doc/integration.rst``; ``doc/handoff.rst``
   * - C14
     - Neither level had spare cells, and nothing in the flow, the plan or
       the hand-off named them, so a fix found after the base masks would
       have needed a respin of both levels.
     - high
     - Both levels carry an ECO reserve from release 1.4: eight islands in
       the tile and 38 in the top, each with 14 gates, a tie pair and scan
       flops, within 26 µm (tile) and 35 µm (top) of every register.
       ``make final-checks`` checks it and ``make handoff`` lists it.
     - The plan, "ECO reserve"; ``runs/signoff-5.rst``;
       ``reports/final_spares.rpt``
   * - C15
     - The only ECO stage was the routed hold repair, which adds, moves and
       resizes cells. No stage changed wiring alone, and no run showed that
       one would pass sign-off.
     - high
     - A metal-only ECO stage (``make eco-tile``, ``make eco-top``) takes a
       patch from ``eco/``, reroutes only the touched nets and writes a
       variant with its GDS and netlist. A trial patch at each level passed
       sign-off.
     - ``runs/eco-1.rst``; ``flow/README.rst``, "Metal-only ECO"
   * - C16
     - Sign-off can judge a metal-only change with ``[frozen]``, but the
       project had no configuration that used it.
     - medium
     - ``signoff/topo_tile_trial.toml`` and ``signoff/topo_top_trial.toml``
       include each level's configuration and keep the base layers, pins and
       outline of the release layout. The level's configuration takes the
       layout's folder as a variable.
     - ``runs/eco-1.rst`` (``base_layers`` passed, 0 cells added, removed,
       resized or moved)
   * - C17
     - The tile routed at 58.8%, at the upper edge of 58 ± 1%, so a reserve
       inside the frozen outline had to be paid for in area.
     - medium
     - The tile orders each scan chain by leaf clock net after the tree, as
       the top did. Its hold cells fell from 784 to 463 (scan shift from 672
       to 273), and it routes at 58.4% with 16.4 µm² of spares.
     - ``runs/signoff-5.rst``; ``make clock-report``

ECO 1 review
------------

The change of ECO 1 (the plan, "ECO 1") was reviewed by reading before any
work on it, and its count was made before any patch. The count stopped the
ECO, so the cases that concern the patch, its sign-off configuration and
its routing were not reached.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The top's configuration sets ``design`` and ``files.synth``, and
       included files cannot override one another, so an ECO configuration
       that included it would compare the ECO netlist with release 1.4's
       synthesis and RTL.
     - high
     - None made: no ECO configuration was written, since the count stopped
       the ECO.
     - not reached
   * - R11
     - The counters' reset term lies in the data cone of each of 1,056
       counters, on a reset copy shared with the snapshot registers, the
       handshake and the apply unit, so a pulse on that copy at the copy
       cycle clears the snapshot registers too. The clear needs a net of its
       own and drive for about 700 to 800 fF.
     - high
     - The count was made first. It found the reset shared more deeply than
       expected: 901 of the copy's leaf pins mask a counter bit that feeds
       the snapshot register as well, and 478 counters see the reset only
       through them. Each would need a new gate, against 110 spare gates in
       reach and 418 in the whole top, so the ECO stopped before routing.
     - ``runs/eco-2.rst``; ``make eco-count``
   * - R12
     - With clearing, a ring reset after the copy and before the done
       response, or a copy just after the 512-cycle time-out, loses an
       interval when the host retries.
     - high
     - None made: the sequence bit and the host's recovery belong to the
       change, which was not made. Without clearing a retry loses nothing,
       as in release 1.4.
     - not reached
   * - R13
     - The metal-only ECO stage routes up to M7 and the router moves
       neighbouring nets and clock trunks, so a ``[frozen]`` check of M5 to
       M7 would fail for a patch of about 1,100 pins.
     - medium
     - None made: no patch was routed.
     - not reached
   * - R14
     - The reference model was both frozen and to be changed.
     - low
     - None needed: the model is unchanged.
     - not reached

Release 1.5 review
------------------

Release 1.5 takes the change of ECO 1 as a revision of every layer of the
top, since the count showed that the reserve could not carry it (the plan,
"ECO 1"). The route was reviewed by reading before work began. R11, R12
and R14 of the ECO 1 review hold for it, and R10 and R13 were findings of
the metal-only route, which the count stopped before any patch.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The host reads rates over fixed intervals, and with free-running
       counters it must keep the previous snapshot of 33 counters and
       subtract across a wrap.
     - medium
     - A snapshot clears the counters that it copies in the copy cycle, from
       release 1.5.
     - ``top:snapshot_clear``; the model's self-test; ``runs/bench-top-2.rst``
   * - W2
     - The host cannot tell a part that clears from one that does not.
     - medium
     - ``TILE_COUNT[15:8]`` gives the revision, 1 from release 1.5.
     - ``top:workload`` and every run that reads ``TILE_COUNT``; fault
       ``revision_bit``
   * - W3
     - The reserve of release 1.4 cannot carry the clear, so a metal-only
       change is not possible.
     - high
     - The top is revised in every layer. Its pins and outline stay those of
       release 1.4, now placed from a file written from 1.4's final DEF,
       since the first build moved 934 pins.
     - ``make final-pins-top``; ``runs/signoff-6.rst``
   * - W4
     - A revision of the tile would change masks that need not change.
     - low
     - None needed: the tile keeps release 1.4's RTL, layout and figures.
     - ``runs/signoff-6.rst`` (tile DEF, netlist and views byte-equal)
   * - W5
     - The top's RTL freeze and testbench had to move with the function.
     - medium
     - The top's RTL freeze moves to the change alone. Each check of release
       1.4 is kept unless the change alters its expected value, and the
       altered ones are listed.
     - ``runs/bench-top-2.rst``
   * - R10
     - An ECO configuration that includes the top's could not set its own
       design and synthesis.
     - high
     - A finding of the metal-only route, which the count stopped. The
       revision needs no ECO configuration.
     - not needed
   * - R11
     - Both clock gates of the counters are closed in the copy cycle.
     - high
     - Both enables take the copy condition, so the gates open for the
       clear.
     - ``top:snapshot_clear`` (events flowing through copies); fault
       ``clear_skipped``
   * - R12
     - A ring reset after the copy and before done loses the unread interval
       when the host retries.
     - high
     - The sequence bit in ``TILE_COUNT[16]`` and the host's recovery by a
       read before and after the snapshot.
     - ``top:snapshot_clear`` (ring resets on both sides of the copy); fault
       ``sequence_stuck``
   * - R13
     - The metal-only stage would move neighbouring wires on M5 to M7.
     - medium
     - A finding of the metal-only route, which the count stopped.
     - not needed
   * - R14
     - The reference model was both frozen and to be changed.
     - low
     - The model gives revision 1 by default and revision 0 on request.
     - the model's self-test
   * - R15
     - A snapshot times out only through a main reset while ``clk`` runs,
       and no copy may follow a time-out's withdrawal.
     - medium
     - Specified. The review gave 24 cycles to the first cycle without a
       counter change. The model's search of every allowed input finds at
       most 48 cycles in a row with a change, so a copy comes within 49
       cycles, still far inside the 512 ``ring_clk`` cycles of the time-out.
     - the model's self-test (longest run 48); ``top:snapshot_clear`` (main
       resets on both sides of the copy), which also found that a main
       reset ending before the request reaches ``clk`` does not cancel the
       snapshot, as the specification now says
   * - R16
     - A main reset clears the sequence bit, which inverts a host's count of
       its toggles.
     - medium
     - The specification gives the reset value and a recovery that compares
       two reads and never counts toggles.
     - ``top:snapshot_clear`` (recovery after a main reset); the model's
       self-test
   * - R17
     - The drawn mutants cannot express a clear a cycle late or one that
       misses the dropped-event counter, and CI's top job ran no faults.
     - low
     - Five faults of the new logic in the top's configuration, run by CI's
       top job.
     - sign-off ``faults``; ``runs/bench-top-2.rst``
   * - R18
     - A wrap between snapshots cannot be reached in a run.
     - low
     - The specification gives the longest interval (4.2 s for the
       dropped-event counter), and the model covers the wrap.
     - the model's self-test
   * - R19
     - The snapshot registers' crossing reason did not cover the recovery's
       reads after a ring reset or a time-out.
     - low
     - The sequence bit is declared with the snapshot registers, with a
       reason that covers those reads.
     - sign-off ``crossings``

Release 1.6 review
------------------

Release 1.6 is a second attempt at the top's clock and hold, planned from
a trace of release 1.5's final top (``runs/clock-2.rst``). The route was
reviewed by reading before work began, and the findings R20 to R24 were
fixed in the order of work. W6 to W9 are the points that started it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W6
     - The top carries 9,533 hold cells, a quarter of its routed cells,
       against a goal of 5,000, and a change of one register moved 2,042 of
       them.
     - high
     - The trace found that more than half were not needed at the final
       layout: the tree stage and global route padded against estimates, and
       every repair also padded ends that already met its margin. The top
       now pads ahead of routing only misses over 30 ps, and every repair
       pads only missed ends. 2,256 hold cells.
     - ``runs/clock-2.rst``; ``make clock-report``
   * - W7
     - The top's registers see ``clk`` at 424.6 ps at SS, against the plan's
       320 to 350 ps, and the clock takes 46% of the top's own power.
     - medium
     - Not met. The builder's H-tree turns back towards the port and pads
       early branches. Every builder setting tried lengthened it, and the
       designed trunks cost hold that the repair could not close. The mean
       is 432.1 ps. The plan gives the distribution that should reach
       330 to 350 ps.
     - ``runs/clock-2.rst``, builds e1 to v2 and t1; the plan, "Clocks and
       reset"
   * - W8
     - Port paths get no common-path credit, so the object inputs carry
       2,331 hold cells and miss setup on the bound by 36.8 ps.
     - high
     - The object inputs carry 1,179 hold cells, and setup on the bound is
       met by +11.8 ps in the top.
     - ``make crosstalk``; ``runs/signoff-7.rst``
   * - W9
     - The first attempt (release 1.3) changed the tree, and its trunks
       cost more hold than they saved.
     - medium
     - The second attempt changes the repair, which the trace showed to
       set most of the cells, and evens out the tree on the global routes.
     - ``runs/clock-2.rst``
   * - R20
     - The tile's minimum input delays allow a top driver to lead the tile's
       registers by about 28 to 30 ps at FF, and a faster top could make the
       copy registers lead them by about 50 ps.
     - high
     - At FF the copy registers of each group arrive 4.3 to 12.2 ps after
       their tiles' registers, and broadcast into the tiles takes 24 hold
       cells (497 in release 1.5). The flat timing of the tile inputs is
       met on the nominal wires and on the bound.
     - ``runs/clock-2.rst``; ``flat.tile_inputs.rpt``; ``make
       crosstalk-flat``
   * - R21
     - The port budgets count from the mean arrival, so moving it moves the
       interface of a chip balanced to the previous release.
     - high
     - The integration guide gives the move at SS, TT and FF for both
       clocks as an interface change (``clk`` +7.5, +3.3 and +1.2 ps).
     - the integration guide, "Interface change in release 1.6"
   * - R22
     - The skew goal works against the insertion goal, and named no
       measure or corner.
     - medium
     - One measure (``make clock-report``, late arrival without the
       derates, SS and FF) for every goal, and the outcome goals first. The
       mean gave way by 82.1 ps, and ``u_result`` and ``u_counters`` miss
       12 ps of skew (31.6 and 20.9 ps at SS).
     - ``runs/clock-2.rst``, "Which means gave way"
   * - R23
     - The bound is only the nominal figure before the detailed route, so
       a tree judged earlier can fail it by 100 ps and more.
     - medium
     - Trees were judged at global route on the calibrated mean and skew,
       and the bound and the hold cells at the first detailed route and on
       the final layout.
     - ``runs/clock-2.rst``, "Builds"
   * - R24
     - A hold goal equal to the routed repair's margin, with a reroute
       after the last repair, can end under the goal.
     - medium
     - The rounds go on until one finds setup met and hold over its margin,
       which then changes nothing, and the repair aims 5 ps past the
       margin. Hold on the bound at FF is +5.1 ps in the top.
     - ``reports/9_eco.changes.rpt``; ``make crosstalk``

Release 1.7 review
------------------

Before the next physical job the testbenches were read against the
interface specification, the requirements and the record of the top's
testbench, as a block owner reads them before hand-off, in one round.
Release 1.7 changes no mask. The specification states the cases that the
findings showed to be open, and both testbenches were rewritten from it
(``runs/bench-top-3.rst``, ``runs/bench-tile-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - Both testbenches import the RTL's package and check latency,
       spacing, the hand-shake time-out and the top's register addresses
       against its constants. A package with a time-out of 256, swapped
       ``DROPPED_EVENTS`` and ``TILE_COUNT`` addresses, or an added output
       stage with the top's latency at 65 (the tile's at 57) passes every
       check.
     - high
     - Both testbenches hold their own figures, typed from the
       specification's tables, and import nothing from the RTL.
     - faults ``handshake_timeout_256``, ``addresses_swapped``,
       ``top_output_stage``, ``tile_output_stage``; every run of both
       levels
   * - R26
     - Only one of nine main resets in a commit waits for its response, the
       others being followed by a ring reset. A request that reaches
       ``clk`` after the reset ends is armed and ends done, against the
       specification's "the commit ends with error and time-out".
     - high
     - The specification gives the three outcomes, decided by the reset's
       cycle 2, as a correction from release 1.0 ("A main reset during a
       commit"). A main reset is swept through every ``clk`` cycle of the
       request's crossing and of the applied flag's, with no ring reset,
       checking each response, its status, data and cycle, and the
       configuration that the next events take.
     - ``top:reset_main`` (request trials −3 to 3, flag trials −2 to 12);
       fault ``cancel_outcome``
   * - R27
     - The scoreboard lets any event switch while a commit is open and a
       snapshot copy any total from its command to its response, so an
       apply unit that arms one event late passes.
     - medium
     - The specification bounds a request's arrival in ``clk`` from the
       ``ring_clk`` edge that samples the command's last byte ("Arrival of
       a request in ``clk``"). The scoreboard requires the first event
       accepted after the arrival to take the tag, and none before it, and
       a copy from the arrival to 48 cycles after it.
     - ``top:commit`` (events at the bound, one event after the events
       stopped); fault ``armed_late``
   * - R28
     - No snapshot reads ``DROPPED_EVENTS`` after the events of cycles 0 to
       3 after a main reset, and the decisions due in the first two cycles
       after the fall are optional, so an input stage that counts four drops
       a reset, or a result stage that loses the second decision, passes.
     - medium
     - The specification states that the decisions of the first two edges
       after the fall appear and none after, and that the events from the
       fall to cycle 3 leave no decision and no count. Both are required.
     - ``top:resets`` (events in every cycle of a main reset, then a
       snapshot; resets one, two and three edges before a decision);
       faults ``ignored_counted``, ``decision_lost``
   * - R29
     - A case line prints its pass text after a failed check, the interval
       check counts registers that failed, lines print before their checks,
       checks compare the scoreboard with a state the scenario forced,
       status compares mask bit 0 (0x03 passes for 0x02), and refused and
       busy data is unchecked.
     - medium
     - Case lines give their own errors and say FAIL, after their checks;
       forced states became per-event checks of the configuration; status
       bytes are compared exactly and the data of refused and busy
       responses is checked. The tile's report lines were given the same
       form.
     - every run of both levels; fault ``refusal_status``
