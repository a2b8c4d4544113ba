.. ===========================================================================
.. e2_top_eco.rst  Clock-gate and hold ECO on the routed top
.. ===========================================================================

======================================
E2: clock-gate and hold ECO on the top
======================================

1. Cause
========

Run R4 left two clock-gate enables short of setup at SS (-8.9 and -4.0 ps,
from ld_valid into the load buffer's clock gates), hold misses down to
-6.0 ps on scan and load-data inputs of the load buffer's stage registers,
and 50 nets with wire segments on M8.

2. Fix
======

The ECO stage that the slice already had now serves the top too
(flow/scripts/eco.tcl with flow/vxu_top/eco.tcl). On the routed and
extracted database it:

* puts a BUFx2 at the clock pin of each of the two load-buffer clock gates,
  so that the gates and their registers are clocked about 20 ps later;
* then gives an HB4 delay cell to every endpoint under 5 ps of hold at SS
  or FF, 181 of them, most of them the load buffer's stage registers that
  the later clock moved;
* legalizes the new cells with every other cell locked, routes the changed
  nets globally and routes every signal wire again in detail, with the
  router held to M7.

The stage's detailed route ended with no violations and no wire above M7::

    [INFO DRT-0199]   Number of violations = 6281.
    [INFO DRT-0199]   Number of violations = 0.

3. Result
=========

======================== ============ ============
Figure (flow extraction) R4           E2
======================== ============ ============
Setup at SS              -8.9 ps      +8.7 ps
Hold, worst corner       -6.0 ps      -5.2 ps (SS)
Nets on M8               50           0
======================== ============ ============

The clock gates' enables now meet setup (+10.0 and +14.0 ps before the
delay cells went in). The hold endpoints were chosen with the new clock
buffers' nets not yet extracted, and the buffers' real delay is larger, so
a few of the load buffer's stage registers still miss hold after the ECO::

    u_lbuf.stage_data[83]$_DFF_P_/SI   -5.2 (SS)
    u_lbuf.stage_data[126]$_DFF_P_/SI  -1.8 (FF)

A second pass of the same stage, with the clock buffers extracted, is the
next step. The sign-off run on this database is SO4.
