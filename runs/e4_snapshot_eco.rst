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
===== ======================================= =========== ===========

As in the third build of run E3, slice issue and load-write inputs fell
under the target after the first round's route, this time 41 of them. The
cause was not found. The run was stopped in its second round by the end
of the working session, so E4 has no final database and no sign-off run
yet. The number of rounds allowed was raised from four to six for the
next build.
