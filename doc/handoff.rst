Hand-off views
==============

Photinia-TOPO goes to chip integration as two hardened ASAP7 blocks,
``topo_tile`` and ``topo_top``, whose top holds 16 placed tiles. For each
block you get its layout, abstract, timing views, netlists, parasitics and
constraints, all taken from the final databases that sign-off judged. The
constraints are written out by the timer as plain SDC and read back in a
fresh timing session before the files are listed in a manifest. The
integration guide (``doc/integration.rst``) gives the outline, pins,
clocks, budgets and test modes that these files carry.

Making the hand-off
-------------------

You run the targets from the project root. ``HANDOFF_DIR`` names the
folder (default ``build/handoff``), and ``FLOW_THREADS`` the threads of
the router and OpenROAD.

========================== ==================================================================
Command                    Result
========================== ==================================================================
``make handoff``           the GDS and views stages of both levels brought up to date, then
                           ``make handoff-files``
``make handoff-files``     the files of both levels written from the layouts as they stand,
                           read back, and listed in ``MANIFEST``
``make handoff-check``     the constraints of a written hand-off read back again, without
                           writing anything else
========================== ==================================================================

``make handoff`` runs every flow stage whose inputs have changed, which can
mean a full rebuild of both levels. ``make handoff-files`` runs no flow
stage and takes about five minutes on four threads, so you can use it on
layouts that are already built. The rules stand in ``flow/handoff.mk``.

Files
-----

In the table ``DESIGN`` is ``topo_tile`` or ``topo_top``, and ``BUILD``
is the level's build folder (``build/tile`` or ``build/top``).

=============================== ============================================ =================================================
File                            Contents                                     Written by
=============================== ============================================ =================================================
``DESIGN.gds``                  the layout with the cells' own layouts       ``scripts/gds_merge.py`` in the ``gds`` stage
                                merged in, and the tiles' at the top         (KLayout), copied from ``BUILD/final.gds``
``DESIGN.lef``                  abstract with signal pins, supply pins and   ``write_abstract_lef -bloat_occupied_layers`` in
                                obstructions                                 ``flow/DESIGN/views.tcl`` (router, ``views``
                                                                             stage), copied
``DESIGN_ss.lib``,              timing views at SS, TT and FF, each          ``write_timing_model`` in ``flow/DESIGN/views.tcl``,
``DESIGN_tt.lib``,              written in a session of its own              one router session a corner, copied
``DESIGN_ff.lib``
``DESIGN.v``                    final netlist without taps, fillers and      ``write_verilog -remove_cells $PHYSICAL_CELLS``
                                decaps, for timing and simulation            in ``flow/DESIGN/final.tcl`` (router, ``final``
                                                                             stage), copied from ``BUILD/final.v``
``DESIGN_physical.v``           final netlist with every cell, physical      ``write_verilog -include_pwr_gnd`` in
                                ones too, and the ``VDD`` and ``VSS``        ``flow/common/handoff/netlist.tcl`` (router)
                                connections, for LVS and power-aware checks
``DESIGN.spef``                 parasitics of the routed wires, for SS, TT   ``extract_parasitics`` in
                                and FF alike                                 ``flow/common/extract.tcl`` (OpenROAD)
``DESIGN_func.sdc``,            constraints of the functional and scan       ``write_sdc`` in ``flow/common/handoff/sdc.tcl``
``DESIGN_shift.sdc``            shift modes                                  (router), one session a mode
``reports/DESIGN_MODE_CORNER``  read-back of one mode at one corner, with    ``flow/common/handoff/check.tcl`` (``sta``)
``.rpt``                        clocks, slack and the worst paths
``DESIGN_spares.csv``           the spare cells of the ECO reserve, one a     ``scripts/spare_list.py`` from ``BUILD/final.def``
                                line: instance, cell, island, place,
                                orientation and, for flops, the clock
``MANIFEST``                    commit and SHA-256 checksum of every file    ``make handoff-files``
                                above
=============================== ============================================ =================================================

The folder ``work/`` holds the logs of each step and the run-time Liberty
copies of the read-back. It is not part of the hand-off and is not in the
manifest. Nothing under ``build/`` is committed.

Abstracts
---------

Both abstracts have their supply pins and obstructions, and the hand-off
stops when an abstract lacks either.

========= ======================================= ============================================
Block     Supply pins                             Obstructions
========= ======================================= ============================================
topo_tile ``VDD`` (power) and ``VSS`` (ground),   the whole outline on M1 to M6 and the six Vt
          9 straps each on M6                     layers
topo_top  ``VDD`` (power) and ``VSS`` (ground),   the whole outline on M1 to M9 and the six Vt
          20 and 21 straps on M9                  layers
========= ======================================= ============================================

Netlists
--------

The flow's final netlist (``BUILD/final.v``) leaves out the physical cells
(``PHYSICAL_CELLS`` of ``flow/backend.mk``: ``DECAP*``, ``FILLER*`` and
``TAPCELL*``), so it is handed off as ``DESIGN.v``. The hand-off writes the
other form from the final database. Both top netlists instantiate
``topo_tile`` as a block, so you need the tile's netlist too for a flat
view.

