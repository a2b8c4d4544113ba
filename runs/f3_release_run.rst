.. ===========================================================================
.. f3_release_run.rst  Release run and release bars at one commit
.. ===========================================================================

====================================================
F3: release run and release bars at commit b5c28b5
====================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``b5c28b5``, with an empty build folder, on the machine of runs F1 and F2.
The flow stages ran with 8 threads. The run went through without a stop,
from 18:47 to 22:47, 4 hours in all. Its stages took the times below.

================================ ==========
Part                             Minutes
================================ ==========
Slice, synthesis to its views    88
Slice sign-off (beside the top)  13
Top, floorplan to detailed route 49
Top ECO stage (3 rounds)         72
Top setup and final stages       4
Top sign-off (checks beside it)  24
Flat timing, six sessions        3
================================ ==========

Once it had passed, ``signoff run --release`` ran on each level with its
own output folder (build/signoff_release/LEVEL), so that the folders of the
recorded runs, which the top's levels check reads, stayed as they were.

2. Repeatability
================

Every database that the flow wrote equals that of runs F1 and F2 byte for
byte (md5 compared): the slice's placed, clock-tree, global-route and
detailed-route databases, and the top's placed, clock-tree, global-route,
detailed-route, ECO, setup-stage and final databases, with the final
netlists. The final GDS of each level differs only in the date fields of
its library and structure headers, as a record-by-record comparison that
skips those two record types showed.

The setup stage gave the same log as in run F2, with 15 cells swapped, one
refused, and setup from -6.5 ps to +5.6 ps. Both ``--record`` runs wrote
every figure of runs/signoff.csv with the value it already held, so the
file is unchanged. The flow of both levels therefore repeats exactly at 8
threads from an empty build folder.

3. Sign-off
===========

Both levels passed. The slice's run gave::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 88 windows; --seed draws others
    SIGNOFF PASS vxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run gave::

    PASS  slack        63 of 63 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 88 of the die's 437 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are those of runs F1 (slice) and F2 (top), which are
listed below.

============================ ===================== =====================
Figure                       vxu_slice             vxu_top
============================ ===================== =====================
Setup slack, SS              +107.6 ps             +5.6 ps
Hold slack, FF               +8.4 ps               +3.1 ps
IR drop VDD / VSS            0.38% / 0.27%         1.38% / 1.27%
Power at full load, TT       50.86 mW              256.4 mW
Wire length                  125,440 um            251,806 um
Cell area                    2,875.8 um2           3,182.8 um2
============================ ===================== =====================

4. Project's checks
===================

The project's checks passed on the final databases, with the summary lines
below::

    xprop_unknown_outputs 0 of 21 control outputs (100 cycles after 64 reset cycles)
    gated_flops_pct vxu_slice 100.0 (2292 of 2292) ok
    gated_flops_pct vxu_top 97.6 (4070 of 4168) ok
    slvt_cells_pct vxu_slice 0.3 (60 of 20523, RVT 14928, LVT 5535) ok
    slvt_cells_pct vxu_top 11.4 (2291 of 20159, RVT 10720, LVT 7148) ok
    scan_chains_passed vxu_slice 4 of 4
    scan_chains_passed vxu_top 22 of 22
    power_idle_pct 4.8 (limit 15) ok
    power_partial_load_pct 23.5 (limit 40) ok
    macro_idle_enables 0 in 4 runs
    idle_active_gates 0 of 247
    final_netlist_runs_as_required 27 of 27
    FLAT PASS func SS, func FF, shift SS, shift FF, mbist SS, mbist FF

The floorplan check found no failure at either level. Flat timing gave
setup +5.6 ps at SS and hold +4.0 ps at SS and +3.1 ps at FF in every
mode, with no boundary net left without parasitics. The slices are clocked
31.6 ps after the top on average at SS and 30.2 ps after it at FF.

5. Release bars
===============

``signoff run signoff/vxu_slice.toml --release`` passed, and its record
check compared all 20 figures with runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vxu_top.toml --release`` passed as well, with 24
figures compared::

    PASS  drc          3 of 3 items passed, 1581 s
            note: the deck ran on 88 of the die's 437 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two release runs took 12 and 26 minutes, one after the other. Their
mutant checks drew the same mutants as the recorded runs and left the same
survivors (slice 92, 93, 95, 101 and 106, top 17, 24, 96 and 105), which
the specification lists with their reasons. The DRC deck ran on a sample
of windows in each run (36 of 88 in the slice, 88 of 437 at the top), and
the windows that were not drawn were not checked.

No [[fault]] or [[rebuilt]] entry is listed in either configuration, so
those release checks had nothing to judge. The views are not committed,
and the project's own negative tests stand in for planted faults.

6. Views and reports
====================

``make views`` and then ``make reports REPORT_JOBS=8`` ran in the build
folder of the run after the release runs, 7 and 22 minutes. The Liberty
views of both levels at SS, TT and FF and their LEF views equal those
that ``make views`` wrote on the build of run F2, byte for byte. The
timing, IR and power reports of both levels and the flat hierarchy equal
those of run RP1, apart from the time stamp of the voltage files that the
IR reports name. This time the power part ran inside ``make reports``,
which it had not done in run RP1.
