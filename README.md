# chongzuo-vxu

chongzuo-vxu is the 256-bit integer SIMD execution cluster of a CPU vector
unit, implemented in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V,
100 C). Decoded operations enter a 24-entry issue queue, one operation is
picked per cycle, oldest first, and it executes in eight 32-bit lanes held in
four identical slices, each with a 3-cycle ALU, a 4-cycle 8- and 16-bit
multiplier and a 5-cycle INT8 dot-product pipe per lane. The top also holds
the operation payload and load-buffer memories, the store-data path, an
AXI4-Lite register port at half the core clock, MBIST for all 30
register-file macros and an IEEE 1149.1 test access port. The slice
(`vxu_slice`) is hardened once and placed four times (`u_slice0` to
`u_slice3`) around the top's spine (`vxu_top`).

Release 1.1 adds a counter snapshot: a write of CTRL bit 2 (SNAP) copies
the three activity counters, as they stand in one core cycle, into three
new read-only registers. It is made as an ECO on the routed top of release
1.0, with the frozen design's RTL, testbench and flow unchanged and every
change held as a patch in `eco/snapshot/`.

![Routed top by unit: slices, register-file macros and standard cells (run F2)](doc/images/vxu_top_floorplan.png)

The routed cluster, 182.0 um by 222.9 um, with its standard cells shaded by
unit and the routing left out. The four copies of the slice stand in two
columns, and `u_slice2` and `u_slice3` are mirrored so that their pin edges
face the spine. The spine holds the issue queue, the load buffer with its
four 64x64 register-file macros, the payload with its two 32x46 macros, the
store path and the register port. Synthesis keeps hierarchical names on the
flops only, so every other cell takes the unit of the named cells it
connects to. The picture is drawn by `make images` from the final
databases of runs F2 (top) and F1 (slice), which run F3 rebuilt byte for
byte.

## Status

Release 1.1 is signed off. One `make signoff` from an empty build folder
at commit `a6afffc` (run F4, 2 h 26 min on 8 threads) built release 1.0
again, signed off `vxu_slice` and `vxu_top`, ran the snapshot ECO on the
top it had just built, and gave SIGNOFF PASS for `vxu_top_snapshot`: the
patched netlist and the patched RTL proved equal to the ECO netlist
(4,268 and 4,277 registers), the bench with its snapshot runs on RTL and
the ECO netlist, coverage, mutants, timing in every mode and corner, IR
drop, DRC, LVS, levels, the frozen check against release 1.0's final top
and the ECO's targets. The project's checks and flat timing passed on both
releases, and `signoff run --release` then passed on all three
configurations. The release-1.0 parts of the run wrote every figure of
`runs/signoff.csv` with the value it already held, so release 1.0 is
rebuilt with the same figures as in run F3. `make signoff-1.0` still builds and checks
release 1.0 alone.

What stays open for release 1.1 is listed under its release notes below
and in `signoff/pending`: a further draw of mutants (seed 3) leaves the
top's bench at 76.7% of all mutants on both releases (83.3% on release
1.1's bench with the checks added after the release), under the bar of
85% that sign-off's own draw passes; the DRC deck has drawn 164 of the
top's 437 windows over four seeds, and the other 273 are unchecked; and
the small margins of release 1.0 remain.

The figures below come from the runs named beside them (`runs/index.rst`).
RTL freeze is declared at commit `18d318d`, the last commit that changed
`rtl/`. Release 1.1 changes the RTL only through `eco/snapshot/rtl.patch`.

The first table gives release 1.1's figures, from run F4.

