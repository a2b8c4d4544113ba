.. ===========================================================================
.. e1_slice_hold_eco.rst  Hold ECO on the routed slice
.. ===========================================================================

====================================
E1: scan-input hold ECO on the slice
====================================

1. Cause
========

Run SO1 failed hold on one endpoint in every mode and corner::

    fail hold/func/SS: -0.013756 ns, scan_in[3] to g_lane[0].u_dot.g_one_pass_sum.s4_sum[11]$_DFF_P_/SI

The scan_in[3] port reaches that scan input through its port buffer alone,
with a minimum input delay of 0, and the flow's hold repair left it short.

2. Fix
======

The ECO stage (flow/scripts/eco.tcl with the slice's flow/vxu_slice/eco.tcl)
reads the routed database, inserts one HB4xp67 delay cell in front of the
pin, legalizes it with every other cell locked, reroutes and writes the
database that the final stage fills and streams. HB3xp67 left only 9.8 ps at
FF, so the larger cell was taken. The stage stops if hold on a listed pin is
under 10 ps.

Detailed routing could not take the old wires back in: it reported 264,000
violations and then crashed, so every signal wire is detailed-routed again
along its kept guides, and only the two changed nets get new global routes.
The ECO's detailed route ended with 0 violations.

3. Result
=========

The slice was rebuilt by make from the clock tree on (route, ECO, final,
views), so the route differs from run R1. Slack on the endpoint, func mode,
one corner a session, is given below.

======================= ========= ========= =========
Endpoint hold           SS        TT        FF
======================= ========= ========= =========
Before (run SO1)        -13.8 ps  -7.1 ps   -6.4 ps
After (this run)        +99.2 ps  +76.3 ps  +60.3 ps
======================= ========= ========= =========

``signoff run signoff/vxu_slice.toml --only slack,routing`` on the new final
views passes every setup and hold item in all modes and corners (setup
+88.4 ps, hold +4.7 ps at FF on another path) and routing 6 of 6. Its only
failure asked for the pending row on slack to be removed, which is done.
The whole sign-off run and the record were not repeated on this database.
