Releases
========

1.0
---

Release 1.0 is commit fd84308: the layout of the clean-checkout run
``signoff-1``, built from the frozen RTL of commit d672826 with the flow of
commit 52b3704, and released by ``signoff run signoff/NAME.toml --release``
at both levels on the layouts of its third attempt. The run, its attempts
and its release runs are recorded in ``runs/signoff-1.rst``.

Release 1.0 is not signed off as a whole. Both levels pass the release
bars of sign-off, but one item of the project's own checks is open: the
tile's routed utilization is 62.6% of the core against the 58% of the
requirements, listed in ``signoff/pending``.

============ ======================= =====================================
Level        Release verdict         Sign-off figures
============ ======================= =====================================
topo_tile    SIGNOFF PASS, release   setup +40.1 ps (SS), hold +9.7 ps (FF),
                                     IR 0.41%, 8.15 mW
topo_top     SIGNOFF PASS, release   setup +71.4 ps (SS), hold +10.8 ps (FF),
                                     IR 0.93%, 133.4 mW
============ ======================= =====================================

Figures that matter to integration:

* the top's outline is 258.23 × 500.58 µm in R0, with signal pins on the
  west (objects, clock, reset), east (decision, readout) and north (ring,
  scan) edges on M4 to M7, and supply straps and pins on M9;
* ``clk`` at 941 ps and ``ring_clk`` at 10 ns, asynchronous to each other;
  the mean clock arrival at the top's registers is 435.8 ps at SS and
  267.5 ps at FF;
* the decision leaves 64 ``clk`` cycles after its event, for every event;
* 16 scan chains of 4,589 to 4,797 flops through the tiles, shifted at
  100 MHz;
* the views, built by ``make handoff`` and listed in ``doc/handoff.rst``.

Known weaknesses:

* the tile's routed utilization is 62.6% of the core against the 58% of
  the requirements, listed in ``signoff/pending``;
* crosstalk is not analysed, and the router's crosstalk cures are off at
  the top;
* flat timing reads the tile's worst path 23 ps worse than sign-off, from
  the router's timer and extraction;
* sign-off's DRC samples windows, and ASAP7 has no LVS deck;
* two mutants of the top survive, which no allowed input can show.
