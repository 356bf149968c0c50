Tile back end and sign-off
==========================

The tile was taken from its placed database through the clock trees,
repair at SS and FF, global and detailed routing, fill, extraction and the
GDS merge, and then signed off. Runs 1 and 2 used commit f5a4de2, runs 3 and
4 commit d672826.

====== ========================================= ============= ========== ============= ==========================
Run    Change                                    After tree    Overflow   Final         Sign-off
====== ========================================= ============= ========== ============= ==========================
1      first version, hold margin 5 ps           28.3 / 5.1    84         26.9 / 2.6    electrical failed
2      a buffer on every input port              32.2 / 5.3    48         29.1 / 6.4    every real check passed
3      hold margin 10 ps, new RTL                32.2 / 10.0   58         34.8 / 10.5   ``scan_en`` slew failed
4      electrical repair with ``scan_en`` free   31.9 / 10.0   52         16.9 / 7.9    SIGNOFF PASS
====== ========================================= ============= ========== ============= ==========================

Figures are setup at SS and hold at FF, in ps, from the flow.

Run 1 failed electrical because eleven input ports (``cfg_apply``,
``obj_valid``, ``ring_in_*``) drove logic with no buffer. The tree stage now
buffers every input that reaches a gate or a flop.

Run 3 failed on eleven pins of the ``scan_en`` tree at 0.330 ns against the
0.32 ns slew limit. Both modes hold ``scan_en`` constant, so the flow's timer
saw 14 ps at ``rebuffer77/A``, and sign-off, which reads the net without the
case analysis, saw 330 ps. The flow now repairs slew and load with
``scan_en`` free, with a 10% margin, and the worst slew is 0.261 ns.

The overflow counts are against the router's derated capacity. Every edge
still has free tracks, and detailed routing ended with no violation in each
run. The tightest spot, at 108%, is the south edge of the ring node's
register band, where the shadow configuration fans down into the compares.

Sign-off of run 4 (``signoff run signoff/topo_tile.toml --record``, commit
1f6d5ed):

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 66 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 76 of 13110 compare points rest on 20000 random cycles
    PASS  goals        6 of 6 items passed
    figures: setup_slack_ns=0.040062 hold_slack_ns=0.004434 die_area_um2=5208.1
             cell_area_um2=3035 power_mw=8.1538 die_aspect_ratio=2
    SIGNOFF PASS topo_tile: 27 passed; not applicable: frozen, macros, antenna,
             rebuilt, levels, faults, record

Clock skew is 14 ps, latency 158 ps and the clock-pin slew 29.7 ps at TT.
The static IR drop is 0.41% against the tile's share of 1%, with the supply
taken at the tile's nine M6 pin shapes of each rail.

What was not checked: the deck ran on 36 of 66 windows, as sign-off samples
them, and 76 compare points of the RTL check rest on random simulation. The
worst hold slack, 4.4 ps at FF, is on an input port path from ``scan_in[1]``
timed with a minimum input delay of zero, and flat timing at the top is
still to come.
