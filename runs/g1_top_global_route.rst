.. ===========================================================================
.. g1_top_global_route.rst  Top global-route trials at the die-edge pins
.. ===========================================================================

=========================================
G1: top global route without overflow
=========================================

1. What was run
===============

The top was placed from the current RTL against the routed slice's views
of run E1, in a scratch build at 4 threads, and taken through the clock
tree to global route. Each trial below changed one cause found in the
congestion report and the router's cell capacities.

2. Cause
========

After the fixes of run R2 the overflow lay in the first 15 um from the
west and east die edges, on ld_data and st_data. The route guides showed
each net jogging on M7 in its pin's routing cell. Reading the global
router's capacities back from the database showed why: over a slice, a
band's M6 routing cell of nine tracks had three held back by the layer
adjustment of 0.25, and the cells that straddle a band edge had none free.
With pins two tracks apart, five pins shared a cell that took three wires.

3. Trials
=========

========================================================== ============ ======== ======== ========
Change                                                     Overflow     M5       M6       M7
========================================================== ============ ======== ======== ========
Run R2 (pins two tracks apart, 0.3 um from a band edge)    166          12       8        144
Pins 0.64 um from a band edge, placed again from new RTL   814          47       397      369
Each slice row's bus bits in its own bands, interleaved    765          16       371      374
Pins three tracks apart, only in whole routing cells       619          10       370      238
M6 and M7 keep every track (adjustment 0)                  0            0        0        0
========================================================== ============ ======== ======== ========

The second row differs from R2 in more than the pins: the top was placed
again from the current RTL with the new clock delay chains, so its port
buffers and spine logic moved. A region adjustment that held back a
quarter of M6 and M7 over the spine alone raised the router's capacity
instead of lowering it, and was dropped. Over the slices M6 and M7 carry
only straight band wires and their jogs, so giving the router every track
there is safe; the spine's M6 and M7 take the same setting.

The last trial ended global route with -2.3 ps of setup at SS and +1.9 ps
of hold after repair. The clock tree put the top's registers at a mean of
469.5 ps at SS and the slices' branch on the second delay stage (arrival
92.7 ps against a target of 103 ps).

4. Open
=======

Detailed routing was not run in the scratch build; the settings of the
last trial went into the flow, and the top's route run follows from them.
