.. ===========================================================================
.. r4_top_route.rst  Top placed again, routed to GDS
.. ===========================================================================

=================================
R4: top routed to GDS
=================================

1. What was run
===============

``make top-final`` from the current RTL against the views of the slice of
run R3, with the pin, clock and routing settings of run G1, at 8 threads:
floorplan, scan, placement, clock tree, global route, detailed route, fill
and GDS. The run took 53 minutes.

2. Result
=========

==================================== ==================
Stage                                Result
==================================== ==================
Placement, setup at SS               +22.8 ps
Clock tree, after repair             setup +0.7 ps, hold +4.8 ps, 2,421 hold buffers
Register clock mean at SS            465.1 ps
Slices' branch                       on the second delay stage, 91.5 ps (target 97.6 ps)
Global route                         0 overflow, 289,773 um, setup -3.2 ps, hold +3.4 ps
Detailed route                       0 violations after 6,274 in the first pass
Final, flow's extraction             setup -8.9 ps, hold -6.0 ps
Utilization (cells and macros)       87% of the core, 57.4% of the spine's own area
==================================== ==================

The two setup misses are the enables of the load buffer's clock gates,
from the ld_valid input::

    u_lbuf.u_stage_icg.u_icg/ENA (ICGx1_ASAP7_75t_R) 1197.9 1206.8   -8.9 (VIOLATED)
    u_lbuf.u_ctrl_icg.u_icg/ENA (ICGx1_ASAP7_75t_R)  1318.1 1322.1   -4.0 (VIOLATED)

ld_valid arrives 580 ps into the cycle at the west die edge, and its wire
crosses the slice on M6 to the spine (27 fF, 60 ps at the port), while the
gates are clocked at the root of their branches, 214 ps after the clk pin
against 498 ps for the registers that launch the budget. The hold misses
(-6.0 ps at SS, -5.2 ps at FF) are scan inputs and load-data inputs of the
load buffer's stage registers.

The detailed router, given M8 as its top layer for the global router's
sake (run G1), put 70 wire segments on M8, 50 nets in all; sign-off allows
nothing above M7.

3. Open
=======

The setup and hold misses and the M8 wires are taken up by the top's ECO
stage (run E2). The sign-off run on this database is SO3.
