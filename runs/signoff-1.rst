Clean-checkout sign-off
=======================

``make signoff`` was run from a fresh clone with an empty ``build/`` folder,
at ``FLOW_THREADS=8`` and 8 sign-off threads, in the background. It builds
both levels from the RTL to GDS, signs each off, runs flat timing across the
levels, the scan shift check on the final netlists and the four-state reset
check on the RTL and the synthesized netlists, and the floorplan, slice and
Vt checks on the final layouts.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Result
     - Fix
   * - 1
     - 96d3056
     - tile PASS; top FAIL on ``electrical`` (stopped after it)
     - ``52b3704``: scan_en repaired with the enable switching, ports
       buffered and kept
   * - 2
     - 52b3704
     - tile PASS; top FAIL on ``record`` alone; flat timing, scan shift and
       reset checks pass; tile utilization fails (listed)
     - ``--record`` runs of both levels, renewed ``runs/signoff.csv``
   * - 3
     - b0a17d5
     - tile PASS; top PASS; flat timing, scan shift and reset checks pass;
       tile utilization fails (listed)
     - none; release runs at fd84308

Attempt 1 failed the top's electrical check on two counts:

::

    fail slew/func/SS: 70 pins over; worst load_slew11239/A 0.4397 ns (at most 0.32),
         u_result.count[146]$_SDFF_PP0_/SE 0.4229 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         ring_rst_n, scan_out[11], scan_out[12], scan_out[13]

Both follow from turning off the router's crosstalk cures
(``runs/top-buffers.rst``), which had buffered these nets before. The
top's repairs held ``scan_en`` constant by case analysis, so its tree was
never repaired for slew, and later repairs took out port buffers that gain
no time. The top now repairs with ``scan_en`` switching, as the tile does,
buffers outputs at their pins and keeps every cell at a port.

Attempt 2 took 44 min 54 s of wall time, with two other sign-off runs on
the machine for most of it. The top failed only the record check, because
its figures moved with the new flow:

::

    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 4467.3, recorded as 6101.4 (within 122)
            fail wire_length_um: 5.6143e+05, recorded as 5.7917e+05 (within 1.16e+04)
    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL topo_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna,
            rebuilt, faults

Both levels were then signed off with ``--record`` on attempt 2's layouts,
and ``runs/signoff.csv`` comes from those runs. Attempt 3, from a new
clone at b0a17d5 with the renewed record, gave both levels SIGNOFF PASS in
51 min 10 s (with a release run beside it), on layouts whose final DEFs
are byte for byte those of attempt 2. ``make signoff`` still ends with an
error, from the one listed own check:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    timing of flat: SS setup wns 16.8 tns 0.0 hold wns 27.6 tns 0.0
    timing of flat: FF setup wns 267.4 tns 0.0 hold wns 10.7 tns 0.0
    scan_shift: topo_top PASS, 16 chains and 76354 scan flops shifted
    check: FAIL, utilization 62.6% (cells, taps and macros over the core), target 58% +- 1

The figures below are those of attempts 2 and 3.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels at commit
fd84308, which adds the faster top testbench to b0a17d5, on attempt 3's
layouts:

::

    SIGNOFF PASS topo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS topo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's bench, coverage, mutants and gate-level checks ran there on the
new testbench, and its workload gives 133.4 mW, within the record's 2% of
132.8 mW. An earlier release run of the top at b0a17d5, on attempt 2's
layouts, also passed.

Figures
-------

============================== ============================ ================================
Figure                         ``topo_tile``                ``topo_top``
============================== ============================ ================================
setup slack, SS                +40.1 ps                     +71.4 ps
hold slack, FF                 +9.7 ps                      +10.8 ps
static IR drop, VDD / VSS      0.41% / 0.38% (limit 1%)     0.93% / 0.70% (limit 2%)
power                          8.15 mW                      132.8 mW
cells                          16,100 synthesized,          20,711 synthesized,
                               17,906 logic cells           30,829 logic cells
die                            102.06 × 51.03 µm, 5,208 µm² 258.23 × 500.58 µm, 129,264 µm²
clock skew, SS                 14.4 ps                      51.6 ps
============================== ============================ ================================

Flat timing through the routed tiles (``make flat-top``) gives setup
+16.8 ps at SS and hold +10.7 ps at FF. The scan shift check passes on all
16 chains of both final netlists (tile 261 to 274 flops, top 4,589 to
4,797 with the tiles), and the four-state reset check on the RTL and the
synthesized netlists of both levels.

Hold repair on the routed wires (the ``eco`` stage):

