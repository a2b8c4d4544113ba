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
from 945 violations.

E4_RESULT
