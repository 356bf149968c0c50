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

Records
-------

* ``runs/tile-synth-1.rst``: the first synthesis and the choice of
  ``NUM_TILES``.
* ``runs/tile-place-1.rst``: the tile's floorplan, slices and placement.
* ``runs/top-place-1.rst``: the top's strips and the slow input path.
* ``runs/tile-route.rst``: the tile's back end, runs 1 to 4, and its
  sign-off.
* ``runs/top-route.rst``: the top's back end, runs 1 to 9, and its
  sign-off, with the routed top in ``runs/topo_top.png``.
* ``runs/bench-top-1.rst``: the commit race that the top testbench found.
