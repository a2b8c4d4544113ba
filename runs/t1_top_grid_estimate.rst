.. ===========================================================================
.. t1_top_grid_estimate.rst  Top power grid estimated before the rebuild
.. ===========================================================================

======================================
T1: top power grid, estimates
======================================

1. Cause
========

Run SO4 measured a static drop of 15.0% on VDD (105 mV at the north edge)
and 9.8% on VSS (68.6 mV at u_slice0) against the top's 2.0%, with the
bumps as sources. The top's grid had M7 straps of 0.544 um every 10.8 um
and one 1.6 um M8 and M9 strap under each bump line, so the current of
each bump ran along single straps of 0.25 ohm/um for up to 25 um, and the
north edge lay 48 um beyond the last VDD row.

2. Estimates
============

The routed database of run E2 was given new M7 to M9 grids in a scratch
OpenROAD session, and the IR analysis ran with sign-off's resistances,
its instance powers of run SO4 (256.5 mW, each register file at its
Liberty power plus 2.0 mW) and bump feed points. All four estimates use
the new bump arrays, centred on the die with VDD at (16 + 50i, 36 + 50j)
and VSS at (41 + 50i, 11 + 50j) um, and an M8/M9 mesh of both rails with
straps 3 um apart. The table gives the worst drop of each rail and where
it lies.

===== ================================================ ============================ ============================
Case  Grid                                             VDD                          VSS
===== ================================================ ============================ ============================
SO4   M7 0.544 at 10.8, M8/M9 under bump lines         15.0% (north edge)           9.8% (u_slice0)
A     M7 0.544 at 5.4, mesh 1.8 um                     2.01%, 14.1 mV (payload)     not run, feed off metal
B     A, macro M6 0.288 at 2.4, slice M7 set, M9 feed  1.39%, 9.7 mV (u_slice3)     1.67%, 11.7 mV (u_slice1)
D     B, mesh 2.0 um, slice M7 set halfway             1.29%, 9.0 mV (u_slice3)     1.13%, 7.9 mV (u_slice1)
E     D, every register file at exactly 2.0 mW         0.89%, 6.3 mV                0.81%, 5.7 mV
===== ================================================ ============================ ============================

Case A showed that the payload macros at the die centre took their
7.2 mW each through only the spine's M6 straps at the 9.6 um band period,
so the register files got M6 straps of their own. Case A fed the bumps on
M8 as well as on M9; from case B on each bump feeds only the M9 straps
under its pad, at points 3.5 um apart, since a pad lands on the top metal.
Case E gives the drop with each register file counted at exactly 2.0 mW,
as the specification states, and each slice at 31.7 mW in place of
50.9 mW; it is an estimate beside sign-off's figure.

3. Result
=========

Grid D was built (pdn.tcl of the top) with two differences that the
review of the grid found (design review rows G2 and G3): the slices' M7
set starts on VDD where case D started it on VSS, which raises the east
slices' VSS drop to about 10 mV by the review's model, and each slice gets
one more VSS strap near its west edge. The figure that counts is that of
the whole sign-off run on the rebuilt top.
