Trial metal-only ECO 1 (release 1.4)
====================================

The metal-only ECO stage was tried at each level on release 1.4's final
layouts with a patch that keeps the function: two spare inverters of the
nearest island put in front of a register with setup slack to spare. The
patched layouts are variants beside the release build and are not
released. Each was judged by the level's trial configuration, which
includes the level's sign-off configuration and its locked limits and adds
``[frozen]`` with the release layout as start, keeping the base layers,
pins and outline.

Patches
-------

``eco/tile/trial.patch`` re-drives the data input of
``u_pair_engine.stage3_et_product[6]``, 2.4 µm from island 0, through
``spare_i00_g00`` and ``spare_i00_g01`` (``INVx2``, LVT).
``eco/top/trial.patch`` does the same for ``u_result.factor_active[269]``,
0.7 µm from island 11, with ``spare_i11_g00`` and ``spare_i11_g01``
(``INVx2``, LVT). Each patch creates two nets, takes both inverters' inputs
off the island's tie-low net and the register's data input off its net::

    net eco_trial_inverted
    net eco_trial_restored
    disconnect spare_i00_g00 A
    connect spare_i00_g00 A @u_pair_engine.stage3_et_product\[6\]$_DFF_P_/D
    connect spare_i00_g00 Y eco_trial_inverted
    disconnect spare_i00_g01 A
    connect spare_i00_g01 A eco_trial_inverted
    connect spare_i00_g01 Y eco_trial_restored
    disconnect u_pair_engine.stage3_et_product\[6\]$_DFF_P_ D
    connect u_pair_engine.stage3_et_product\[6\]$_DFF_P_ D eco_trial_restored

========= ============================================================ ==========================
Level     Nets routed again                                            Stage run time
========= ============================================================ ==========================
tile      ``_09972_``, ``eco_trial_inverted``, ``eco_trial_restored``,  11 s with the GDS, 8 threads
          ``spare_i00_lo``
top       ``_20705_``, ``eco_trial_inverted``, ``eco_trial_restored``,  17 s with the GDS, 8 threads
          ``spare_i11_lo``
========= ============================================================ ==========================

The router's detailed route ended with no violation at both levels, and its
antenna check found none.

Sign-off
--------

::

    signoff run signoff/topo_tile_trial.toml -D layout=build/tile_trial --record --out build/signoff/tile_trial -j 8
    signoff run signoff/topo_top_trial.toml -D layout=build/top_trial --record --out build/signoff/top_trial -j 8

    SIGNOFF PASS topo_tile_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS topo_top_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs pass ``frozen`` (``base_layers``, ``pins`` and ``outline``), the
equivalence check (``equiv``) against the synthesized netlist and the RTL
check (``rtl``). The tile's run took 5 min 51 s, the top's 33 min.

The first tile run without ``--record`` passed every check but the record,
which has no row for a new configuration name until one is written. The
rows of ``topo_tile_trial`` and ``topo_top_trial`` in ``runs/signoff.csv``
come from the runs above.

Frozen figures from the reports:

========================= ================ ================
Figure                    tile             top
========================= ================ ================
``base_layers``           pass, 0 changes  pass, 0 changes
``pins``                  pass, 0 changes  pass, 0 changes
``outline``               pass, 0 changes  pass, 0 changes
cells added               0                0
cells removed             0                0
cells resized             0                0
cells moved               0                0
nets rerouted             4                4
========================= ================ ================

Timing
------

The worst slacks do not move, since the patched registers are far from
them. The patched endpoints, timed in OpenSTA on sign-off's extraction of
each layout with the functional SDC (without sign-off's derates), in ps:

=============================================== ======== ======== ======== ========
Endpoint                                        Setup SS Hold SS  Setup FF Hold FF
=============================================== ======== ======== ======== ========
tile, release                                   +735.5   +84.3    +827.3   +39.1
tile, trial                                     +699.6   +109.8   +811.1   +51.6
top, release                                    +572.2   +223.4   +744.5   +113.1
top, trial                                      +553.6   +237.8   +734.5   +120.8
=============================================== ======== ======== ======== ========

Sign-off's worst slacks (setup SS, hold FF):

========= ==================== ====================
Level     Release              Trial
========= ==================== ====================
tile      +61.7, +11.0 ps      +61.7, +11.0 ps
top       +76.1, +9.7 ps       +76.1, +9.7 ps
========= ==================== ====================

Not checked
-----------

The trial patches keep the function, so the equivalence and RTL checks
compare them with the unchanged synthesized netlist and RTL. A functional
patch would also need its new netlist as ``files.synth``. The trial
configurations keep the base layers, pins and outline, but not the wires
of untouched nets: the router may move neighbours of the rerouted nets.

Release 1.5
-----------

The top's trial was made again on release 1.5's top, the base that ships.
``u_result.factor_active[269]`` moved from beside island 11 to
(244.350, 280.800) µm, so ``scripts/trial_patch.py`` wrote the patch again
at the nearest island, 02, 10.7 µm away, with ``spare_i02_g00`` and
``spare_i02_g01``. On release 1.4's layout the same script writes the
committed 1.4 patch. ``make eco-top ECO_PATCH=eco/top/trial.patch``
routed four nets again (``_20626_``, ``eco_trial_inverted``,
``eco_trial_restored``, ``spare_i02_lo``) with no violation and no
antenna finding, and kept every cell in place.

::

    signoff run signoff/topo_top_trial.toml -D layout=build/top_trial --record --only size,placement,routing,power,slack,constrained,exceptions,frozen
    PASS  frozen       3 of 3 items passed, 113 s
    signoff run signoff/topo_top_trial.toml -D layout=build/top_trial --out build/signoff/top_trial_full -j 8
    SIGNOFF PASS topo_top_trial: 32 passed; not applicable: antenna, rebuilt

The trial configuration passes on release 1.5's top with the base layers,
pins and outline of its release layout frozen, so the metal-only stage is
proven on the base that ships. The figures of its first run were recorded
with ``--record`` and the figure checks only; the whole run that followed
passed the record check against them. Sign-off's worst slacks are those of
the release (setup +67.1 ps at SS, hold +7.9 ps at FF).

Release 1.6
-----------

The top's trial was made again on release 1.6's top. The placement did not
change, so ``scripts/trial_patch.py`` wrote the committed patch again
(``u_result.factor_active[269]`` at (244.350, 280.800) µm, island 02,
10.7 µm). ``make eco-top ECO_PATCH=eco/top/trial.patch`` routed the same
four nets again with no violation and no antenna finding.

::

    signoff run signoff/topo_top_trial.toml -D layout=build/top_trial --record --only size,placement,routing,power,slack,constrained,exceptions,frozen
    PASS  frozen       3 of 3 items passed, 76 s
    signoff run signoff/topo_top_trial.toml -D layout=build/top_trial --out build/signoff/top_trial_full -j 6
    PASS  frozen       3 of 3 items passed, 81 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS topo_top_trial: 32 passed; not applicable: antenna, rebuilt

The trial configuration passes on release 1.6's top with the base layers,
pins and outline of its release layout frozen. Sign-off's worst slacks are
those of the release (setup +64.1 ps at SS, hold +10.0 ps at FF).