| Target | Limit or goal | Release 1.1 (run F4) | Release 1.0 (same run) |
|---|---|---|---|
| Core clock, top, every mode and corner | 937.5 MHz, WNS >= 0 | setup +5.9 ps at SS, hold +3.0 ps at FF | setup +5.6 ps, hold +3.1 ps |
| Flat timing across the hierarchy, func, shift, mbist | WNS >= 0, every boundary net annotated | setup +5.9 ps at SS, hold +9.8 ps at SS and +3.5 ps at FF; 0 boundary drivers without parasitics | setup +5.6 ps, hold +4.0 ps and +3.1 ps |
| Equivalence | every register | 4,268 of 4,268 registers to the patched netlist, 4,277 of 4,277 to the patched RTL | n/a |
| Bench, patched | all runs | 12 of 12 runs pass on the patched RTL and the ECO netlist; 7 of 12 fail on release 1.0's RTL (`make snapshot-bench-1.0`) | n/a |
| Coverage | 90% of lines and branches | 99.9% / 99.5% | 99.9% / 99.5% |
| Mutants | 85% of all, 70% of control | 93% / 90% in sign-off's draw, the survivors of release 1.0; 76.7% / 95% in the draw of seed 3 (open; 83.3% with the checks added after the release, run B1) | 93% / 90%; 76.7% / 95% with seed 3 |
| Cells added, removed, moved, resized | at most 600, 300, 0, 0 | 585, 255, 0, 0 | n/a |
| Nets routed again | at most 1,300 | 1,217 | n/a |
| Static IR drop, top, bumps as sources | 2.0% at full load | VDD 1.38%, VSS 1.27% (estimate) | 1.38%, 1.27% |
| Static IR drop at a slice cell, both levels summed | 2.4% at full load | VDD 1.76%, VSS 1.54% (estimate, `make reports` on F4) | 1.76%, 1.54% |
| Cluster power at full load | estimate | 256.37 mW at TT (estimate) | 256.35 mW |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles | 1000, 31 of 32 |
| Idle, partial-load standard-cell power | <= 15%, <= 40% of full load | 4.8%, 23.5% | 4.8%, 23.5% |
| Flops behind clock gates, top | >= 90% | 97.6% (4,166 of 4,267) | 97.6% (4,070 of 4,168) |
| SLVT cells, top | <= 32% | 11.4% (2,332 of 20,489) | 11.4% |
| Scan chains, top | none over about 1,100 flops | 16 x 573 in the slices, 6 top chains of 670 to 767, all 22 shift on the routed netlists | 6 x 670 to 671 |
| Macro enables, clock gates | only with an access, shut when idle | 0 enables without an access in 4 runs, 0 of 248 gates active when idle | 0, 0 of 247 |
| Four-state reset; MBIST and resets on the final netlists | no unknown control output; as required | 0 of 21; 27 of 27 runs | 0 of 21; 27 of 27 |
| DRC windows of the top | every window | 0 violations in each of four draws; 164 of 437 windows drawn, 273 not checked | 88 of 437 in one draw |
| Cell area, wire length | estimate | 3,242.7 um2, 255,935 um | 3,182.8 um2, 251,806 um |

The second table gives release 1.0's targets with their measured figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, every mode and corner | 937.5 MHz, WNS >= 0 | setup +107.6 ps at SS, hold +8.4 ps at FF | F3 |
| Core clock, top, every mode and corner | 937.5 MHz, WNS >= 0 | setup +5.6 ps at SS, hold +3.1 ps at FF | F3 |
| Flat timing across the hierarchy | WNS >= 0, every boundary net annotated | setup +5.6 ps at SS, hold +4.0 ps at SS and +3.1 ps at FF, in func, shift and mbist; 0 boundary nets without parasitics; slices clocked 31.6 ps after the top on average at SS | `make check-flat` on F3 |
| Static IR drop, slice | 0.4% at full load | VDD 0.38%, VSS 0.27% (estimate) | F3 |
| Static IR drop, top, bumps as sources | 2.0% at full load | VDD 1.38%, VSS 1.27% (estimate) | F3 |
| Static IR drop at a slice cell, both levels summed | 2.4% at full load | VDD 1.76%, VSS 1.54% (estimate) | `make reports` (RP1) on the databases of F1 and F2 |
| Same, each macro at exactly 2.0 mW | 2.0% | VDD 0.89%, VSS 0.81% on the estimated grid (estimate) | T1 |
| Cluster power at full load | estimate | 256.4 mW at TT (estimate) | F3 |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles | F3 bench |
| Idle standard-cell power | <= 15% of full load | 4.8% of 39.8 mW | `make check-power` on F3 |
| Partial-load standard-cell power | <= 40% of full load | 23.5% | `make check-power` on F3 |
| SLVT cells | <= 32% | slice 0.3%, top 11.4% | `make check-vt` on F3 |
| Flops behind clock gates | >= 90% | slice 100%, top 97.6% | `make check-gating` on F3 |
| Macro enables, clock gates | only with an access, shut when idle | 0 enables without an access in 4 runs, 0 of 247 gates active when idle | `make check-macro-enables` on F3 |
| Scan chains | none over about 1,100 flops | slice 4 x 573, top 6 x 670 to 671, all 22 shift on the routed netlists | `make check-scan` on F3 |
| Four-state reset | no unknown control output | 0 of 21 | `make check-xprop-netlist` on F3 |
| MBIST and resets on the routed netlists | all 30 macros at speed, each fault reported alone | 27 of 27 runs as required on RTL and the final netlists: all 30 macros pass through both ports, each forced fault reported for its own macro alone, each reset in mid-traffic; 9 bad runs fail | `make check-final-netlist` on F3 |
| Slice outline | 3:2 at 54%, at most 7,760 um2 | 71.3 x 107.7 um (7,685 um2), 56.4% routed | F3 |
| Top outline | at most 41,000 um2 | 182.0 x 222.9 um (40,581 um2) | F3 |
| Channels between slices | <= 10 um | 7.47 um | F3 |
| Routing layers | slice M1-M6, top M1-M7, supplies M8-M9 | slice M2-M6; top M2-M7, supplies to M9 | F3 |
| Slice size | about 21,000 cells | 19,333 cells at DOT_PRODUCTS 4 | F3 |
| Coverage | 90% of lines and branches | top 99.9% / 99.5%, slice 100% / 99.3% | F3 |
| Mutants | 85% of all, 70% of control | slice 100% / 75%, top 93% / 90% | F3 |

