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
5% of the period allowed before routing. It is one path, from the ld_valid
input (580 ps budget) into the enable of the load buffer's port-register
clock gate, which the tree clocks about 190 ps ahead of the registers. Hold
held at +4.9 ps with 1,920 hold buffers. A first global route failed on
RSZ-0074 while repairing a reg_clk hold-delay net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'reg_clk_delay_9/Y' and net 'reg_clk_delay_11_out'

The first global route that ran to the end had 5,535 overflows. The global
router copies a block's highest blocked layer onto the layer above it when
that layer is the top routing layer, so with M7 on top the slices' M6
blockage landed on M7 and the ld\_ and st\_ buses had no vertical path over
the slice columns. With M8 named as the top layer at zero capacity, the
second run fell to 166 overflows::

    M5     234106    87429    37.35%    0 / 1 /  12
    M6     254174    47634    18.74%    1 / 0 /   8
    M7     489633    78439    16.02%    0 / 1 / 144
    Total 1735972   504410    29.06%    2 / 2 / 166
    [ERROR GRT-0116] Global routing finished with congestion.

The remaining overflow lies at the bus pins on the die edges, which stand
two tracks apart.

================== ==========
Global route       Overflow
================== ==========
M7 on top          5,535
M8 on top, empty   166
================== ==========

3. Open
=======

The pin pitch of the ld\_ and st\_ pins at the die edges is to be widened
in the top's floorplan before the next run. Detailed routing was not
started. After the tree the slices' flops are clocked about 115 ps after
the top's, because their branch cannot start before the slice's clk pin,
and the tree's last buffer ahead of each slice is to be removed or shortened.
