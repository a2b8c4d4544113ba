.. ===========================================================================
.. so11_snapshot_signoff.rst  Second sign-off run of the snapshot ECO
.. ===========================================================================

=============================================
SO11: second sign-off run of the snapshot ECO
=============================================

1. What was run
===============

``make signoff-snapshot SIGNOFF_FLAGS=--record`` on the ECO database of
run E3, 8 threads, 32 minutes. The run wrote its figures to
runs/signoff.csv under vxu_top_snapshot.

2. Result
=========

28 checks passed and two failed::

    SIGNOFF FAIL vxu_top_snapshot (not signed off): 28 passed; failed: equiv, rtl;
    not applicable: antenna, rebuilt, faults, record

The checks that passed include slack in every mode and corner, ir, drc on
88 of the die's 437 windows, lvs, frozen, electrical, gatesim on the
patched bench, coverage, mutants and goals. Its main figures are given
below.

=============================== ==========================================
Figure                          SO11
=============================== ==========================================
Setup at SS, every mode         +5.8 ps
Hold, every mode and corner     +3.2 ps
IR drop, bumps as sources       1.38% (9.67 mV, estimate)
Power at full load              256.36 mW at TT (estimate)
Cell area                       3,240.1 um2
Wire length                     255,890 um
Mutants                         28 of 30 and 16 of 20, survivors 17, 24,
                                96 and 105 as in release 1.0
Frozen                          233 cells removed, 112 clock tree changes,
                                all under frozen.except
=============================== ==========================================

3. Failures
===========

equiv found four registers whose next state differs from the patched
netlist::

    fail registers: 4 of 4268 registers' next states differ from the synthesised netlist:
    u_regs.cg_force, u_regs.cnt_clear[0], u_regs.cnt_clear[2], u_regs.cnt_en
    note: 2 registers of the final netlist have no partner: _28329_, scan_lockup_0

rtl found 150 registers of the issue queue whose next state differs from
the RTL, behind CG_FORCE, which opens the queue's clock gates. Both come
from one fault of the cone comparison. The six changed cones of run E3
were built new, but some of their gates were taken from release 1.0 by
their values over the random words alone. Those gates read the old
address-decode flip-flop _28329_, whose function differs from the rebuilt
one only for one write address, so the values agreed and the gates were
reused. The old flip-flop therefore kept its loads and was not removed.
A gate of release 1.0 is now reused only when it reads the same leaves as
the gate that it stands for. The ECO is built again with that fix in run
E4.
