.. ===========================================================================
.. f4_release_run.rst  Release run of release 1.1 from a clean checkout
.. ===========================================================================

=====================================================
F4: release run of release 1.1 at commit a6afffc
=====================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``a6afffc``, with an empty build folder and an empty HOME, on a new machine
of the same kind (15 cores, 48 GB). The flow stages ran with 8 threads. The
run went through without a stop, from 12:58 to 15:25, 2 hours 26 minutes in
all, and make ended with status 0. Its parts took the times below.

======================================================= ==========
Part                                                    Minutes
======================================================= ==========
Slice, synthesis to its views                           36
Slice sign-off (beside the top)                         7
Top, floorplan to detailed route                        21
Top ECO stage of release 1.0 (3 rounds)                 30
Top setup and final stages                              3
Top sign-off, 1.0 (beside the snapshot ECO)             13
Snapshot ECO: synthesis to final database and GDS       24
Snapshot sign-off (beside the project's checks on 1.0)  13
Project's checks and flat timing on release 1.1         17
======================================================= ==========

The machine is faster than that of run F3, which took 4 hours for release
1.0 alone.

2. Release 1.0 inside the run
=============================

The slice and the top of release 1.0 were built again from an empty
folder. Their ``--record`` runs wrote every figure of runs/signoff.csv with
the value it already held, so both rows sets of release 1.0 are unchanged,
as in runs F1 to F3. Both levels passed::

    SIGNOFF PASS vxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on release 1.0 gave the summary lines of run F3
(xprop 0 of 21, gated 100.0% and 97.6% (4070 of 4168), SLVT 0.3% and
11.4%, scan 4 of 4 and 22 of 22, idle 4.8%, partial 23.5%, macro enables 0
in 4 runs, 0 of 247 idle gates active, 27 of 27 final netlist runs) and
``FLAT PASS`` in func, shift and mbist at SS and FF, with setup +5.6 ps and
hold +4.0 ps at SS and +3.1 ps at FF.

3. The snapshot ECO inside the run
==================================

The ECO stages ran on the top database that the run had just built. The
cone comparison found 45 changed roots of old registers and 104 new
registers, created 422 gates and reused 33; one register of release 1.0
(``u_tap.status_copy[28]``) was matched by its inputs to the patched
netlist's ``u_tap.status_copy[29]``. The patch created 537 cells, removed
255 and routed the 801 nets whose pins had changed. The hold repair rounds
went as in run E4::

    round 1: 7 delay cells, 14 nets routed again
    round 2: 41 delay cells, 82 nets routed again
    round 3: nothing to mend

======= ============================= ============= ============
Round   Hold endpoints under 3 ps     FF hold (ps)  SS setup (ps)
======= ============================= ============= ============
1       7 (u_regs.w_data[2], snapshot -15.3         +6.0
        flops, register port)
2       41 (slice issue and load      -2.9          +6.0
        write inputs)
3       none                          +3.0          +6.0
======= ============================= ============= ============

The final stage reported setup +5.9 ps at SS and hold +3.0 ps at FF on the
flow's extraction. Every figure equals that of run E4.

4. Sign-off of release 1.1
==========================

``signoff run signoff/vxu_top_snapshot.toml -j 8 --record`` passed::

    PASS  frozen       7 of 7 items passed, 59 s
            note: placement: frozen.except allows 255 changes
            note: clock_tree: frozen.except allows 113 changes
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  slack        63 of 63 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  drc          3 of 3 items passed, 770 s
            note: the deck ran on 88 of the die's 437 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vxu_top_snapshot: 30 passed; not applicable: antenna, rebuilt, faults, record

equiv proved 4268 of 4268 registers' next states, 342 outputs and 1292
macro inputs equal to the patched netlist, and rtl 4277 of 4277 registers
equal to the patched RTL. The bench passed its 12 runs on the patched RTL,
among them the snapshot cases (registers, reset_core, reset_reg, mbist,
reset_tap), and gatesim passed on the ECO netlist. frozen found no change
to ports, pins, pin order, outline, placement or the clock tree outside
its except list, and goals judged the ECO's targets:

===================== ====== ===========
ECO target            Value  Target
===================== ====== ===========
Cells added           585    at most 600
Cells removed         255    at most 300
Cells moved           0      0
Cells resized         0      0
Nets routed again     1,217  at most 1,300
===================== ====== ===========

The figures before and after the ECO, from the sign-off runs of this
release run:

============================ ================ ================
Figure                       Release 1.0      Release 1.1
============================ ================ ================
Setup slack, SS              +5.6 ps          +5.9 ps
Hold slack, FF               +3.1 ps          +3.0 ps
Hold slack, SS               +4.0 ps          +9.8 ps
IR drop VDD / VSS            1.38% / 1.27%    1.38% / 1.27%
Power at full load, TT       256.35 mW        256.37 mW
Cell area                    3,182.8 um2      3,242.7 um2
Wire length                  251,806 um       255,935 um
Synthesised cells            17,554           17,427
Registers                    n/a              4,267
============================ ================ ================

Hold at FF is 0.1 ps under release 1.0's. Its worst endpoints are now the
load-write inputs of ``u_slice3`` (``ldw_data[60]`` and ``[61]``, +3.0 ps),
which fell under the target after the first round's route and which the
second round brought back to the repair target of 3 ps that the ECO's plan
sets; the endpoint that set release 1.0's figure (``ld_data[133]`` into the
load buffer's stage register, +3.1 ps) is unchanged. Setup did not move
beyond 0.3 ps. The mutant draw left the survivors of release 1.0 (17, 24,
96, 105), which the specification lists; none of the 50 drawn mutants lies
in the new snapshot logic, so mutants say nothing about it, and the
snapshot runs of the bench (7 of 12 fail on release 1.0's RTL) and the two
proofs stand for it.

5. Project's checks on release 1.1
==================================

``make snapshot-checks`` ran on the ECO top with the slice of release 1.0::

    xprop_unknown_outputs 0 of 21 control outputs (100 cycles after 64 reset cycles)
    gated_flops_pct vxu_top 97.6 (4166 of 4267) ok
    slvt_cells_pct vxu_top 11.4 (2332 of 20489, RVT 10864, LVT 7293) ok
    scan_chains_passed vxu_slice 4 of 4
    scan_chains_passed vxu_top 22 of 22
    power_idle_pct 4.8 (limit 15) ok
    power_partial_load_pct 23.5 (limit 40) ok
    macro_idle_enables 0 in 4 runs
    idle_active_gates 0 of 248
    final_netlist_runs_as_required 27 of 27
    FLAT PASS func SS, func FF, shift SS, shift FF, mbist SS, mbist FF

The floorplan check found no failure at either level, with the top's
chains held to the ECO's chain report (767, 671, 671, 670, 671 and 673
flip-flops in the six top chains, one lockup latch on the last). Flat
timing gave setup +5.9 ps at SS and hold +9.8 ps at SS and +3.5 ps at FF
in every mode, with no boundary driver left without parasitics.

6. Release bars
===============

After the run, ``signoff run --release`` ran on each of the three
configurations with its own output folder (build/signoff_release/NAME), so
that the folders of the recorded runs stayed as they were. All three
passed, and their record checks compared every figure with
runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vxu_top_snapshot: 31 passed; not applicable: antenna, rebuilt, faults

No [[fault]] or [[rebuilt]] entry is listed in the configurations, so those
release checks had nothing to judge.

7. DRC windows
==============

Beside the project's checks, the drc check of the 1.1 top ran with three
further seeds, each with its own output folder and 4 threads::

    signoff run signoff/vxu_top_snapshot.toml --only drc --seed N -j 4 --out build/drc_seed_N

for N = 2, 3 and 4. Each passed on 88 windows (3 of 3 items). ``make
snapshot-drc-windows`` then wrote the cell lists of both final top
databases (eco/scripts/cell_boxes.tcl) and the union of the four draws
(scripts/drc_windows.py)::

    union: 164 of 437 windows (37.5%)
    not drawn: 273
    cells added or placed anew: 3409, of them 2824 fill; 572 of the 585 others wholly inside drawn windows
    cells removed: 4305, of them 4050 fill; 255 of the 255 others wholly inside drawn windows
    windows holding changed cells: 33, 29 drawn
      not drawn: x   67.1 to   76.6 um, y  213.2 to  222.9 um, 6 changed cells, 5 of them fill
      not drawn: x  105.4 to  115.0 um, y    9.7 to   19.4 um, 412 changed cells, 412 of them fill
      not drawn: x  105.4 to  115.0 um, y   48.5 to   58.2 um, 15 changed cells, 12 of them fill
      not drawn: x  105.4 to  115.0 um, y  213.2 to  222.9 um, 44 changed cells, 35 of them fill

The picture below, which the same target draws, shows the windows drawn
(green), the slices and register-file macros (grey frames), the ECO's
added logic cells (red), its removed ones (blue) and the windows that
hold a changed cell and that no run drew (orange frames).

.. image:: ../doc/images/vxu_top_snapshot_drc.png
   :alt: DRC windows drawn on the release 1.1 top, with the ECO's cells (run F4)

The 273 windows that no run drew were not checked by the deck. Four of
them hold cells that the ECO changed, 13 of its 585 added logic cells among
them; the wiring that the ECO routed again is not placed in windows by this
count.

8. Further mutant draws
=======================

Sign-off's draw of 50 mutants held none in the snapshot logic, so the
mutants check of the top of release 1.1 ran again with seeds 2 and 3
(``--only mutants --seed N -j 4``, each with its own output folder), and,
to compare, that of release 1.0's top with the same seeds:

============== ============ ============== ============== ==========================
Configuration  Seed         All            Control        Snapshot logic drawn
============== ============ ============== ============== ==========================
1.1 top        1 (signoff)  93.3%          90%            none
1.1 top        2            86.7%, pass    90%, pass      1, caught (reset_reg)
1.1 top        3            76.7%, FAIL    95%, pass      1, caught (registers)
1.0 top        2            86.7%, pass    90%, pass      n/a
1.0 top        3            76.7%, FAIL    95%, pass      n/a
============== ============ ============== ============== ==========================

The two snapshot mutants drawn (``cnt_snap`` stuck at 1 at the snapshot
flag, and ``rst_n`` stuck at 1 in the enable of ``u_snap_icg``) were
caught. The draw of seed 3 leaves the bench under the bar of 85% of all
mutants on both releases, with the same survivors, none of them in logic
that the ECO changed:

- 2: ``vxu_iq.sv:291``, ``occupied_q[9]`` stuck at 0 in the slot-9 busy
  select of the eligibility logic;
- 4: ``vxu_rf32x46.sv:40``, ``mbist_sel`` stuck at 1 in the payload
  macro's write-mask select;
- 9: ``vxu_cgen.sv:71``, ``demand[0]`` stuck at 1 in a slice clock enable;
- 11: ``vxu_tap.sv:213``, the TAP start condition stuck at 1;
- 14: ``vxu_mbist_ctrl.sv:142``, ``wait_count[0]`` stuck at 0 in
  ``mbist_active``;
- 17: ``vxu_bcast.sv:52``, a reset stuck inactive on a broadcast valid;
- 26: ``vxu_result_bus.sv:100``, ``late_valid`` stuck at 1;
- 91 (control): ``vxu_pipe_ctrl.sv:86``, ``iss_src[0]`` stuck at 0 in a
  read enable.

Seed 2 left four survivors of the all draw and two of the control draw on
each release, the same faults under other numbers (a pick select in the
issue queue, a wake-up valid of the scoreboard, a clock-demand bit of
``vxu_cgen``, the payload write-mask select, a result-bus valid, and a
macro read enable under MBIST select). The slice's mutant check passed
with seeds 2 and 3 as well, with one survivor of the all draw and four of
the control draw (seed 2) and four and one (seed 3). The sign-off draw of
the top passes the bar, but these draws show that the bench of both
releases has faults it does not see in the issue queue, the clock gating
of the slices, MBIST control and the TAP. They are listed in
signoff/pending; run B1 then extended release 1.1's bench
after the release, which raised the draw of seed 3 to 83.3%.

9. Views, reports and the bench on release 1.0
==============================================

On the build of the run, ``make views`` wrote the hand-off views of
release 1.1 in build/views and ``make views-1.0`` those of release 1.0 in
build/views-1.0. The clock tree paths of release 1.0's top views equal
those that doc/integration.rst gave from run F3; those of release 1.1 are
given there from this run. For clk the minimum reads above the maximum at
every corner in both.

``make reports REPORT_JOBS=8`` first failed in its IR part::

    ir: build/signoff/vxu_top_snapshot/report.json names 2 layout databases

The ECO's sign-off run names release 1.0's final top too, as the start of
its frozen check. The IR report now takes the database that it reports
when a run names more than one, and fails as before when none or several
match. With that fix (the release commit's scripts/reports/ir.py, copied
into the run's clone) ``make reports`` passed for release 1.1 and ``make
reports-1.0 REPORT_JOBS=6`` for release 1.0. Release 1.1 gave the timing
of sections 4 and 5, IR drop at a slice cell with both levels summed of
1.76% on VDD and 1.54% on VSS (as in release 1.0, estimates), and power
with the idle and partial-load shares of section 5.

``make snapshot-bench-1.0`` builds the patched bench around release 1.0's
RTL and runs its 12 runs. Seven fail, each on a check of the bench::

    +test=full_load          passes
    +test=idle               passes
    +test=partial_load       passes
    +test=bypass             passes
    +test=mixed +seed=1      fails   ERROR: ID reads 7c0a0100 response 0 (cycle 145, 155.1 ns)
    +test=mixed +seed=2      fails   ERROR: ID reads 7c0a0100 response 0 (cycle 295, 315.0 ns)
    +test=queue_full         passes
    +test=reset_core         fails   ERROR: register port: read of ID during a core reset (000): 7c0a0100, ...
    +test=reset_reg          fails   ERROR: ID reads 7c0a0100 response 0 (cycle 115, 123.1 ns)
    +test=reset_tap          fails   ERROR: test access port: IDCODE after trst_n read 17c0a001, expected 27c0a001
    +test=mbist              fails   ERROR: register port: read of SNAP_CYCLES while MBIST runs (030): response 2, expected 0
    +test=registers          fails   ERROR: register port: read of ID (000): 7c0a0100, expected 7c0a0101 ...
    runs failing on release 1.0's RTL: 7 of 12

Six of the seven stop at the new ID or IDCODE before they reach a
snapshot case; only mbist fails on a snapshot register. The target fails
when a run named as a snapshot or ID run passes, as it did when full_load
was named, and when a failing run prints no failure line of the bench.
