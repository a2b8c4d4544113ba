.. ===========================================================================
.. so1_slice_signoff.rst  First whole sign-off runs of the slice
.. ===========================================================================

===================================
SO1: whole sign-off run of the slice
===================================

1. What was run
===============

``signoff run signoff/vxu_slice.toml`` on the routed slice of route run R1,
in the three modes at SS, TT and FF, then again with ``--record`` after
test_mode was listed as a static crossing.

2. Result
=========

The first run failed crossings, slack, IR drop and record::

    FAIL  crossings    5 of 6 items passed
            fail unlisted/shift: test_mode (asynchronous) to u_root_icg.u_icg.ENA (clk)
    FAIL  slack        45 of 54 items passed
            fail hold/func/SS: -0.013756 ns, scan_in[3] to g_lane[0].u_dot.g_one_pass_sum.s4_sum[11]$_DFF_P_/SI
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.3207 % (at most 0.4), 16.2 mV at u_rf.g_port[2].u_even.u_macro
            fail drop/VSS: 1.6111 % (at most 0.4), 11.3 mV at u_rf.g_port[0].u_odd.u_macro

In scan shift test_mode has no case analysis, so that the clock gates it
forces open still pass their edges in the timer, and the crossing check
then takes it as an asynchronous input into the root clock gate. test_mode
is held for the whole of a test, so it is listed as a static input. The
second run passes 25 checks and fails slack and IR drop.

================ ============ ============
Check            First run    Second run
================ ============ ============
crossings        fail         pass
slack            fail         fail
ir               fail         fail
record           no row       recorded
other 21 checks  pass         pass
================ ============ ============

3. Open
=======

The hold miss is the same single path in every mode and corner, from the
scan_in[3] port straight to a scan input, and is taken up by an ECO on the
routed database. The IR drop is worst at the register-file macros, which
the grid feeds only through M6 straps outside the reserved bands and M5
straps at a 5.4 um pitch. Full-load power in the run was 50.9 mW at TT,
with each macro counted at 2.0 mW, so the drop is an estimate.
