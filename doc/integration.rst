Integration notes
=================

``topo_top`` is delivered as a hardened block with its tiles inside. You
connect the object bus from the deserializers on its west edge, take the
decision and the readout record from its east edge, and reach the ring
master, the resets and the test ports on its north edge. The interface
specification gives every port, register and rule, and the plan gives the
floorplan and budgets.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff``:

================================ ===================================================
View                             Use
================================ ===================================================
``topo_top.gds``                 layout, with the tiles' GDS merged
``topo_top.lef``                 abstract for the chip's floorplan
``topo_top_ss.lib``, ``_ff``,    timing at SS, TT and FF, one file for each corner,
``_tt``                          each written in a session of its own
``topo_top.v``                   final netlist, with scan
``topo_top.spef``                parasitics as extracted by the flow (ASAP7 has one
                                 set of RC rules for every corner)
``constraints/``                 the constraints of both levels by mode (``func``,
                                 ``shift``), which source each other from this folder
================================ ===================================================

The tile's views (``topo_tile.*``) are built beside them, for flat timing
across the hierarchy. The timing views are written without driving cells on
the ports, because a driving cell would count into every arc.

Clocks
------

``clk`` must run at 941 ps or slower and ``ring_clk`` at 10 ns or slower.
The two are asynchronous. The commit and snapshot handshakes rely on
``clk`` being much faster than ``ring_clk``: after it withdraws a request,
the ring master waits four ``ring_clk`` cycles before it trusts the
synchronized status from ``clk``, and a tagged event completes its copies
within 64 ``clk`` cycles, well before the earliest shadow write that can
follow a ring reset. Do not run ``ring_clk`` faster than a quarter of
``clk``.

In scan shift both clocks run at 100 MHz with ``scan_en`` high.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be held
for at least two cycles of their own running clock. Each is synchronized
inside the block, so you may release them at any time. A main reset ends
any commit in progress with an error response, and the host must then
commit again.

Configuration
-------------

The host sends one command at a time and waits for its response before it
sends the next. A typical configuration is:

1. Write the tiles' shadow registers (or broadcast one value to all tiles)
   and the top's shadow registers, one command at a time.
2. Send commit, and wait for its response. A done response means that every
   tile and the top switched with one event. An error with time-out means
   that no event came within 512 ``ring_clk`` cycles, or that a main reset
   intervened, and the configuration must be committed again.
3. Send snapshot, then read the rate counters and the dropped-event counter.

Events
------

Events must be at least 24 ``clk`` cycles apart. The block drops a closer
event and counts it, so a deserializer that bunches events loses them
rather than corrupting a tile. Every accepted event gives exactly one
decision and readout record, 64 cycles after its ``obj_valid``.
