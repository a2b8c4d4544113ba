.. ===========================================================================
.. index.rst  Table of implementation runs
.. ===========================================================================

====
Runs
====

1. Table
========

Every run that decided something is listed below, newest last. Slack is at
SS with 5% OCV and 32 ps setup uncertainty. Before the clock tree the clocks
are ideal. Figures that involve the register-file macros rest on their
typical-only timing views and are estimates.

===== ========= ======================== ========= ======== ========= ========== ===== =================
Run   Level     Stage reached            WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC   Area (um2)
===== ========= ======================== ========= ======== ========= ========== ===== =================
S1    vxu_slice synthesis                n/a       n/a      n/a       n/a        n/a   21,697 instances
S2    vxu_slice synthesis                n/a       n/a      n/a       n/a        n/a   19,339 cells
P0    vxu_top   global placement         -2,200    n/a      n/a       n/a        n/a   n/a
P1    vxu_slice detailed placement       +173      0        n/a       n/a        n/a   4,161 (54.3%)
P1    vxu_top   detailed placement       +10.7     0        n/a       n/a        n/a   52.3% of spine
R1    vxu_slice detailed route, GDS      +91       0        -13.9     0          0     4,327 (57%)
SO1   vxu_slice whole sign-off run       +91       0        -13.8     0          0     2,888
E1    vxu_slice ECO, final, GDS          +88.4     0        +4.7      0          0     new route
R2    vxu_top   global route (failed)    -17.5     n/a      n/a       166        n/a   87% of core
R3    vxu_slice detailed route, GDS      +89.5     0        +6.4      0          0     4,314 (56%)
SO2   vxu_slice whole sign-off run       +89.5     0        +6.3      0          6     2,874
G1    vxu_top   global route trials      -2.3      -2.3     +1.9      0          n/a   scratch build
R4    vxu_top   detailed route, GDS      -8.9      -13.0    -6.0      0          0     87% of core
SO3   vxu_top   whole sign-off run       -10.0     n/a      -6.5      0          10312 3,316
E2    vxu_top   ECO, final, GDS          +8.7      0        -5.2      0          0     new route
SO4   vxu_top   whole sign-off run       +8.1      0        -5.2      0          1312  3,335
T1    vxu_top   grid estimates           n/a       n/a      n/a       n/a        n/a   scratch grids
R5    vxu_slice detailed route, ECO, GDS +83.0     0        +8.0      0          0     4,314 (56%)
SO5   vxu_slice whole sign-off run       +83.0     0        +8.0      0          0     2,875
SO6   vxu_slice whole sign-off run       +107.6    0        +8.4      0          0     2,876
H1    vxu_top   hold buffers by class    n/a       n/a      n/a       n/a        n/a   scratch of R4
R6    vxu_top   ECO, final, GDS          +2.3      0        +3.1      0          0     87% of core
SO7   vxu_top   whole sign-off run       +0.8      0        +2.4      0          0     3,189
SO8   vxu_top   whole sign-off run       +0.8      0        +2.4      0          0     3,189
R7    vxu_top   ECO, final, GDS          +1.9      0        +3.2      0          0     87% of core
SO9   vxu_top   whole sign-off run       +1.6      0        +3.0      0          0     3,189
F1    vxu_slice release run, empty build +107.6    0        +8.4      0          0     2,876
F1    vxu_top   release run, empty build -7.3      -7.9     +3.1      0          n/a   87% of core
F2    vxu_top   setup stage, sign-off    +5.6      0        +3.1      0          0     3,183
RP1   both      reports on F1 and F2     +5.6      0        +3.1      n/a        n/a   n/a
F3    vxu_slice release run, empty build +107.6    0        +8.4      0          0     2,876
F3    vxu_top   release run, empty build +5.6      0        +3.1      0          0     3,183
E3    vxu_top   snapshot ECO, final, GDS +5.9      0        +3.1      0          0     87% of core
SO10  vxu_top   snapshot ECO sign-off    n/a       n/a      n/a       n/a        n/a   stopped, 2 fails
SO11  vxu_top   snapshot ECO sign-off    +5.8      0        +3.2      0          0     3,240, 2 fails
E4    vxu_top   snapshot ECO, final, GDS +5.9      0        +3.0      0          0     87% of core
SO12  vxu_top   partial sign-off of E4   n/a       n/a      n/a       n/a        n/a   equiv, rtl pass
F4    vxu_slice release run, empty build +107.6    0        +8.4      0          0     2,876
F4    vxu_top   release run, empty build +5.6      0        +3.1      0          0     3,183
F4    vxu_top   snapshot ECO, sign-off   +5.9      0        +3.0      0          0     3,243
B1    vxu_top   bench after release 1.1  n/a       n/a      n/a       n/a        n/a   seed 3: 83.3%
R8    vxu_top   global route (failed)    n/a       n/a      n/a       25         n/a   182.520 um die
F5    vxu_slice release run, empty build +107.6    0        +8.4      0          0     2,876
F5    vxu_top   release run, empty build +4.8      0        +1.6      0          0     3,262
===== ========= ======================== ========= ======== ========= ========== ===== =================

2. Records
==========

.. toctree::
   :maxdepth: 1

   s1_slice_synthesis
   p0_top_placement
   p1_placement
   r1_slice_route
   so1_slice_signoff
   r2_top_route
   e1_slice_hold_eco
   r3_slice_grid
   so2_slice_signoff
   g1_top_global_route
   r4_top_route
   so3_top_signoff
   e2_top_eco
   so4_top_signoff
   t1_top_grid_estimate
   r5_slice_route
   so5_slice_signoff
   so6_slice_signoff
   h1_top_hold_classes
   r6_top_route
   so7_top_signoff
   so8_top_signoff
   r7_top_eco
   so9_top_signoff
   f1_release_run
   f2_release_setup
   rp1_reports
   f3_release_run
   e3_snapshot_eco
   so10_snapshot_signoff
   so11_snapshot_signoff
   e4_snapshot_eco
   so12_snapshot_partial
   f4_release_run
   b1_bench_mutants
   r8_top_outline
   f5_release_run
