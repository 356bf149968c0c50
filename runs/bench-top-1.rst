Top testbench 1: commit and ring reset
======================================

The top testbench's ``reset_ring`` run applies a ring reset at every ring
cycle of a commit. With the reset three ring cycles after the commit's last
byte, event 128 was tagged and every tile and the collection select
switched, but the masks and prescale factors did not:

::

    event 129: decision e968, expected ffff

The apply control in ``clk`` moved from armed to tagged on the registered
copy of the tag, one cycle after the input stage had decided it. When the
withdrawn request reached ``clk`` in that cycle, the control went back to
idle, and the tagged event's results were captured without the top's copy.
The control now follows the tag itself (commit d672826).

================== ============= =============
Run                Before        After
================== ============= =============
``reset_ring``     fail          pass
``resets``         fail          pass
``random_start``   fail          pass
other four runs    pass          pass
================== ============= =============

The ``resets`` run had offered the first event in the first cycle after the
reset, which the specification did not fix. The specification now gives
cycle 4 after the first edge that samples ``rst_n`` high, and the run waits
for it. ``random_start`` failed on the tile's spacing assertion at the
first edge, before any reset had reached the tile, and the assertion is now
armed at the first reset.
