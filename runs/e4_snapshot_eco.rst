.. ===========================================================================
.. e4_snapshot_eco.rst  Snapshot ECO built again with the reuse fix
.. ===========================================================================

==================================================
E4: snapshot ECO built again with the reuse fix
==================================================

``make snapshot-final`` on the same build as run E3, after the fix of the
cone comparison that run SO11 called for (a gate of release 1.0 is reused
only when it reads the same leaves). The comparison then created 422
gates and reused 33, against 414 and 35 in run E3, with the same 45
changed roots and 104 new registers. The patch created 537 cells and
removed 255, among them all four old address-decode flip-flops, and
routed the 801 nets whose pins had changed. Its detailed route started
from 945 violations and ended with none. Chain 5 now holds 673
flip-flops.

The hold repair rounds went as follows:

===== ======================================= =========== ===========
Round Hold endpoints under 3 ps               Delay cells Worst setup
===== ======================================= =========== ===========
1     7 (w_data[2] -15.3 ps at FF)            7           +6.0 ps
2     41 (slice inputs, down to -2.9 ps, FF)  41          +6.0 ps
3     none                                    0           +6.0 ps
===== ======================================= =========== ===========

As in the third build of run E3, slice issue and load-write inputs fell
under the target after the first round's route, this time 41 of them. The
cause was not found. The second round mended them, and the final stage
ended with setup +5.9 ps at SS and hold +3.0 ps at FF on the flow's own
extraction. The number of rounds allowed was raised from four to six, so
that a build which needs one more round still ends.

A partial sign-off run on this database (SO12, ``--only
equiv,rtl,electrical,frozen,goals``) proved every register equal to the
patched netlist and to the patched RTL, which SO11 had failed. frozen
counted 585 cells added, 255 removed, none moved or resized and 1,217 nets
routed again, all within the ECO's targets. The whole sign-off run and the
project's checks on this top have not been made.
