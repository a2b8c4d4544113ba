.. ===========================================================================
.. r1_slice_route.rst  Slice clock tree, routing and GDS
.. ===========================================================================

===================================
R1: slice routed to GDS
===================================

1. What was run
===============

The placed slice got its clock tree (wires estimated on M5, the register
files' clock pins hung on the register tree after the tree was built), timing
repair at SS and FF after the SDC was read again with the tree in place,
global route, antenna repair, detailed route, fill and GDS. Parasitics were
extracted with OpenRCX and each corner read its own SPEF.

2. Result
=========

Global routing had no overflow, and detailed routing ended clean::

    M6    81964    4813    5.87%    0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 159730 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

M6 over the register-file columns (design review R9), from the route guides,
is shown below.

======== ========== ============ =========
Column   Width (um) Free tracks  M6 use
======== ========== ============ =========
even     8.36       795          0.7%
odd      8.36       795          21.6%
======== ========== ============ =========

Setup holds at SS with +91 ps. One scan-input hold path misses::

    g_lane[0].u_dot.g_one_pass_sum.s4_sum[11]$_DFF_P_/SI   -13.9 (SS)   -6.3 (FF)

The mean clock arrival is 274 ps at SS and 152 ps at FF.

3. Open
=======

The hold miss on the scan input is left for the ECO stage on the routed
database. The full sign-off run on this layout is recorded separately.

The clock-tree script changed after this run. Its pass that hangs the
register files' clock pins on the register tree measured no arrivals,
because timing was not updated after the edits, so in this run the slice's
macros are clocked 0 to 30 ps after the registers' mean instead of 60 ps
before it. The corrected pass has run only on the top, so the next slice
run will differ from this one.
