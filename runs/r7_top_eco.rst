.. ===========================================================================
.. r7_top_eco.rst  Top ECO again with the slice's derated views
.. ===========================================================================

================================================
R7: top ECO again with the slice's derated views
================================================

1. Cause
========

Flat timing on the outputs of runs SO6 and SO7 missed hold by 1.6 ps at
SS from scan_in[3] into the first flop of a u_slice0 chain, where the top's
own run, timing the slice through its Liberty view, met it by 21.0 ps. The
slice alone times the same path at 290.2 ps of capture clock, 80.1 ps of
data inside the slice and a 3.3 ps hold time, all with the SDC's 5% late
and early derates, which gives a hold check of 213.4 ps for a falling input.
The view held 195.4 ps, exactly the figure without derates::

    290.2 / 1.05 + 3.3 - 80.1 / 0.95 = 195.4 ps

write_timing_model leaves the derates out of a block's input checks, and
the top derates only its own cells and the views' clock-to-output arcs, so
5% of the slice's clock insertion and data delay was missing from every
check at the boundary.

2. Fix
======

The views' setup and hold checks are now timed twice in the view session,
with the derates and without, and the difference of the two worst slacks
is added to the model's value (section 10.1 of the integration notes). In
the slice's slow view the hold checks rose by a median of 19.7 ps (4.3 to
24.0 ps) and the setup checks by 19.4 ps (4.3 to 63.1 ps, the largest on
scan_en, which fans out to every flop). 488 of the 492 model values equal
the nominal pass within 0.5 ps; the other four are the maximum-delay
checks of scan_en and test_mode. The LEF is unchanged.

The slice's three views were written again from the signed-off slice of
run SO6, and the top's ECO stage was run again from the route of run R6
with the commands that make runs, followed by the final stage and the GDS.
The route itself was not redone.

3. Result
=========

With the derated views the stage's first round saw the boundary as flat
timing did. It found 36 endpoints under the 3 ps hold target at SS, TT or
FF, one more than in run R6, and the new one is a scan input of a slice::

    round 0: slew and capacitance violations: 10
    round 0: hold endpoints below 3 ps: 36
    round0  hold u_slice3/scan_in[3]                          SS   -3.6 ps
    round 1: hold endpoints below 3 ps: 2
    round 2: hold endpoints below 3 ps: 0
    ECO rounds: 2, delay cells: 38

The table below compares the stage with run R6.

==================================== ================== ==================
Figure                               R6                 R7
==================================== ================== ==================
Slice views                          model values       derated checks
Endpoints under target, round 0      35                 36
Rounds, delay cells                  1, 35              2, 38
Setup at SS after the stage          +2.3 ps            +1.9 ps
Hold after the stage                 +3.1 ps            +3.2 ps
Detailed route                       0 violations       0 violations
==================================== ================== ==================

The endpoint u_iq.new_entry_ready_q[2] again ends under the 10 ps setup
floor that the delay cell choice allows for (8.6 ps), which the stage
reports and accepts. The whole sign-off run of this top is run SO9.