========= ================ =============== ======================
Block     ``DESIGN.v``     Physical cells  ``DESIGN_physical.v``
========= ================ =============== ======================
topo_tile 18,550           19,728          38,278
topo_top  31,314           151,694         183,008
========= ================ =============== ======================

The cells of ``DESIGN_physical.v`` are the components of the final DEF
(run ``signoff-7``). The top's counts include its 16 tiles.

Parasitics
----------

Sign-off extracts each level once, with the platform's one rule set
(``rcx_patterns.rules``, model 0) and the via resistances of the
platform's ``setRC.tcl``, and times SS, TT and FF on that same file. The
hand-off SPEF is extracted the same way in OpenROAD from the final DEF,
and it equals sign-off's file except for the date line. You use it at all
three corners.

The router's own extraction (``BUILD/final.spef``) is not handed off.
On the tile it gives 9% more wire capacitance and 2% less resistance than
sign-off's. The flow's final reports and the timing views rest on it, so
the views can be slightly pessimistic against the SPEF.

Constraints
-----------

The project's constraints (``constraints/DESIGN_MODE.sdc``) source
the sign-off command's SDC procedures, ``/opt/signoff/sdc.tcl``, and set each port
budget against the mean clock arrival at the block's registers with
``at_mean_arrival``. Once the tree is built, that procedure returns
``-clock CLOCK -reference_pin PIN``, where ``PIN`` is the clock pin of the
register whose arrival lies nearest the mean. Your timer does not have
those procedures, so the hand-off SDC is written by the router with ``write_sdc``
from the final database, with the hand-off SPEF, all three corners and
``::clock_tree_built`` set to 1, after the project's SDC of the mode has
been read.

The hand-off SDC carries the same clocks, budgets, margins, derates, case
analysis, exceptions, drivers and loads as the project's. Every
``at_mean_arrival`` call is resolved to a fixed reference pin, so each port delay counts from
that register's clock arrival, which your timer computes at every corner.
The pin is chosen once for SS, TT and FF together, and its arrival is
within 0.5 ps of the mean at each (run ``signoff-7``):

========= ========== ====================================================== ======= ======= =======
Block     Clock      Reference pin                                          SS (ps) TT (ps) FF (ps)
========= ========== ====================================================== ======= ======= =======
topo_tile clk        ``u_pair_engine.stage_slot[38]$_SDFF_PP0_/CLK``        +0.1    +0.1    0.0
topo_tile ring_clk   ``u_ring_node.g_window[1].low[21]$_DFF_P_/CLK``        +0.1    −0.1    −0.2
topo_top  clk        ``u_result.readout[180]$_SDFF_PP0_/CLK``               +0.2    +0.4    +0.4
topo_top  ring_clk   ``u_ring_master.snapshot_request$_DFFE_PP_/CLK``       +0.4    −0.2    −0.4
========= ========== ====================================================== ======= ======= =======

The other differences from the project's SDC are of form only:

* Times are in ps and loads in fF, as its ``set_units`` line says.
* Lists built in Tcl, such as the top's own registers of each clock, are
  written out as lists of cells.
* ``set_driving_cell`` names no library, because ``write_sdc`` names the
  SS library, which would not be found at TT or FF. Your timer takes
  ``BUFx2_ASAP7_75t_R`` from the corner that it has loaded.
* The derates are written without ``-cell_delay`` and ``-net_delay``,
  which in SDC means both.

Sign-off chooses the reference pin again in each corner's own session,
so it can name another register than the hand-off SDC, whose midway arrival
is as near the mean but whose late or early arrival differs by the length
of its clock path. A port path's slack in your timer can therefore differ
from sign-off's by that much. In release 1.5 the hand-off SDC named
``u_result.mask_active[14]`` and sign-off at SS ``u_result.count[200]``,
whose late arrivals with the derates lie 1.7 ps apart (443.9 and 445.6 ps),
so the object inputs' setup slack at SS read 68.9 ps against sign-off's
67.1 ps. In release 1.6 the two picks give the same slack at SS and FF
and differ by 0.3 ps at TT. The hand-off keeps one SDC for each mode,
because a timer of all corners reads one, and the budgets are defined
against the mean, which the hand-off pin meets within 0.5 ps at every
corner.

The reference pins lie inside the block, so the SDC serves timing of the
block's netlist with its SPEF, alone or inside your design. A timer that
sees the block only through its Liberty view needs no SDC of the block.

The writer stops on any warning while it reads the project's SDC, because
``write_sdc`` leaves out whatever a failed command named.

Read-back
---------

For each block, mode and corner, ``sta`` reads the cells' Liberty of the
corner, the hand-off timing views of the tiles (for the top), the
hand-off netlist without physical cells, the SPEF and the hand-off SDC in
a fresh session. The read-back fails on any of these:

* a warning or error in reading the Liberty, netlist, SPEF or SDC, such as
  an object not found or a command not understood;
* a finding of ``check_setup`` (unclocked registers, missing port delays,
  unconstrained endpoints, loops), except pins that the mode's case
  analysis holds constant and inputs bounded by ``set_max_delay`` (the
  asynchronous resets ``rst_n`` and ``ring_rst_n``);
* a net with a load but no parasitics.

Note that the platform's flip-flop Liberty puts a ``when`` condition on
the clock gates' ``CLK`` to ``GCLK`` arc, and OpenSTA then passes no clock
through a gate whose ``SE`` is held at 1. With the stock files, shift mode
leaves 3,041 endpoints of the tile untimed. The read-back reads copies of
the three flip-flop libraries without that condition, as sign-off does,
and you must do the same to time shift mode in an OpenSTA-based timer.

Results
-------

On the layouts of run ``signoff-7`` (commit ad36f29, release 1.6), written
by ``make handoff`` in a checkout of the same commit on the clean run's
build, beside the top's release run, the read-back passed in all 12
sessions and ``MANIFEST`` names commit ad36f29. The tile's slack equals
sign-off's within 0.5 ps in every session, and the top's within 0.3 ps. The
flow's final reports come from the router's own timer on its own
extraction.

========= ====== ====== ===================== ===================== =====================
Block     Mode   Corner Read-back setup, hold Sign-off setup, hold  Flow final setup, hold
                        (ps)                  (ps)                  (ps)
========= ====== ====== ===================== ===================== =====================
topo_tile func   SS     +61.7, +29.3          +61.7, +29.3          +49.5, +30.2
topo_tile func   TT     +173.3, +19.4         +173.3, +19.4
topo_tile func   FF     +221.3, +11.0         +220.8, +11.0         +220.3, +11.5
topo_tile shift  SS     +358.4, +29.3         +358.4, +29.3
topo_tile shift  TT     +558.1, +19.4         +558.1, +19.4
topo_tile shift  FF     +670.5, +11.0         +670.5, +11.0
topo_top  func   SS     +64.1, +33.8          +64.1, +33.8          +60.7, +34.7
topo_top  func   TT     +229.8, +19.2         +229.5, +19.2
topo_top  func   FF     +299.9, +10.0         +299.9, +10.0         +285.1, +10.0
topo_top  shift  SS     +218.8, +33.8         +218.8, +33.8
topo_top  shift  TT     +433.8, +19.2         +433.8, +19.2
topo_top  shift  FF     +548.6, +10.0         +548.6, +10.0
========= ====== ====== ===================== ===================== =====================

No TNS is negative in any session. The sign-off figures are those of the
sign-off reports of run ``signoff-7``, and the flow's are
``BUILD/reports/final.summary.rpt``. The tables of releases 1.0, 1.1, 1.3,
1.4 and 1.5 are in this file's history at commits fd84308, c65932c,
4a5f6bc, 9c77f79 and 5bf1931.

The tile's hand-off files are release 1.5's, and so 1.4's. Against the
hand-off of release 1.5 (``MANIFEST`` of commit 654c19e), its abstract,
netlists, timing views, constraints, spare list and reports have the same
``sha256sum``, its SPEF differs in the date line alone, and its GDS holds
the same cells and shapes (KLayout's ``LayoutDiff``) with new date stamps.
The top's abstract is also unchanged, since its pins and outline are 1.4's.

Spare cells
-----------

Each block carries islands of spare cells for a metal-only ECO (the plan,
"ECO reserve"). ``DESIGN_spares.csv`` lists them from the final layout,
with the lower-left corner of each cell in µm::

    instance,cell,island,x_um,y_um,orientation,clock
    spare_i00_ff_clk_0,SDFHx1_ASAP7_75t_R,0,12.852,13.230,FS,clk
    spare_i00_g00,INVx2_ASAP7_75t_L,0,13.446,12.960,N,

========= ======= ===== ===== ===== =========
Block     Islands Cells Gates Flops Tie cells
========= ======= ===== ===== ===== =========
topo_tile 8       146   112   18    16
topo_top  40      682   560   42    80
========= ======= ===== ===== ===== =========

The integration guide says how a metal-only ECO is made and judged.

Manifest
--------

``MANIFEST`` begins with two comment lines, the target that wrote it and
the commit of the checkout as ``git describe --always --dirty`` gives it,
followed by one ``sha256sum`` line for each file of the hand-off::

    # Photinia-TOPO hand-off, written by make handoff
    # commit a56abec
    35db063b304f68e85308466e714d197906db16801c3d39aa8853adc1a987b42d  topo_tile.gds

A ``-dirty`` suffix means that the checkout held uncommitted changes. A
manifest written by ``make handoff`` vouches that every stage was up to
date with that commit. One written by ``make handoff-files`` only records
the commit, since the layouts were taken as they stood. The manifest is
written last and removed first, so a hand-off that failed has none. You
check a received hand-off in its folder with::

    grep -v '^#' MANIFEST | sha256sum -c