Figures that involve the register-file macros rest on their typical-only
timing views and are estimates, and so are power and IR drop, which count
each macro at its Liberty power plus 2.0 mW.

## Releases

Release 1.0 is commit `a718a01` (tagged `v1.0` where the tag was kept).
It contains the RTL, the testbench with its test programs, the constraints
of the modes func, shift and mbist, the flow from synthesis to GDS with its
ECO and setup stages, the sign-off configurations, the documents and the
run records. Run F3, one `make signoff` from an empty build folder at
commit `b5c28b5`, signed it off at both levels, and `signoff run --release`
then passed on each level. The tagged commit differs from `b5c28b5` only in
documents and run records. Its known limits are the small margins of the
top (setup +5.6 ps at SS, hold +3.1 ps at FF), the estimates that rest on
the macros' typical-only views and power, the DRC deck's sampled windows,
and the mutant survivors that the specification lists with their reasons.
A later draw of mutants (seed 3, run F4) leaves its top's bench at 76.7%
of all mutants, under the bar; see release 1.1's limits below.

Release 1.1 is commit `a971ba5` (tagged `v1.1` where the tag was kept),
the commit that records run F4. It adds the counter
snapshot of the interface specification, section 5.1: a write of CTRL bit
2 (SNAP) copies CYCLES, IDLE_CYCLES and ISSUED, as they stand in one clk
cycle, into SNAP_CYCLES, SNAP_IDLE_CYCLES and SNAP_ISSUED (0x030 to 0x038),
and the ID register reads 0x7C0A0101 and the TAP IDCODE 0x27C0A001. The
frozen RTL, testbench, specification and model stay as release 1.0 has
them. The changes are patches in `eco/snapshot/` that make applies to a
copy in `build/snapshot/src/`, and the ECO stages in `eco/snapshot/` take
the changed cones into release 1.0's final top database, place the new
cells by query with release 1.0's cells locked, stitch the new flops into
a chain of their own clock branch, route only the nets whose pins changed
and repair hold in extracted rounds. The slices are not touched. Its
sign-off configuration is `signoff/vxu_top_snapshot.toml`, with the locked
limits of the top, a [frozen] table that starts from release 1.0's final
top and the ECO's targets as goals. Run F4, one `make signoff` from an
empty build folder at commit `a6afffc`, signed it off, and `signoff run
--release` then passed on `vxu_slice`, `vxu_top` and `vxu_top_snapshot`.
The release commit differs from `a6afffc` only in documents, run records
and tools that ran after the release run, none of which the flow or
sign-off reads: the DRC window count with its cell lists
(`scripts/drc_windows.py`, `eco/scripts/cell_boxes.tcl`), the patched
bench on release 1.0's RTL (`make snapshot-bench-1.0`, now part of
`make ci`), and a fix of the IR report, which failed on the ECO's sign-off
folder because that names release 1.0's top as well.

Its known limits:

- The margins of release 1.0 remain: setup +5.9 ps at SS and hold +3.0 ps
  at FF (0.1 ps under release 1.0, on slice load-write inputs that the
  ECO's second repair round brought to its 3 ps target; runs/f4_release_run.rst).
- The DRC deck draws 88 of the top's 437 windows a run (picture below,
  `make snapshot-drc-windows` on run F4). Four draws (the
  recorded run and seeds 2 to 4) reached 164 windows and found no
  violation; the other 273 windows are not checked. Four of them hold cells
  that the ECO changed: 13 of its 585 added logic cells lie at least
  partly in them, with new fill.

  ![DRC windows drawn on the release 1.1 top (green), slices and macros (grey), the ECO's added (red) and removed (blue) cells, and undrawn windows that hold a changed cell (orange); run F4](doc/images/vxu_top_snapshot_drc.png)
- Sign-off's draw of mutants holds none in the new snapshot logic. Two
  further draws (seeds 2 and 3) held one each, and both were caught. The
  draw of seed 3 leaves the top's bench at 76.7% of all mutants (23 of
  30, bar 85%), on release 1.0's top as well, with seven survivors in the
  issue queue, the payload macro's write-mask select, the clock gating of
  the slices, the TAP, MBIST control, a broadcast reset and a result-bus
  valid (runs/f4_release_run.rst, section 8; `signoff/pending`). After
  the release, run B1 added checks to release 1.1's bench (a queue case
  for the write-back slot, queue occupancy against `disp_ready`, the MBIST
  run length), which catch two of the seven and raise that draw to 83.3%.
  The five left, and the control survivor, were judged to have no effect
  at the ports, by reasoning only; the draw still misses the bar. The
  release's own sign-off (run F4) ran with the bench of the release
  commit; with the checks of run B1, the bench and gate-level runs of the
  ECO's configuration and the project's netlist checks were run again
  (runs/b1_bench_mutants.rst), not the whole `make signoff`.
- Most snapshot runs of the bench fail on release 1.0's RTL at their first
  ID read, before their snapshot cases, so the failing runs show that the
  bench tells the releases apart, not that each snapshot case would catch
  a fault of its own.
- The counters' wrap at 2^32 is not simulated; a carry into bit 16 stands
  in for it.
- The cone comparison of the ECO (`eco/scripts/cones.py`) compares cones
  over random words; the equivalence proofs of sign-off are what show the
  patch correct.
- Figures that involve the register-file macros, power and IR drop are
  estimates, as for release 1.0.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not
committed. `make views` builds those of release 1.1 in `build/views/`, and
`make views-1.0` those of release 1.0 in `build/views-1.0/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `pkg/`, `common/` (wrappers, synchronizers, MBIST engine), `slice/`, `top/` |
| `models/` | behavioural models of the two register-file macros with their LEF pins |
| `model/` | the Python reference model and the generator of the test programs |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated inputs |
| `constraints/` | SDC of each level, for the flow and for the modes func, shift and mbist |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
| `eco/` | the counter snapshot ECO of release 1.1: its patches, stages and cone comparison |

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off
command), `openroad`, `sta`, `yosys` (with `read_slang`), `verilator`, `iverilog`,
`klayout` and `python3`, and OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME` (default `/opt/orfs/flow`). Build products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (bench, coverage, mutants) of both levels and of the patched top of release 1.1, the patched bench on release 1.0's RTL, the slice through global placement with its constraint checks, early sign-off of both levels, the floorplan check and the project's short checks |
| `make slice`, `make top` | a level from RTL to GDS (release 1.0) |
| `make snapshot` | the counter snapshot ECO on release 1.0's routed top: patched copy of the sources in `build/snapshot/src`, synthesis, cone comparison, patch, hold repair rounds, final database and GDS in `build/snapshot/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the project's checks on release 1.0, then the ECO, its sign-off (`signoff/vxu_top_snapshot.toml`) and the project's checks on release 1.1; every part runs, and the target fails if any part failed |
| `make signoff-1.0` | release 1.0 alone, as it was signed off |
| `make signoff-snapshot`, `make snapshot-checks` | the ECO's sign-off, and the project's checks on release 1.1 (the ECO top with the slice of release 1.0) |
| `make snapshot-bench-1.0` | the patched bench of release 1.1 around release 1.0's RTL: the runs that check the snapshot and the new ID (registers, reset_core, reset_reg, reset_tap, mbist) must fail there, each with a failure line of the bench |
| `make snapshot-drc-windows` | the union of the DRC windows that the ECO's sign-off run and any further draws in `build/drc_seed_N` checked, the windows that hold cells the ECO changed, and its picture `doc/images/vxu_top_snapshot_drc.png` |
| `make views`, `make views-1.0` | the hand-off views of release 1.1 in `build/views/`, or of release 1.0 in `build/views-1.0/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop-netlist`, `check-floorplan-routed`, `check-flat`, `check-final-netlist` | the project's own checks one by one, on the routed views |
| `make reports`, `make reports-1.0` | timing of both levels and the flat hierarchy in every mode at SS, TT and FF, IR drop with a map of the top, and the three workloads' power, in `build/reports/` for release 1.1 or `build/reports-1.0/` for release 1.0 |
| `make images` | the layout pictures of `doc/images/` from the final databases |

`.ci/run` calls `make ci`.
