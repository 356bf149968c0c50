Tile testbench 1: the specification's figures
=============================================

The tile's testbench imported the RTL's package ``topo_pkg`` and checked
each result's latency and the spacing of its own events against the
package's ``TILE_LATENCY`` and ``EVENT_SPACING``. A tile with one more
register stage on its results and ``TILE_LATENCY`` moved to 57 therefore
passed every run. Its latency figure of 57 also lies within the tile's
goal of at most 64 cycles, so no other check saw it.

The testbench now imports nothing from the RTL. It holds its own figures,
typed from the interface specification:

======================== ===== ================================================
Constant                 Value Section of the interface specification
======================== ===== ================================================
``LATENCY_CYCLES``       56    "Clocks, cycles and latency", latency of
                               ``topo_tile``; "Tile ports", ``res_valid``
``EVENT_SPACING_CYCLES`` 24    "Tile ports", the spacing of events at a tile
``OBJECT_DATA_BITS``     206   "Tile ports", ``obj_data[205:0]``
``CONDITION_BITS``       8     "Tile ports", ``res_cond[7:0]``
``MASS_BITS``            24    "Tile ports", ``res_mass[23:0]``
``RING_BYTE_BITS``       8     "Tile ports", ``ring_in_data[7:0]`` and
                               ``ring_out_data[7:0]``
``SCAN_CHAINS``          16    "Tile ports", ``scan_in[15:0]`` and
                               ``scan_out[15:0]``
======================== ===== ================================================

The testbench uses no op code, register address or status bit. The ring
bytes it sends and expects, and the expected results, come from the
reference model's records, whose fields are now named in the testbench as
well.

Checks
------

No check was removed, and none was found wrong against the specification.
The checks of reset values start at the first edge that samples a reset
low, which is earlier than the "last cycle of its reset" of "Resets". They
are kept, because the same section has the tile's ``rst_n`` clear every
``clk`` register and "Tile ports" has every output come from a register.

These checks changed:

======================================== =============================== ==============================
Check                                    Before                          Now
======================================== =============================== ==============================
latency of each result, and a result     ``TILE_LATENCY`` of the RTL     56 cycles
missing in its cycle
spacing of the testbench's own events    assertion on ``EVENT_SPACING``, 24 cycles, a counted error
                                         outside the error count
``res_valid``, ``res_cond``,             assertion outside the error     a counted result error
``res_mass`` unknown after a reset       count
``ring_out_valid`` unknown after a ring  assertion outside the error     a counted ring error
reset                                    count
reset and idle values of the results,    counted in the total only       also counted as result errors
unexpected and missing results
``ring_out_valid`` after the last        counted in the total only       also counted as ring errors
record, unknown ``ring_out_data``
======================================== =============================== ==============================

An assertion's ``$error`` failed the run but was not counted, so the
testbench could print "0 errors" and ``BENCH PASS`` after it. Every check
now counts in its part: results, ring or stimulus (the event schedule, the
spacing and the watchdog).

Report lines
------------

A progress or summary line gives the errors of its part and ends in FAIL
when there are any. On the clean RTL the workload run prints:

::

    topo_tile_tb: 200 results checked, 0 errors in results
    topo_tile_tb: all events sent and ring records done, 0 errors so far, draining
    topo_tile_tb: results: 388 events sent, 388 results checked, 0 errors
    topo_tile_tb: ring: 188 ring records, 160 ring bytes checked, 0 errors
    topo_tile_tb: stimulus: 0 stall cycles, 0 errors
    topo_tile_tb: 0 errors, 0 in results, 0 in the ring, 0 in the stimulus
    FIGURE latency_cycles 56
    FIGURE latency_spread_cycles 0
    FIGURE event_interval_cycles 24
    BENCH PASS

The ``FIGURE`` lines and the closing ``BENCH PASS`` or ``BENCH FAIL`` are
as before. The checks run on falling clock edges, so the verdict is now
given on a ``clk`` rising edge that no ``ring_clk`` edge shares, and no
check can run after it in the same time step. This ends each run less
than one ``clk`` cycle later.

The stimulus is unchanged. Both testbenches were built with a monitor
that prints the inputs at every edge of both clocks, and the nine runs
gave the same lines, except for the one ``clk`` edge at the end.

The fault
---------