====== ========== =========== ================= =================================
Level  Cells      Nets        Hold before, FF   Hold after, FF (flow's extraction)
       added      rerouted
====== ========== =========== ================= =================================
tile   39         78          +7.9 ps           +10.7 ps
top    151        302         +10.9 ps          +10.9 ps
====== ========== =========== ================= =================================

Own checks on the final layouts
-------------------------------

::

    check: FAIL, utilization 62.6% (cells, taps and macros over the core), target 58% +- 1
    slices: 2795 of 2795 registers within 2 um of their sites (100.0%)
    slices: 164 words, 0 out of bit order, 0 overlapping bands
    vt share: pass, SLVT 4.9% of 17906 cells, limit 28%
    check: pass, 22 channels between 16 macros, 9.642 to 9.720 um against 10 um
    check: pass, 0 routed signal nets with wires or vias outside M1 to M7
    check: pass, VDD straps 41 on M8, 20 on M9
    vt share: pass, SLVT 2.8% of 30813 cells, limit 28%

Every check passes but the tile's utilization. The outline was frozen at
RTL freeze from the placed cell area at 58% of the core, and the locked die
area keeps it there. The clock tree, hold and repair cells then add 4.5
points (2,923 µm² placed, 3,056 µm² routed). Meeting 58% at the final
layout would take 5.7% less cell area than the RTL needs, so the miss is
listed in ``signoff/pending`` with its figure.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each level, from
the sign-off reports of attempt 2. The shift mode's setup paths run at
the 10 ns shift clock and are far from critical; its hold paths are the
same as the functional mode's.

Tile, setup at SS (func):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Part of the design
   * - +40.1
     - ``u_compare.windows[258]`` to ``stage1_hit[4]``
     - window bound into the first compare
   * - +42.9
     - ``u_pair_engine.stage6_mantissa[9]`` to ``stage7_partial_hl_high[17]``
     - 24-bit mantissa into the partial products of the mass multiply
   * - +43.4
     - ``u_compare.windows[154]`` to ``stage1_hit[2]``
     - window bound into the first compare
   * - +46.2
     - ``u_compare.windows[310]`` to ``stage1_hit[5]``
     - window bound into the first compare
   * - +47.7
     - ``u_pair_engine.stage6_mantissa[20]`` to ``stage7_partial_lh_high[17]``
     - 24-bit mantissa into the partial products of the mass multiply


Tile, hold at FF: +9.7 ps ``cfg_apply`` to ``u_event_buffer.input_apply``,
then +10.1 to +10.3 ps from ``obj_data`` and ``scan_in`` to the event
buffer's input registers. All five are input ports, timed with a minimum
delay of 0 against the mean clock arrival.

Top, setup at SS (func):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Part of the design
   * - +71.4
     - ``u_result.count_trigger[15]`` to ``u_counters.rate_before[511]``
     - trigger into the rate counters
   * - +73.3
     - ``u_result.trigger_apply`` to ``u_result.count[111]``
     - apply strobe of a tagged event, which restarts the 16 prescaler counts
   * - +73.5
     - ``u_result.trigger_apply`` to ``u_result.count[113]``
     - same
   * - +74.6
     - ``u_result.trigger_apply`` to ``u_result.count[100]``
     - same
   * - +74.6
     - ``u_result.trigger_apply`` to ``u_result.count[106]``
     - same


Top, hold at FF: +10.8 ps ``u_input.spacing_met`` to ``input_valid`` (the
24-cycle acceptance rule), +12.6 ps ``u_result.count[365]`` to
``count[366]``, +12.9 ps ``u_result.readout[88]`` to ``readout[455]``, and
+13.0 and +13.3 ps ``u_input.event_data`` to ``u_broadcast.west_data``.

To gain setup margin next: in the tile, compare the window bounds a stage
earlier (the bounds are static between commits, so their comparison
against the ΔR² and mass inputs could start from a precomputed carry
chain), and split the mantissa multiply's partial products over two
stages; at the top, copy ``trigger_apply`` by tile group so that its buffer
tree to the 384 count registers is shallower. To gain hold margin, pad the input registers
of both levels a little more in the eco stage, since flat timing reads hold
inside a tile a few ps worse than the tile alone.

Flat timing against the tile's own sign-off
-------------------------------------------

Flat timing's worst setup path (+16.8 ps) is the tile's own
``u_compare.windows[258]`` to ``stage1_hit[4]`` in ``g_tile[15]``, within
0.1 ps of the same path in every other tile, and the tile's sign-off reads
it at +40.1 ps. The 23 ps do not come from the hierarchy: the
flow's own final report of the tile alone reads the same path at +16.9 ps.
Flat timing runs in the router's timer on the router's extraction, and
sign-off in OpenSTA on its own OpenROAD extraction. Read back in OpenSTA
with the router's SPEF (``make handoff-files`` on the layout of run
``route-4``, whose cells and wires this tile keeps but for the eco
stage's hold cells), the tile gives +30.2 ps, so about 10 ps come from
the extraction (the router's gives 9% more capacitance) and about 13 ps
from the router's timer. Flat timing is therefore pessimistic against
sign-off, and the hand-off SPEF is extracted as sign-off extracts it.

What was not run: the top's abstract and timing views, which the sign-off
does not read, are built by ``make handoff``, not by ``make signoff``.
