.. ===========================================================================
.. f5_release_run.rst  Release run of release 1.1.1
.. ===========================================================================

===================================================
F5: release run of release 1.1.1 at commit c8e0fa2
===================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder and an empty HOME, 8 threads, in three invocations of make in
the same build folder. The RTL now holds the counter snapshot and the two
register-port mends, and the mbist-mode constraints set their case value
on the memory wrappers' select pins.

=========== ======== ========== ==================================================
Invocation  Commit   Minutes    What ran
=========== ======== ========== ==================================================
1           f0d8c8f  18         slice synthesis to placement, top synthesis;
                                stopped once run R8 showed the top's outline
                                had grown
2           aa93e4d  99         rest of the slice, slice sign-off (pass), top
                                with the kept outline to GDS, top sign-off
                                (failed on port skew), checks, flat timing
3           c8e0fa2  27         top setup stage again, final stage, GDS,
                                sign-off of both levels, checks, flat timing
=========== ======== ========== ==================================================

Each invocation reran the stages whose inputs had changed and reused the
others by their content stamps. The slice's inputs did not change between
the commits, and its netlist and DEF equal those of the working build of
run R8 byte for byte. The last invocation ended with status 0.

2. Top timing and the port skew
===============================

The top's flow met setup at placement (+22.3 ps) and global route
(+7.8 ps, no overflow) and routed clean. The ECO stage mended hold in two
rounds with 64 delay cells. The second invocation's sign-off then failed
its clocks check::

    fail port_skew/func/SS/clk: 0.055083 ns (at most 0.053334),
      u_iq.g_entry[15].dst_q[1]$_DFFE_PP_/CLK at 0.4937, mean 0.4386;
      9 of 1834 port registers over

The nine registers are dispatch registers of issue-queue entry 15 and
three of its source bits. Their branch passes five balancing buffers,
one more than its neighbours, and a clock gate with 49 ps of delay. The
setup stage now swaps the buffers below a clock gate to SLVT where its
registers arrive more than 45 ps after the register mean at SS, and undoes
a branch whose swaps would cost setup or hold::

    branch of u_iq.g_entry[15].u_icg.u_icg: latest register 55.1 ps after the mean, 44.0 after 5 buffer swaps
    kept the branch of u_iq.u_new_entry_icg.u_icg: setup -1.7, hold 3.3 ps after its swaps

================================ ================ ================
Top, sign-off at SS and FF       Invocation 2     Invocation 3
================================ ================ ================
Setup slack, SS                  +4.6 ps          +4.8 ps
Hold slack, FF                   +1.8 ps          +1.6 ps
Port skew, clk at SS             55.1 ps (fail)   46.7 ps
Clocks check                     31 of 33         33 of 33
================================ ================ ================

3. Sign-off
===========

Both levels passed::

    SIGNOFF PASS vxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal those of runs F3 and F4. The top's are given
below beside release 1.1's (run F4).

============================ ================ ================
Figure                       Release 1.1 (F4) Release 1.1.1
============================ ================ ================
Setup slack, SS              +5.9 ps          +4.8 ps
Hold slack, FF               +3.0 ps          +1.6 ps
Port skew, clk at SS         n/a              46.7 ps
IR drop VDD / VSS            1.38% / 1.27%    1.56% / 1.27%
Power at full load, TT       256.37 mW        256.48 mW
Cell area                    3,242.7 um2      3,262.0 um2
Placed cells                 20,489           20,687
Wire length                  255,935 um       252,049 um
Registers                    4,267            4,267
============================ ================ ================

Equivalence proved 4,268 of 4,268 registers' next states equal to the
synthesized netlist and 4,275 of 4,275 to the RTL. The bench passed its 12
runs on the RTL and the gate-level runs on the synthesized and final
netlists, among them the new cases of the registers, mbist and reset_core
runs. Coverage was 99.9% of lines and 99.5% of branches. Sign-off's
mutant draw gave 93.3% of all and 90% of control mutants, with the
survivors that the specification lists (17, 24, 96, 105). The DRC deck
drew 88 of the top's 437 windows and found no violation. The other
windows are not checked. The IR drop's worst VDD point moved from the load
buffer's area of release 1.1 to u_lbuf.stage_data[100] at (74.3, 187.9)
um, still under the top's 2.0%.

4. Project's checks and flat timing
===================================

The checks ran on the final databases of both levels::

    xprop_unknown_outputs 0 of 21 control outputs (100 cycles after 64 reset cycles)
    gated_flops_pct vxu_top 97.6 (4166 of 4267) ok
    slvt_cells_pct vxu_top 11.9 (2461 of 20687, RVT 11049, LVT 7177) ok
    scan_chains_passed vxu_top 22 of 22
    power_idle_pct 4.9 (limit 15) ok
    power_partial_load_pct 23.6 (limit 40) ok
    macro_idle_enables 0 in 4 runs
    idle_active_gates 0 of 248
    final_netlist_runs_as_required 27 of 27
    FLAT PASS func SS, func FF, shift SS, shift FF, mbist SS, mbist FF

Flat timing gave setup +4.8 ps at SS and hold +3.8 ps at SS and +1.6 ps
at FF in every mode, with no boundary driver left without parasitics and
no register whose clock stops, now without taking any clock-gate pin off
its net. The slices' registers are clocked 76.5 ps after the top's on
average at SS and 32.1 ps at FF (31.6 ps and 30.2 ps in run F3). Flat
timing meets with that, and the cause of the larger gap at SS was not
traced. The floorplan check found no failure at either level. The top's
six chains hold 687 flip-flops each and 688 in the last, which has the one
lockup latch.

5. Mutant draws
===============

Beside the run, on the same sources, ``signoff run --only mutants`` with
seed 2 passed (survivors 15, 18 and 26), and seed 3 gave 83.3% of all
mutants (25 of 30, bar 85%), with the survivors of run B1 (4, 9, 11, 17,
26 and control 91). That item stays open in signoff/pending.

6. Release bars
================

After the run, ``signoff run --release`` ran on each level with its own
output folder (build/signoff_release/LEVEL). Both passed, and their record
checks compared every figure with runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` and ``make reports`` then ran on the same build, and the
integration notes take their clock-tree, power and IR figures from them.

7. Not run
==========

No DRC seed beyond the deck's own draw was run on this layout, so 349 of
the top's 437 windows are not checked.
