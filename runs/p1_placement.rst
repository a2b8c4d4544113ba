.. ===========================================================================
.. p1_placement.rst  Placed timing of both levels
.. ===========================================================================

==========================
P1: both levels placed
==========================

1. What was run
===============

Both levels went through floorplan, taps, power grid, scan swap, global
placement, scan stitching by location, repair and detailed placement, with
the mission clock at 937.5 MHz, ideal clocks, 5% OCV and 32 ps of setup
uncertainty at SS.

2. Result
=========

The slice's worst path runs through the ALU's second stage::

    Startpoint: u_ctrl.alu_e2_esize[1]$_DFF_P_
    Endpoint: g_lane[1].u_alu.result[12]$_DFF_P_
    worst slack max 173.0

The top's worst path ran from ``ld_valid`` into the MBIST start decision,
nine cells after the 580 ps input budget, at +10.7 ps. The start decision
used the idle state of the current cycle, gathered from the queue, the load
buffer and the pipes. The RTL now registers the stored idle state with the
transfers of its cycle, so that only the transfers of the current cycle stay
on the path from the port. The next paths were ``disp_valid`` into the
queue's entries (+67 ps) and the queue's pick index to ``disp_ready``
(+62 ps).

============ ========== ========== ============ =============
Level        WNS (ps)   TNS (ps)   Utilization  Scan chains
============ ========== ========== ============ =============
vxu_slice    +173       0          54.3%        4 x 573
vxu_top      +10.7      0          52.3%        6 x 670 to 671
============ ========== ========== ============ =============

3. Not checked
==============

Hold is not judged before the clock tree. The top's figure precedes the
registered MBIST start decision, and the top has not been placed again
since.
