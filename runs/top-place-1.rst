Top placement 1
===============

Commit f5a4de2, SS, ideal clocks, against a placement-stage abstract of the
tile.

The first floorplan gave the west, east and north strips 10 µm each. Row
pieces under 14 µm are dropped by the row builder, so the strips lost their
rows, and placement ran at 151% utilization in what remained. Strips of at
least 20 µm, sized for 40% utilization, fixed it. The die is 258.23 ×
478.17 µm against the plan's estimate of 270 × 535 µm.

About 14,000 of the 42,992 placed cells are repair buffers, mostly on the
object bus to the tiles and on the 512-bit readout record.

One path missed:

========================================================== =========
Path                                                        Slack
========================================================== =========
``u_input.spacing[0]`` → accept → load enable of
``u_input.event_data`` (207 bits, 24 cells)                  −14.9 ps
========================================================== =========

The acceptance decision drove the clock gate of the whole tile bus in the
same cycle as the spacing compare. The RTL now decides a cycle ahead
whether the spacing is met (commit d672826), so the enable comes from one
register and one AND gate.
