.. ===========================================================================
.. r8_top_outline.rst  Top with the snapshot, outline grown and kept
.. ===========================================================================

==================================================
R8: top built from the RTL with the snapshot
==================================================

1. What was run
===============

The top's flow from synthesis to global route, at commit ``f0d8c8f``, on
the RTL that holds the counter snapshot and the two register-port mends,
with the slice's views of the same session (working build, 8 threads).
The slice was not changed.

2. Result
=========

Synthesis gave 4,267 registers in the top, 99 more than release 1.0's
4,168. The floorplan sizes the spine from the cell area at 50%, so the
spine and the die grew by 0.486 um::

    outline 182.520 x 222.930 um, spine 39.852 um, channel 7.470 um, spine utilization 50.1%

Placement and the clock tree ran through, but global routing stopped with
25 overflows at band pins on both die edges::

    M6     359676    54619    15.19%    1 / 0 / 12
    M7     604490    80120    13.25%    0 / 1 / 13
    Total 1955838   487103    24.91%    1 / 1 / 25
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names ld_data[29] and ld_data[161] on a row of
routing cells at y = 53.0 um that straddles a band edge (capacity 0), five
ld\_ bits on M7 at the west edge near y = 100 um, and st_data[188] at the
east edge. The band pins stand only in routing cells that lie wholly in a
band, counted from the die origin. The wider die moved the east column of
slices and its pins off the cell grid that the pin rule was set for, and
moved the bump map and the sign-off IR sources, which are tied to the
outline, off the straps they were generated for.

3. Fix
======

The outline is now a setting of the top, kept at the delivered 182.034 um
by 222.930 um, and the spine takes the width between the slice columns
(39.366 um). Its utilization is checked against a limit of 55% instead of
being the sizing rule. With it the floorplan reports 50.8%, placement
+22.3 ps of setup at SS, and global routing finished without overflow, at
+7.8 ps setup and +1.1 ps hold before the ECO stage::

    outline 182.034 x 222.930 um, spine 39.366 um, channel 7.470 um, spine utilization 50.8%
    Total 1940127   435814    22.46%    0 / 0 / 0

============================ ============== ==============
Global route                 182.520 um die 182.034 um die
============================ ============== ==============
Spine utilization, floorplan 50.1%          50.8%
Placed setup slack, SS       not kept       +22.3 ps
Overflow                     25             0
============================ ============== ==============

Which of the moved cells caused the west-edge overflows, where the slices
did not move, was not traced further.
