.. ===========================================================================
.. so4_top_signoff.rst  Whole sign-off run of the top after its ECO
.. ===========================================================================

=========================================
SO4: whole sign-off run of the top
=========================================

1. What was run
===============

``signoff run signoff/vxu_top.toml --record`` on the top after its ECO
stage (run E2) and with the slice's cells renamed in the top's GDS, in the
three modes at SS, TT and FF, with the bumps as the IR check's sources.

2. Result
=========

The run ended open, with 22 checks passed and every miss on the pending
list::

    SIGNOFF OPEN vxu_top (not signed off): 22 passed; open: routing, ir,
    drc, lvs, slack, clocks, levels

The misses, each also in signoff/pending, are:

======== =====================================================================
Check    Miss
======== =====================================================================
slack    hold -5.2 ps at SS (17 endpoints), -0.9 ps at TT (3), -2.0 ps at FF
         (10), all on the load buffer's stage registers; setup passes in
         every mode and corner
routing  6 shorts between VSS M5 straps and M5 pins on the south edge
lvs      1 short, the same straps and pins
ir       VDD 15.00% (105 mV at the north edge), VSS 9.80% (68.6 mV at u_slice0)
clocks   clock slew 61.4 ps against 60 ps at TT on 5 of 4,169 clock pins
drc      M4.W.3 1,290 markers inside u_slice1's odd register-file column (the
         slice's V4 arrays on its macros' M4 rails), M4.S.2 18 inside
         u_slice3 (the slice's band-pin markers), M5.S.2 4 at the north-edge
         pins; the deck ran on 88 of 437 windows
levels   the slice's run SO2 fails drc
======== =====================================================================

Against run SO3, the ECO stage cleared both setup misses and every wire
above M7, and the renamed slice cells let LVS trace the top, which it had
not in SO3. The [[allow]] entries for the lockup latch, the two constant
response bits and the unread register-port inputs let structure pass.

============================ ============ ============
Figure                       SO3          SO4
============================ ============ ============
Setup slack, SS              -10.0 ps     +8.1 ps    
Hold slack, worst corner     -6.5 ps      -5.2 ps (SS)
Nets above M7                50           0
Routing shorts               6            6
IR drop VDD / VSS            14.99/9.80%  15.00/9.80%
============================ ============ ============

3. Open
=======

The hold misses need a second pass of the ECO stage with the new clock
buffers' nets extracted. The shorts need edge pin slots that leave out the
M5 strap tracks, and the IR drop a new top grid; both change the floorplan
and mean placing and routing the top again.
