.. ===========================================================================
.. s1_slice_synthesis.rst  First synthesis counts and the Vt choice
.. ===========================================================================

================================
S1 and S2: slice synthesis count
================================

1. What was run
===============

The slice was synthesized through OpenROAD-flow-scripts at the slow corner
with an empty adder map, ``-noabc`` and flops kept off DFFHQx4, first with
LVT, RVT and SLVT allowed. The counts are taken from ``synth_stat.txt``.

2. Result
=========

The first synthesis gave 21,697 instances (six macros included) and 22.1%
SLVT cells with DOT_PRODUCTS at 4. After later changes to the slice's datapath
RTL, a second synthesis gave 19,899 instances with 34.6%
SLVT, over the 32% limit. Slice synthesis now maps to LVT and RVT only and
leaves SLVT to timing repair.

The table compares the runs.

========== ============ ======= ======= ======
Run        Vt allowed   Cells   Flops   SLVT
========== ============ ======= ======= ======
S1         L, R, SL     21,697  2,167   22.1%
(interim)  L, R, SL     19,899  2,292   34.6%
S2         L, R         19,339  2,292   0.0%
========== ============ ======= ======= ======

3. DOT_PRODUCTS
===============

A trial synthesis of the slice alone at each setting gave 18,728 cells at 4,
18,484 at 3 and 16,845 at 2. Every lower setting moves the slice further from
the plan's 21,000, so DOT_PRODUCTS stays at 4. The slice is about 8% under
the plan's estimate with its full function, which is neither padded nor
cut. The difference from the estimate was not analysed further.
