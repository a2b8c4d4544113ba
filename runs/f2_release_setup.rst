.. ===========================================================================
.. f2_release_setup.rst  Setup stage and sign-off on the database of run F1
.. ===========================================================================

=======================================================
F2: setup stage and sign-off on the database of run F1
=======================================================

1. What was run
===============

The setup stage of commit ``4f18fa8`` was first run in the build folder of
run F1 (section 3). Its database failed sign-off's LVS and routing checks,
and commit ``61311e0`` mended the stage. The run recorded here then went
as follows:

* ``make slice-abstract`` in F1's build folder. The final stage's script
  had changed, so the slice's final stage and its three views ran again.
  The final database, the netlist, the LEF and all three Liberty views
  came out equal, byte for byte, to those of run F1 (md5 compared), so no
  stage of the top had to run again for them.
* In a fresh clone at ``61311e0``, whose build folder holds a copy of F1's
  top build up to its ECO stage and links F1's slice build and slice
  sign-off: ``make top-final`` (the setup stage, the final stage and the
  GDS), then ``make signoff-top-run SIGNOFF_FLAGS=--record`` and
  ``make -k check-flat``, and beside them ``make signoff-checks-routed``
  at ``8721811``, which changed only the order of the checks.
* The slice's sign-off was not run again: its database is the one that run
  F1 signed off.

This is not one ``make signoff`` from an empty build folder at one commit;
the stages it ran are the ones that such a run at ``8721811`` would run.

2. Setup stage
==============

The stage swapped 15 cells to SLVT in three rounds and kept one, whose
hold would have fallen under target::

    setup before the swaps: -6.5 ps at the worst corner
    round 1: setup endpoints below 5 ps: 3
    swapped _27988_: INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, hold through it 109.3 ps
    swapped _27987_: AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_SL, hold through it 100.9 ps
    kept input1877 as BUFx2_ASAP7_75t_L: hold through it would fall from 9.3 to 0.4 ps
    round 4: setup endpoints below 5 ps: 0
    setup after the swaps: 5.6 ps; cells swapped: 15, refused: 1

The first two swaps mend the ld_valid path of run F1. The other 13 lie on
the paths into u_iq.new_entry_ready_q[0] (+0.2 ps before) and
u_iq.entry_src[98] (+4.5 ps before). The final stage then read setup
+5.6 ps and hold +3.1 ps. The top's SLVT share rose from 11.3% to 11.4%.

3. First attempt
================

The stage of commit ``4f18fa8`` wrote its database from the session that
had extracted the parasitics, and extraction drops the router's patches
from the database in memory. The sign-off run on that database failed two
checks::

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 74.676 43.353 um, on M2 at 84.936 75.447 um
    FAIL  routing      5 of 21 items passed
            fail rules/Min_Area/M2: 15667 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 1340 in .../routing/violations.txt
            and 14 more rules
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage now makes its swaps on a fresh copy of its input database, read
into a second database object, and writes that. The sign-off run on the
first attempt was stopped once these misses were known.

4. Top sign-off
===============

The top is signed off. The run took 26 minutes on 8 cores::

    PASS  slack        63 of 63 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 88 of the die's 437 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table compares the run with run SO9, the last sign-off of
the top before the release run.

============================ ================== ==================
Figure                       SO9                F2
============================ ================== ==================
Setup slack, SS              +1.6 ps            +5.6 ps
Hold slack, worst corner     +3.0 ps (FF)       +3.1 ps (FF)
IR drop VDD / VSS            1.38% / 1.27%      1.38% / 1.27%
Clock slew, TT               45.9 ps            45.0 ps
Power at full load, TT       256.4 mW           256.4 mW
Wire length                  250,913 um         251,806 um
Cell area                    3,189 um2          3,183 um2
============================ ================== ==================

The worst setup path at SS now runs from u_iq.new_entry_ready_q[1] into
u_iq.u_odd_bus.occupied_q[8], and the worst hold path from ld_data[133]
into u_lbuf.stage_data[133] at FF. The ld_valid path into the load
buffer's gates is worst at TT and FF, with 124 ps and 191 ps to spare.

5. Project's own checks
=======================

``make signoff-checks-routed`` and ``make -k check-flat`` passed on the
final databases of the slice of run F1 and the top of run F2. Their
summary lines are given below::

    xprop_unknown_outputs 0 of 21 control outputs (100 cycles after 64 reset cycles)
    gated_flops_pct vxu_slice 100.0 (2292 of 2292) ok
    gated_flops_pct vxu_top 97.6 (4070 of 4168) ok
    slvt_cells_pct vxu_slice 0.3 (60 of 20523, RVT 14928, LVT 5535) ok
    slvt_cells_pct vxu_top 11.4 (2291 of 20159, RVT 10720, LVT 7148) ok
    PASS  spine utilization 55.7% against a floorplan target of 50.0%
    scan_chains_passed vxu_slice 4 of 4
    scan_chains_passed vxu_top 22 of 22
    power_idle_pct 4.8 (limit 15) ok
    power_partial_load_pct 23.5 (limit 40) ok
    macro_idle_enables 0 in 4 runs
    idle_active_gates 0 of 247
    final_netlist_runs_as_required 27 of 27

The standard cells of the cluster draw 39.8 mW at full load, 1.9 mW idle
and 9.4 mW at partial load. Of the 27 final-netlist runs, 11 are on RTL
(9 of the harness, 2 of the bench) and 16 on the netlists (9 of the
harness, 7 of the bench); 9 of them are bad runs that must fail, and do.

Flat timing passed in all six sessions, side by side, about 2.6 minutes
each::

    FLAT PASS func SS     setup +5.6 ps, hold +4.0 ps
    FLAT PASS func FF     setup +190.5 ps, hold +3.1 ps
    FLAT PASS shift SS    hold +4.0 ps
    FLAT PASS shift FF    hold +3.1 ps
    FLAT PASS mbist SS    setup +5.6 ps, hold +4.0 ps
    FLAT PASS mbist FF    hold +3.1 ps

Every boundary net carries parasitics from both sides, and every slice
register is clocked. The slices are clocked 31.6 ps after the top's
registers on average at SS, against 79.0 ps in the check on runs SO6 and
SO9, and the hold into the slices' scan inputs is +11.7 ps at SS and
+6.5 ps at FF (scan_in[11] into u_slice2). The flat hold inside a slice,
+8.4 ps at FF, equals the slice's own.

6. Not run
==========

The slice's sign-off was not run again on this build (its database is
byte-equal to run F1's). ``make views`` ran and wrote the hand-off views;
``make reports`` and ``signoff run --release`` were not run.
