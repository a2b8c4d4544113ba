.. ===========================================================================
.. b1_bench_mutants.rst  Bench checks for the survivors of further draws
.. ===========================================================================

=======================================================
B1: bench checks for the survivors of further draws
=======================================================

1. Cause
========

Run F4 drew the top's mutants again with seeds 2 and 3. The draw of seed 3
left the bench of both releases at 76.7% of all mutants, under the bar of
85%, with eight survivors (runs/f4_release_run.rst, section 8). The bench
of release 1.1 (tb/ with eco/snapshot/bench.patch) was extended after the
release, from the interface specification and the design specification.
Release 1.0's bench is frozen and stays as it was.

2. Changes
==========

- queue_full gains a case in the reference model's generator (model.patch):
  21 entries wait on a slow load while a dot product and a multiply for the
  even bus, in entries 21 and 22, wake in one cycle. The multiply must wait
  for the dot product's write-back slot. The dot product's register is then
  loaded again and read, which must wait for the load data. The patched
  model writes the new queue_full case files, which bench.patch carries.
- The stream monitor keeps the queue's occupancy from each acceptance and
  the pick implied by each report, and checks that disp_ready is high
  exactly when an entry is free, outside reset and MBIST.
- An MBIST run must hold the ready outputs low for exactly the 723 clk
  cycles that the interface specification gives (section on MBIST), not
  only as long as the first run of the test.
- The patched bench reads its case files from the patched copy
  (build/snapshot/src/tests/cases), so that case files changed by the
  patch are read. eco/snapshot/design.json names that folder as the bench's
  data.

3. Results
==========

``make ci-function-snapshot`` (lock, design, bench, coverage and the
sign-off draw of mutants) passed with coverage unchanged (99.9% of lines,
99.5% of branches) and the survivors 17, 24, 96 and 105 that the
specification explains. ``make snapshot-bench-1.0`` still finds 7 of 12
runs failing on release 1.0's RTL. On the ECO netlist of run F4,
``signoff run signoff/vxu_top_snapshot.toml --only bench,gatesim`` passed
(bench 17 of 17 items, gatesim 24 of 24) with the bench figures of run
F4, and the project's power, macro enable and final netlist checks passed
again with the new bench (section 5). The further draws gave:

====== ======================= ======================= ======================
Seed   Before (run F4)         After                   Survivors after
====== ======================= ======================= ======================
2      86.7% all, 90% control  90.0% all, 90% control  15, 18, 26; 94, 105
3      76.7% all, 95% control  83.3% all, 95% control  4, 9, 11, 17, 26; 91
====== ======================= ======================= ======================

The draw of seed 3 still misses the bar::

    FAIL  mutants      1 of 2 items passed, 242 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivors 2 (seed 3, the slot-9 busy select of queue entry 22) and 14
(seed 3, ``wait_count[0]`` in ``mbist_active``) are now caught by
queue_full and mbist, and the pick select of ``payload_reading`` (seed 2)
by the occupancy check.

4. Survivors left
=================

The faults below were worked through against the RTL and judged to have
no effect at the ports. The judgement is reasoning, not a proof.

- Seed 3 survivor 4 and seed 2 survivor 26 (``mbist_sel`` stuck at 1 in
  the payload macro's write-mask select): payload writes always use an
  all-ones mask, and the payload MBIST engine's mask register holds all
  ones whenever its select is low, so the two masks are equal.
- Seed 3 survivor 9 and seed 2 survivor 18 (a slice clock enable held open,
  an extra demand bit): power only, like survivor 17 of the sign-off draw.
- Seed 3 survivor 11 (``tap_start`` reloaded while no request is up): the
  core side reads it only while a request is up and not acknowledged, and
  both designs load the same value when the request rises.
- Seed 3 survivor 17 (a lost reset of a broadcast valid): the valid follows
  ``pd_valid``, which the same reset clears, so it can be high only in the
  cycle after the reset, while the slice's pipe is still held in reset.
- Seed 3 survivor 26 (``late_valid`` held at 1 on slice 3's odd bus): the
  late copy holds the last write on that bus, which the register file holds
  at that address too.
- Seed 3 survivor 91 and seed 2 survivors 94 and 105 (extra register-file
  reads, a bus register clocked with an all-zero mask): power only.
- Seed 2 survivor 15 (``even_wake_valid`` stuck in the scoreboard) can be
  seen at the ports in principle. A reload and read of register 100 in the
  new case catches the fault when it is applied to every register, but the
  drawn fault reaches one register's term only, and it still survives.

The row mutant_draw_3 in signoff/pending stays, with the draw's best
figure of 83.3%.

5. Project's checks with the new bench
======================================

The checks that run the bench on the final netlists ran again on the
databases of run F4 with the patched bench of this run
(check-power, check-macro-enables and check-final-netlist, with the ECO's
design description), and passed::

    power_idle_pct 4.8 (limit 15) ok
    power_partial_load_pct 23.5 (limit 40) ok
    macro_idle_enables 0 in 4 runs
    idle_active_gates 0 of 248
    final_netlist_runs_as_required 27 of 27

The whole ``make signoff`` has not been run with the new bench.
