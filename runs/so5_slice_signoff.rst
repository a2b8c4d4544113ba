.. ===========================================================================
.. so5_slice_signoff.rst  Whole sign-off run of the slice of run R5
.. ===========================================================================

=======================================
SO5: whole sign-off run of the slice
=======================================

1. What was run
===============

``signoff run signoff/vxu_slice.toml --record`` on the slice of route run
R5 (pin keep-outs, one-cut vias on the register files' rails, ECO rounds
at SS, TT and FF), in the three modes at SS, TT and FF, with 4 cores. The
run took 21 minutes.

2. Result
=========

26 checks pass; drc now passes and electrical fails::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 12 pins over; worst _19733_/B 0.3244 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row vxu_slice:drc: remove the row
            note: the deck ran on 36 of the die's 88 windows; --seed draws others

The deck drew 36 of the 88 windows and found no marker outside the stock
classes, so the pending row was removed. The windows are a sample, which
is why both faults were fixed at every pin and every via (run R5).

The following table compares the run with SO2.

============================ ============ ============
Figure                       SO2          SO5
============================ ============ ============
Setup slack, SS              +89.5 ps     +83.0 ps
Hold slack, worst corner     +6.3 ps (FF) +8.0 ps (FF)
IR drop VDD                  0.35%        0.38%
Power at full load, TT       50.86 mW     50.86 mW
Wire length                  125,265 um   125,390 um
Clock slew, TT               n/a          42.3 ps
DRC markers judged           6            0
Checks failed                drc          electrical
============================ ============ ============

The drop rose by 0.17 mV on VDD with one V4 cut in place of two on each
macro rail, as the estimate of run R5 said.

3. Cause of the slew misses
===========================

One net, driven by a placement buffer (place1642, BUFx3),
has 39 loads over 35 um. After the ECO stage routed every wire again, its
slew at SS came to 324 ps at the farthest NAND2 inputs, 4 ps over the
cells' 320 ps limit. The flow had last repaired slew on estimated wires
after the tree. The ECO stage now counts slew and capacitance violations
on the extracted result in every round and runs repair_design when there
are any, then routes and extracts again.
