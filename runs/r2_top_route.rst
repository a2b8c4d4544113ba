.. ===========================================================================
.. r2_top_route.rst  Top clock tree and a congested global route
.. ===========================================================================

===============================================
R2: top clock tree and first global route
===============================================

1. What was run
===============

The placed top of run P1, with the slices as hard macros from the routed
slice's views, got its clock tree, timing repair at SS and FF and a global
route on M1 to M7. The top's netlist is that of the RTL before the MBIST
start decision was registered.

2. Result
=========

After the clock tree the worst setup slack at SS was -17.5 ps, within the
5% of the period allowed before routing. A first global route failed on
RSZ-0074 while repairing a reg_clk hold-delay net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'reg_clk_delay_9/Y' and net 'reg_clk_delay_11_out'

The second global route ended with overflow, most of it on M7::

    M5     234106    87429    37.35%    0 / 1 /  12
    M6     254174    47634    18.74%    1 / 0 /   8
    M7     489633    78439    16.02%    0 / 1 / 144
    Total 1735972   504410    29.06%    2 / 2 / 166
    [ERROR GRT-0116] Global routing finished with congestion.

3. Open
=======

M7 is 16% used on average, so the overflow is local. The congestion map has
not been read yet. The likely places are where M7 carries the load and store
buses across the slices and where the top's M7 power straps cross them,
which must be confirmed before the next run. Detailed routing was not
started.