The fault ``tile_output_stage`` adds a register stage after the tile's
result register (``res_valid``, ``res_cond``, ``res_mass``) and moves
``TILE_LATENCY`` to 57. It was applied with ``patch -p1`` in a copy of the
repository, and ``signoff run signoff/topo_tile.toml --only design,bench``
was run there with each testbench:

=================== =========================== ===============================
Testbench           Clean RTL                   RTL with the fault
=================== =========================== ===============================
before this change  pass, 9 of 9 runs,          pass, 9 of 9 runs,
                    ``bench_latency_cycles=56`` ``bench_latency_cycles=57``
now                 pass, 9 of 9 runs,          fail, 0 of 9 runs
                    ``bench_latency_cycles=56``
=================== =========================== ===============================

The earlier testbench's workload run on the fault:

::

    topo_tile_tb: 0 errors, 0 of them in results and 0 in ring bytes
    FIGURE latency_cycles 57
    BENCH PASS

The new testbench fails every run in the cycle in which the first result
is due, and then on its latency:

::

    topo_tile_tb: ERROR at clk cycle 61, ring cycle 6: no result for event 0 sent at cycle 5
    topo_tile_tb: ERROR at clk cycle 62, ring cycle 6: event 0: latency 57 cycles, expected 56
    topo_tile_tb: 776 errors, 776 in results, 0 in the ring, 0 in the stimulus, FAIL

The fault is entered in the tile's sign-off configuration, and its
``faults`` check catches it with the workload run:

::

    PASS  faults       1 of 1 items passed, 54 s
    tile_output_stage: caught by bench:run/test=workload: BENCH FAIL, after:
    topo_tile_tb: ERROR at clk cycle 61, ring cycle 6: no result for event 0 sent at cycle 5

The new testbench on the RTL
----------------------------

::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        13 of 13 items passed, 17 s
    figures: bench_latency_cycles=56 bench_latency_spread_cycles=0 bench_event_interval_cycles=24

The bench check took 17 to 20 s in four runs, mostly to build the
simulator. In a copy of the repository under ``/tmp``, both testbenches
took 10 s, and the nine runs simulate for 0.77 s together (0.69 s
before).

Coverage, mutants and netlists
------------------------------

::

    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 57 s
    PASS  gatesim      18 of 18 items passed, 74 s

Line coverage is 99.92% (1,179 of 1,180) and branch coverage 99.87% (779
of 780). The one point left is the default arm of the cosine table, which
no Δφ of 0 to 128 steps reaches. All 30 drawn mutants and all 20 control
mutants are caught, and no mutant survives:

::

    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

The mutant set aside ties a clock gate's test pin to 0, its value in
functional mode, where ``scan_en`` is 0.

Every run passes on the synthesized and on the final netlist in
``build/tile/``, which were not rebuilt, from three random starts and from
all ones.

================================ ========================= =====================================================================
Figure                           Value                     Command
================================ ========================= =====================================================================
latency, spread, event interval  56, 0, 24 cycles          ``signoff run signoff/topo_tile.toml --only design,bench --out
                                                           build/signoff/tile_bench``
bench check                      17 s, 9 runs              same
fault caught                     1 of 1                    ``signoff run signoff/topo_tile.toml --only faults --out
                                                           build/signoff/tile_faults -j 2``
line and branch coverage         99.92%, 99.87%            ``signoff run signoff/topo_tile.toml --only
                                                           design,bench,coverage,mutants --out build/signoff/tile_mutants -j 4``
mutants caught                   30 of 30, control 20 of   same
                                 20
gate-level runs                  18 of 18 items            ``signoff run signoff/topo_tile.toml --only gatesim --out
                                                           build/signoff/tile_gatesim -j 4``
================================ ========================= =====================================================================

Not run or not covered
----------------------

* No full sign-off was run. Timing, layout, power and the other checks
  were left out, and the sign-off record was not renewed. Its bench figures
  are unchanged.
* The expected results, the ring bytes and the placing of events still
  come from the reference model, which holds its own latency and spacing of
  56 and 24. They do not follow the RTL, but a fault in the model that the
  RTL shares would pass.
* The testbench never sends events closer than 24 cycles, so what a tile
  does with them is left to the tile's own assertion.
* ``scan_out`` is not checked, since the specification gives no value for
  it in functional mode.
