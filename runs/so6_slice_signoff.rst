.. ===========================================================================
.. so6_slice_signoff.rst  Whole sign-off run of the final slice
.. ===========================================================================

=======================================
SO6: whole sign-off run of the slice
=======================================

1. What was run
===============

``signoff run signoff/vxu_slice.toml --record`` on the slice of run R5
after its second ECO (slew repair and four rounds, 11 delay cells), in the
three modes at SS, TT and FF, with 4 cores. The run took 22 minutes.

2. Result
=========

The slice is signed off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 88 windows; --seed draws others
    SIGNOFF PASS vxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the run with SO2 and SO5.

============================ ============ ============ ============
Figure                       SO2          SO5          SO6
============================ ============ ============ ============
Setup slack, SS              +89.5 ps     +83.0 ps     +107.6 ps
Hold slack, worst corner     +6.3 ps (FF) +8.0 ps (FF) +8.4 ps (FF)
IR drop VDD                  0.35%        0.38%        0.38%
Power at full load, TT       50.86 mW     50.86 mW     50.86 mW
Clock slew, TT               n/a          42.3 ps      43.8 ps
Wire length                  125,265 um   125,390 um   125,439 um
Cell area                    2,874 um2    2,875 um2    2,876 um2
Checks failed                drc          electrical   none
============================ ============ ============ ============

The deck draws a sample of windows. The run's own draw (36 of 88, the
window files stand in the run's drc folder) found no marker outside the
classes that stock blocks break; the draws of seeds 2 and 3 with
``--only drc`` are in section 3.

The mutant check passed its bars with the survivors that section 21.2 of
the specification lists (92, 93, 95 among them).

3. Other DRC draws
==================

``signoff run signoff/vxu_slice.toml --only drc --seed N`` for N = 2 and 3,
each into its own folder.

Both draws passed, each on 36 of the 88 windows::

    PASS  drc          3 of 3 items passed      (seed 2)
    PASS  drc          3 of 3 items passed      (seed 3)

Three draws of 36 windows each found no marker outside the stock classes.
The draws may overlap, so they do not cover the whole die.
