.. ===========================================================================
.. so2_slice_signoff.rst  Whole sign-off run of the rebuilt slice
.. ===========================================================================

=======================================
SO2: whole sign-off run of the slice
=======================================

1. What was run
===============

``signoff run signoff/vxu_slice.toml --record`` on the slice of run R3,
with the closer M5 grid over the register files, in the three modes at SS,
TT and FF. A first attempt on the same route, whose ECO stage had written
the database after extraction, failed routing on 7,617 minimum-area markers
and was stopped; the stage was corrected and the final stage run again.

2. Result
=========

26 checks pass and drc fails::

    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.35486 % (at most 0.4), 2.48 mV at u_rf.g_port[2].u_even.u_macro
            drop/VSS: 0.25286 % (at most 0.4), 1.77 mV at u_rf.g_port[0].u_odd.u_macro
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
            at (70.93, 12.15), (70.90, 12.15), (70.93, 14.85) and 3 more

The drop matches the estimate of run R3 (2.48 mV on VDD). The figures of
the run are in runs/signoff.csv.

============================ ============ ============
Figure                       SO1          SO2
============================ ============ ============
Setup slack, SS              +91.1 ps     +89.5 ps
Hold slack, worst corner     -13.8 ps     +6.3 ps (FF)
IR drop VDD / VSS            2.32 / 1.61% 0.35 / 0.25%
Power at full load, TT       50.86 mW     50.86 mW
Wire length                  124,169 um   125,265 um
Checks failed                slack, ir    drc
============================ ============ ============

3. Cause of the DRC markers
===========================

The six markers lie at the inner ends of three M4 band pins on the
spine-facing edge (mbist_done[4], mbist_fail[2], mbist_done[0]). On each,
a shape of a neighbouring net ends on the pin's own track 38 nm short of
the pin, which the router's LEF rules allow and the deck's 40 nm
line-end rule does not. The deck ran on 36 of the slice's 88 windows, so
other band pins can carry the same fault. Keeping M4 clear for 60 nm in
front of every M4 pin in the slice floorplan is the planned fix; it was
not run, because it means routing the slice again and then placing and
routing the top against new views.
