.. ===========================================================================
.. so9_top_signoff.rst  Whole sign-off run of the top after ECO run R7
.. ===========================================================================

===============================================
SO9: whole sign-off run of the top after run R7
===============================================

1. What was run
===============

``signoff run signoff/vxu_top.toml --record`` with 7 cores on the top of run
R7 (the route of run R6 with the ECO stage run again on the slice's derated
views), with the slice signed off in run SO6 as its four copies. The run
took 38 minutes beside another flow run. ``make check-flat`` then ran on
the outputs of SO6 and SO9.

2. Result
=========

The top is signed off::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 88 of the die's 437 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table compares the run with SO8.

============================ ================== ==================
Figure                       SO8                SO9
============================ ================== ==================
Setup slack, SS              +0.8 ps            +1.6 ps
Hold slack, worst corner     +2.4 ps (FF)       +3.0 ps (FF)
Hold into u_slice0 scan_in   +21.0 ps (SS)      +4.7 ps (SS)
IR drop VDD / VSS            1.38% / 1.27%      1.38% / 1.27%
Clock slew, TT               46.1 ps            45.9 ps
Power at full load, TT       256.4 mW           256.4 mW
Wire length                  250,892 um         250,913 um
============================ ================== ==================

The hold figure into u_slice0's scan_in[3] falls from 21.0 ps to 4.7 ps
because the slice's view now holds the derated check, not because the path
got worse.

3. Flat timing
==============

``make check-flat`` on the outputs of SO6 and SO9 finished func at SS before
the machine that ran it was replaced, which ended the other five mode and
corner runs. The finished run passed::

    FLAT PASS func SS
    setup +1.6 ps, hold +0.2 ps (scan_in[3] to u_slice0
    g_lane[0].u_dot.g_one_pass_sum.s4_sum[11]/SI), 0 unannotated nets,
    slices clocked 79.0 ps after the top's registers on average

Shift and mbist at SS and all three modes at FF were not run on this
database. The flat hold on the scan_in[3] path is 4.5 ps below the
figure that the top's run reads from the slice's view (+4.7 ps); the
view's session times the slice's clock pin with an ideal slew, which is
the likely cause, and it is not corrected. The release run repeats the
check on its own database.

