ECO 1 count (release 1.4's top)
===============================

Release 1.5 was to clear the rate counters at every snapshot, add a
revision field to ``TILE_COUNT`` and a snapshot sequence bit, all as a
metal-only ECO of the top on release 1.4's base layers. Before any patch
was written or routed, the change was counted against the ECO reserve on
release 1.4's final top netlist and layout (the plan, "ECO 1"). The count
shows that the reserve cannot carry the clear, so the ECO stopped there.

Run
---

::

    make eco-count

The inputs were the working build's ``build/top/final.def``,
``final.v`` and ``final.signoff.spef``, of the flow at commit c5bb379. The
DEF and the netlist are byte for byte those of the clean run ``signoff-5``
(md5 ``ce2ee614...`` and ``88befd5b...``), and the SPEF differs from that
run's only in its date line. The count took 26 s, 25 s of it in the
timer.

Findings
--------

From ``build/eco_count/top.rpt``::

    eco count: reset copy of the counters: u_main_reset.copy_rst_n[5]$_DFF_P_, output net _03132_, 81 tree cells, 82 nets, 1585 leaf pins
    eco count: leaf pins reaching counters and snapshot registers: 901
    eco count: leaf pins reaching counters only: 511
    eco count: counters reached by a leaf pin of their own: 578; reached only through gates shared with the snapshot registers: 478
    eco count: shared gates by kind: NOR2x1 413, AND2x2 397, OR2x2 91
    eco count: islands in reach of the counters: 10 of 38; counters farther than 35 um from every island: 0
    eco count: spare logic gates in reach: 110 (AO22x1, the one kind that gives AND in one cell: 10); in the whole top: 418
    eco count: clear in the copy cycle: 511 pins move, 478 counters need a new gate at their data input, clear net load 650 fF
    eco count:   every driver in reach together: 1076 fF within a stage, enough for the load
    eco count:   new gates needed 478 against 110 spare logic gates in reach and 418 in the whole top: does not fit
    eco count: clear in the copy cycle, estimated: condition 943.5 ps, a joining gate and two tree stages at 75 ps, AO22x1 at the input 40.5 ps: 1209.0 ps against 1367.3 ps required (684.6 ps after the launch, period 941 ps)

Synthesis folded the reset into the counters' adders. A typical shared gate
is ``NOR2x1`` with the reset on one input and a counter's ``QN`` on the
other. Its output is the masked count bit, which goes through hold buffers
to the snapshot register's data input and also into the increment logic
of the counter. Moving its reset pin to a clear net would clear the
snapshot register as well. The counters that see the reset only through
such gates can be cleared only by a new gate at their data input, one for
each of 478 counters.

==================================== ================ ==================
Item                                 Needed           In reach (35 µm)
==================================== ================ ==================
new gates at the counters' inputs    478              110 (418 in the top)
drive for 650 fF within 75 ps/stage  29 ``INVx2``     20 ``INVx2``, 10 ``BUFx2``,
                                                      20 ``NAND2x1``,
                                                      20 ``NOR2x1`` (1,076 fF)
pins that move                       513              no spare needed
new path at SS                       1,209.0 ps       1,367.3 ps required
==================================== ================ ==================

The review of the change had expected 1,056 pins to move and about 30
drivers. The count finds fewer pins but 478 gates that a pin move cannot
replace, and that need outweighs the reserve by about four times in reach
and is above the whole top's reserve.

The alternative of a clear one cycle after the copy, with the copy made
only when the next cycle holds no count, needs no gate at the counters but
moves 1,412 pins with 1,193 fF of load, more than the 1,076 fF that every
driver in reach gives within a 75 ps stage::

    eco count: clear in the cycle after the copy: 1412 pins move, no new gate at the counters, clear net load 1193 fF
    eco count:   every driver in reach together: 1076 fF within a stage, not enough for the load

What was not done
-----------------

No patch file, ECO layout, ECO sign-off configuration, specification
change, RTL or testbench patch was written, and no layout was routed or
signed off: the count comes before them and stopped them. Release 1.4
stays the current release. The load of a new net is estimated from the
base's reset tree (0.24 fF of wire a load), and the drives from the
library's tables at an input slew of 50 ps; neither was placed or routed.
The count of the revision field and the sequence bit (about ten gates and
one spare flop) is estimated from the RTL, not drawn.

``make test-checks`` runs the count on a layout without the counter unit
and on a missing layout, and both fail as they should.
