.. ===========================================================================
.. p0_top_placement.rst  First top placement against an unbuffered abstract
.. ===========================================================================

==========================================
P0: top placement with a clockless abstract
==========================================

1. Symptom
==========

The first global placement of the top reported a worst slack of
-2,200 ps::

    [INFO GPL-1014] Final placement area: 3568.73 (-0.12%)
    worst slack max -2200.6

2. Cause
========

The slices' timing views were written from the placed slice, which had no
clock tree. Every arc from the slice's clk pin then carried the delay of the
unbuffered clock net, about 2.1 ns of insertion, and every path into and out
of a slice failed by that much.

3. Fix
======

The abstract script builds a throw-away clock tree before it writes the
views, so that the insertion delay is that of a real tree (240 to 331 ps
over the corners). The next placement reached -217 ps at global placement
and, after the MBIST start path was fixed (record P1), +10.7 ps after
detailed placement. The views are now written from the routed slice.

========== ============= ==============
Abstract   Slice clock   Top worst slack
========== ============= ==============
P0         unbuffered    -2,200 ps
P1         trial tree    +10.7 ps
========== ============= ==============
