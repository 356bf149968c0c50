Runs
====

Each row is a run that decided something. Setup is worst slack at SS and
hold worst slack at FF, in ps. Overflow is the global router's count of
edges over their derated capacity. DRC counts the router's violations, or
the sign-off deck's where the row says so. The records beside this table
give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth-1``
     - 36fce74
     - tile
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 15,850 cells, 2,276 µm²
   * - ``place-1``
     - f5a4de2
     - tile
     - detailed placement, ideal clocks
     - +40.6
     - 0
     -
     -
     -
     - 17,491 cells, die 102.06 × 51.03 µm
   * - ``place-1``
     - f5a4de2
     - top
     - detailed placement, ideal clocks
     - −14.9
     - −242.4
     -
     -
     -
     - 42,992 cells with 16 tiles, die 258.23 × 478.17 µm
   * - ``route-1``
     - f5a4de2
     - tile
     - routed
     - +26.9
     - 0
     - +2.6
     - 84
     - 0
     - 3,030 µm²
   * - ``route-2``
     - f5a4de2
     - tile
     - routed, sign-off
     - +29.1 (sign-off +45.6)
     - 0
     - +6.4 (sign-off +5.4)
     - 48
     - 0
     - 3,030 µm²
   * - ``route-4``
     - d672826
     - tile
     - routed, sign-off
     - +16.9 (sign-off +40.1)
     - 0
     - +7.9 (sign-off +4.4)
     - 52
     - 0 (deck: 0)
     - 3,035 µm², 17,867 cells, 62.5%; SIGNOFF PASS

   * - ``top-route-9``
     - d173da2
     - top
     - routed, sign-off
     - +86.4 (sign-off)
     - 0
     - +15.8 (sign-off)
     - 0
     - 0 (deck: 0)
     - die 258.23 × 500.58 µm, 129,264 µm²; SIGNOFF PASS

   * - ``top-buffers-A``
     - 053cc83
     - top
     - global route
     - +14.4
     - 0
     - +6.2
     - –
     -
     - 6,086 hold and 17,707 setup cells
   * - ``top-buffers-B``
     - 053cc83
     - top
     - global route
     - +46.5
     - 0
     - +10.1
     - 2 edges
     -
     - 4,227 hold and 6,218 setup cells
   * - ``top-buffers-C``
     - 053cc83
     - top
     - routed, eco
     - +53.6
     - 0
     - +12.5
     - 1 edge
     - 0
     - 29,949 logic cells
   * - ``signoff-1``, attempt 1
     - 96d3056
     - tile, top
     - clean-checkout sign-off
     - tile +40.1, top –
     - 0
     - tile +9.7
     -
     - 0 (deck: 0)
     - tile SIGNOFF PASS; top FAIL (electrical)
   * - ``signoff-1``, attempt 2
     - 52b3704
     - tile
     - clean-checkout sign-off
     - +40.1 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 (deck: 0)
     - 3,038 µm², 17,906 cells, 62.6%; SIGNOFF PASS
   * - ``signoff-1``, attempt 2
     - 52b3704
     - top
     - clean-checkout sign-off
     - +71.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 2 edges
     - 0 (deck: 0)
     - 30,829 logic cells, 4,467 µm²; record renewed, SIGNOFF PASS
   * - ``signoff-1``, attempt 3
     - b0a17d5
     - tile, top
     - clean-checkout sign-off
     - tile +40.1, top +71.4 (sign-off)
     - 0
     - tile +9.7, top +10.8 (sign-off)
     - top 2 edges
     - 0 (deck: 0)
     - both SIGNOFF PASS; layouts equal to attempt 2's
   * - ``release-1.0``
     - fd84308
     - tile, top
     - ``--release`` on attempt 3's layouts
     - tile +40.1, top +71.4
     - 0
     - tile +9.7, top +10.8
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``area-0``
     - working tree before e5eb7cc
     - tile
     - detailed route (scratch build, 4 threads)
     - +16.9 (flow)
     - 0
     -
     - 52 edges over the adjusted capacity
     - 0
     - 1.0's settings in the frozen outline: 3,035.0 µm², 62.5%
   * - ``area-A``
     - working tree before e5eb7cc
     - tile
     - detailed route (scratch, 4 threads)
     - +50.6 (flow)
     - 0
     -
     - 350 edges, all with free tracks
     - 0
     - small sizes free: 2,810.3 µm², 57.9%
   * - ``area-B``, ``-C``, ``-F``
     - working tree before e5eb7cc
     - tile
     - detailed route (scratch, 4 threads)
     - +33.2 to +54.4 (flow)
     - 0
     -
     - 234 to 356 edges, free tracks
     - 0
     - effort high, ICG bar: 56.8 to 57.1%, not taken
   * - ``area-D``, ``-E``
     - working tree before e5eb7cc
     - tile
     - detailed route (scratch, 4 threads)
     - +37.6 to +49.5 (flow)
     - 0
     -
     - 363, 364 edges, free tracks
     - 0
     - input delays; spare slack to area: 57.6%, 57.7%
   * - ``signoff-2``
     - b9f3da8
     - tile, top
     - clean-checkout sign-off
     - tile +59.9, top +51.7 (sign-off)
     - 0
     - tile +10.2, top +12.2 (sign-off)
     - tile 392 edges, free tracks
     - 0 (deck: 0)
     - both SIGNOFF PASS; tile 57.6%, 2,793.7 µm²; every own check passes
   * - ``release-1.1``
     - ef56ac9
     - tile, top
     - ``--release`` on ``signoff-2``'s layouts
     - tile +59.9, top +51.7
     - 0
     - tile +10.2, top +12.2
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``crosstalk-1``
     - 7d7a1a3
     - tile, top, flat
     - crosstalk bound of ``signoff-2``'s layouts
     - bound: tile −70.0, top −244.5, flat −244.8
     - tile −956, top −11,547
     - bound: tile −5.8, top −58.8, flat −23.3
     -
     -
     - release 1.1 on the bound; coupling 56% and 59% of the wire capacitance
   * - ``signoff-3``
     - 7d7a1a3
     - tile, top
     - clean-checkout sign-off
     - tile +48.8, top +63.3 (sign-off); bound tile +3.5, top −3.8, flat +3.5
     - bound top −8.0
     - tile +12.9, top +9.0 (sign-off); bound tile +7.5, top +8.3, flat +8.3
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS; tile 58.8%, 2,853.5 µm²; top 38,760 logic cells
   * - ``release-1.2``
     - 7d7a1a3
     - tile, top
     - ``--release`` on ``signoff-3``'s layouts
     - tile +48.8, top +63.3
     - 0
     - tile +12.9, top +9.0
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``clock-1`` B
     - 6cb88a2
     - top
     - routed rounds, ``CLOCK_TREE = trunk``
     - bound top +0.8 (before the reroute)
     -
     - bound at FF −50.1 (not closed)
     -
     -
     - designed trunks; 43,880 logic cells, 15,657 hold cells; dropped
   * - ``clock-1`` C
     - 6cb88a2
     - top
     - routed rounds, ``CTS_MAX_SKEW = 12``
     - bound top −5.3, flat +3.5
     - bound top −14.2
     - bound top +8.2, flat +8.2
     -
     -
     - 35,490 logic cells, 7,546 hold cells (10,845); taken for release 1.3
   * - ``signoff-4``
     - 0090857
     - tile, top
     - clean-checkout sign-off
     - tile +48.8, top +72.2 (sign-off); bound tile +3.5, top −5.3, flat +3.5
     - bound top −14.2
     - tile +12.9, top +8.9 (sign-off); bound tile +7.5, top +8.2, flat +8.2
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS; tile unchanged; top 35,474 logic cells, 4,779.5 µm²
   * - ``release-1.3``
     - 0090857
     - tile, top
     - ``--release`` on ``signoff-4``'s layouts
     - tile +48.8, top +72.2
     - 0
     - tile +12.9, top +8.9
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release

   * - ``eco-1``
     - ecda5ad
     - tile, top
     - trial metal-only ECO on the working build's final layouts
     - tile +61.7, top +76.1
     - 0
     - tile +11.0, top +9.7
     -
     - 0
     - both SIGNOFF PASS with ``[frozen]``; 0 cells added, removed, moved or resized; 4 nets rerouted at each level
   * - ``signoff-5``
     - c5bb379
     - tile, top
     - clean checkout to sign-off, crosstalk bound and own checks
     - tile +61.7, top +76.1; bound tile +5.1, top −3.3, flat +4.8
     - bound top −11.5
     - tile +11.0, top +9.7 (sign-off); bound tile +10.2, top +7.2, flat +8.3
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS; tile 58.4% with 16.4 µm² of spares; top 36,472 cells, 4,881.0 µm²
   * - ``release-1.4``
     - c5bb379
     - tile, top
     - ``--release`` on ``signoff-5``'s layouts
     - tile +61.7, top +76.1
     - 0
     - tile +11.0, top +9.7
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``eco-2``
     - 72490fa
     - top
     - count of ECO 1 on release 1.4's final layout, before any patch
     -
     -
     -
     -
     -
     - does not fit: 478 new gates needed, 110 spare gates in reach; ECO stopped
   * - ``top-pins-1``
     - 20f94c7
     - top
     - routed, release 1.4's flow on the revised RTL
     - +32.9 (router's timer)
     - 0
     - +11.9
     -
     - 0
     - 934 of 980 pins moved from release 1.4's; pins placed from 1.4's file from then on
   * - ``top-rounds-1``
     - 43a737e
     - top
     - routed, four and five repair rounds
     - +62.3 (four), +67.1 (five); bound −79.4 (four), −36.8 (five)
     - bound −1,789.5, −2,075.7
     - bound +0.5 (four), +2.0 (five)
     - 6
     - 0
     - the fifth round repairs a broadcast path left by the fourth's rerouting
   * - ``bench-top-2``
     - 852d940
     - top
     - testbench of the snapshot clear
     -
     -
     -
     -
     -
     - new bench fails on 1.4's RTL (0 of 8), 1.4's bench fails on the new RTL only where the change alters the value; five faults caught
   * - ``signoff-6``
     - 654c19e
     - tile, top
     - clean checkout to sign-off, crosstalk bound and own checks
     - tile +61.7, top +67.1; bound tile +5.1, top −36.8, flat −2.1
     - bound top −2,075.7
     - tile +11.0, top +7.9 (sign-off); bound tile +10.2, top +2.0, flat +7.4
     - 6
     - 0 (deck: 0)
     - both SIGNOFF PASS; tile byte for byte 1.4's; top 38,514 cells, 5,080.1 µm², pins and outline of 1.4
   * - ``trial-1.5``
     - 654c19e
     - top
     - trial metal-only ECO on release 1.5's top, trial configuration
     - +67.1
     - 0
     - +7.9
     -
     - 0 (deck: 0)
     - SIGNOFF PASS topo_top_trial, ``frozen`` passed, 4 nets rerouted
   * - ``release-1.5``
     - 654c19e
     - tile, top
     - ``--release`` on ``signoff-6``'s layouts
     - tile +61.7, top +67.1
     - 0
     - tile +11.0, top +7.9
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``clock-2`` h1
     - 5bf1931
     - top
     - final, hold padded ahead of routing only for misses over 30 ps
     - bound −84.1
     -
     - bound +12.0
     -
     - 0
     - 7,220 hold cells; the default routed repair padded most back
   * - ``clock-2`` h2 to h6
     - 5bf1931
     - top
     - routed rounds with near paths routed first and a clean round
     - bound +0.8 to +20.4 (flow)
     -
     - bound −10.1 to +9.4 (flow)
     -
     - 0
     - no clean round, or cycling at 3 ps; hold cells taken out came back
   * - ``clock-2`` t1
     - 5bf1931
     - top
     - designed trunks with the new repair, 12 rounds
     - bound −54.6 (flow)
     -
     - bound −14.5 (flow)
     -
     -
     - 49,961 logic cells, 18,089 hold cells; stopped
   * - ``clock-2`` h8
     - 5bf1931
     - top
     - final, repair of missed ends only
     - bound +30.8
     - 0
     - bound −3.7
     -
     - 0
     - 2,284 hold cells; object inputs short on sign-off's reference
   * - ``clock-2`` h9
     - 596f758
     - top
     - final, inputs padded against a reference 15 ps earlier
     - +64.1; bound +11.8
     - 0
     - +10.0; bound +5.1
     -
     - 0
     - 2,256 hold cells; taken for release 1.6
   * - ``signoff-7``
     - ad36f29
     - tile, top
     - clean checkout to sign-off, crosstalk bound and own checks
     - tile +61.7, top +64.1; bound tile +5.1, top +11.8, flat +4.8
     - 0
     - tile +11.0, top +10.0 (sign-off); bound tile +10.2, top +5.1, flat +5.1
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, exit 0 in 47 min 44 s; tile byte for byte 1.5's; top 31,298 cells, 2,256 hold cells, 4,611.8 µm²
   * - ``trial-1.6``
     - ad36f29
     - top
     - trial metal-only ECO on release 1.6's top, trial configuration
     - +64.1
     - 0
     - +10.0
     -
     - 0 (deck: 0)
     - SIGNOFF PASS topo_top_trial, ``frozen`` passed, 4 nets rerouted
   * - ``release-1.6``
     - ad36f29
     - tile, top
     - ``--release`` on ``signoff-7``'s layouts
     - tile +61.7, top +64.1
     - 0
     - tile +11.0, top +10.0
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release
   * - ``bench-tile-1``
     - 27bed7b
     - tile
     - testbench with the specification's own figures
     -
     -
     -
     -
     -
     - fault ``tile_output_stage`` caught (passed the earlier testbench); 30 of 30 mutants, 20 of 20 control
   * - ``bench-top-3``
     - 09f07f5
     - top
     - testbench of the release 1.7 specification
     -
     -
     -
     -
     -
     - 13 of 13 faults caught (the earlier testbench passed 7 of the 8 new); all runs 31.8 s
   * - ``signoff-8``
     - e058f05
     - tile, top
     - clean checkout to sign-off, crosstalk bound and own checks
     - tile +61.7, top +64.1; bound tile +5.1, top +11.8, flat +4.8
     - 0
     - tile +11.0, top +10.0 (sign-off); bound tile +10.2, top +5.1, flat +5.1
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, exit 0 in 58 min 26 s; layouts byte for byte release 1.6's; 14 of 14 faults caught
   * - ``release-1.7``
     - e058f05
     - tile, top
     - ``--release`` on ``signoff-8``'s layouts
     - tile +61.7, top +64.1
     - 0
     - tile +11.0, top +10.0
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release; the top's first attempt at ``-j 10`` killed out of memory in its faults
   * - ``interface-1``
     - 1714469
     - top
     - probe of the host interface's timing on the RTL, 16 and 12 tiles
     -
     -
     -
     -
     -
     - every figure that release 1.8 states seen in 82 simulations; judges nothing
   * - ``signoff-9``
     - c525b8d
     - tile, top
     - clean checkout to sign-off, crosstalk bound and own checks
     - tile +61.7, top +64.1; bound tile +5.1, top +11.8, flat +4.8
     - 0
     - tile +11.0, top +10.0 (sign-off); bound tile +10.2, top +5.1, flat +5.1
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, exit 0 in 69 min 40 s; final DEFs byte for byte release 1.7's; four-state reset passes on both final netlists
   * - ``release-1.8``
     - c525b8d
     - tile, top
     - ``--release`` on ``signoff-9``'s layouts
     - tile +61.7, top +64.1
     - 0
     - tile +11.0, top +10.0
     -
     - 0 (deck: 0)
     - both SIGNOFF PASS, release

Records
-------

* ``runs/tile-synth-1.rst``: the first synthesis and the choice of
  ``NUM_TILES``.
* ``runs/tile-place-1.rst``: the tile's floorplan, slices and placement.
* ``runs/top-place-1.rst``: the top's strips and the slow input path.
* ``runs/tile-route.rst``: the tile's back end, runs 1 to 4, and its
  sign-off.
* ``runs/top-route.rst``: the top's back end, runs 1 to 9, and its
  sign-off.
* ``runs/top-buffers.rst``: the causes of the top's repair cells, and runs
  A to C that cut them.
* ``runs/signoff-1.rst``: the clean-checkout sign-off, its two attempts,
  worst paths and own checks, and the release runs.
* ``runs/bench-top-1.rst``: the commit race that the top testbench found.
* ``runs/tile-area-1.rst``: where the tile's area went in release 1.0, the
  synthesis settings one at a time, and runs 0 and A to F that recovered it.
* ``runs/signoff-2.rst``: the clean-checkout sign-off of release 1.1, its
  figures, worst paths and release runs.
* ``runs/crosstalk-1.rst``: release 1.1 on the crosstalk bound, the
  coupling by net class, and runs A to G of the cures.
* ``runs/signoff-3.rst``: the clean-checkout sign-off of release 1.2, its
  figures on the bound and its release runs.
* ``runs/clock-1.rst``: the clock trees of both levels, the clock's share of
  the power and the hold cells by class, with what each class's hold need
  is made of, in release 1.2, and runs A to G of release 1.3's clock tree.
* ``runs/signoff-4.rst``: the clean-checkout sign-off of release 1.3 and
  its release runs.
* ``runs/eco-1.rst``: the trial metal-only ECO of each level, its patch,
  rerouted nets, frozen figures and timing.
* ``runs/signoff-5.rst``: the clean-checkout sign-off of release 1.4, the
  top's routed rounds, the clock and hold cells against release 1.3, and
  the release runs.
* ``runs/eco-2.rst``: the count of ECO 1 (counters cleared by the
  snapshot) on release 1.4's top, which stopped it before any patch.
* ``runs/bench-top-2.rst``: the top's testbench for the snapshot clear of
  release 1.5, its faults and its runs on release 1.4's RTL.
* ``runs/signoff-6.rst``: the clean-checkout sign-off of release 1.5, its
  figures against release 1.4 and the causes of those that moved.
* ``runs/clock-2.rst``: release 1.5's clock insertion traced stage by stage,
  why its units spread, its hold cells by the stage that added them and
  those its layout no longer needed, the routed rounds' reroutes, and the
  builds of release 1.6.
* ``runs/signoff-7.rst``: the clean-checkout sign-off of release 1.6, its
  figures against release 1.5 and the release runs.
* ``runs/bench-tile-1.rst``: the tile's testbench with the specification's
  own figures, and its fault.
* ``runs/bench-top-3.rst``: the top's testbench rewritten from release
  1.7's specification, its sweeps of a main reset, its faults, coverage and
  mutants.
* ``runs/signoff-8.rst``: the clean-checkout sign-off of release 1.7, which
  rebuilt release 1.6's layouts byte for byte, and the release runs.
* ``runs/interface-1.rst``: the response times, handshake edges and reset
  windows that release 1.8 states in the interface specification, read
  from the RTL and seen in a probe at 16 and 12 tiles.
* ``runs/signoff-9.rst``: the clean-checkout sign-off of release 1.8, the
  first to run the four-state reset check on both final netlists, and the
  release runs.
