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

Release 1.0 is signed off. One `make signoff` from an empty build folder
at commit `b5c28b5` (run F3) gave SIGNOFF PASS at both levels, in every
mode and corner, and the project's own checks passed on the same
databases. Run F3 rebuilt every database and netlist of runs F1 (slice)
and F2 (top) byte for byte, so the flow repeats exactly at a fixed thread
count. `make signoff-1.0` still builds and checks release 1.0 alone.

Release 1.1 is not signed off yet. The ECO is built by `make snapshot`
on release 1.0's routed top. Its fourth build (run E3) passed 28 of 30
checks of its sign-off (run SO11): timing in every mode and corner (setup
+5.8 ps at SS, hold +3.2 ps), IR drop, DRC, LVS, the frozen check and the
ECO's targets, the patched bench with its new runs on RTL and netlists,
coverage and mutants. Equivalence and the RTL check failed, because the
cone comparison had reused a few gates of release 1.0 that read a rebuilt
address-decode flip-flop (runs/so11_snapshot_signoff.rst). The
comparison is fixed. On the ECO built again with the fix (run E4, setup
+5.9 ps and hold +3.0 ps on the flow's extraction), a partial sign-off run
(SO12) proved every register equal to the patched netlist and the patched
RTL, and passed electrical and frozen. Its whole sign-off run has not been
made. The
project's checks passed on run E3's top: scan shift through all 22 top
chains (670 to 767 flip-flops), the four-state reset, the power ratios
(idle 4.8%, partial 23.5%), the gated (97.6%) and SLVT (11.4%) shares, the
macro enables, the idle clock gates, the floorplan, MBIST and the
resets on the final netlists, and flat timing in every mode at SS and FF
(setup +5.8 ps, hold +5.3 ps at SS and +3.2 ps at FF). Release 1.1 is released only when one
`make signoff` from a clean checkout gives SIGNOFF PASS for vxu_slice,
vxu_top and vxu_top_snapshot and the project's checks pass on release
1.1; that run has not been made. The open items stand in
`signoff/pending`.

The figures below come from the runs named beside them (`runs/index.rst`).
RTL freeze is declared at commit `18d318d`, the last commit that changed
`rtl/`. Release 1.1 changes the RTL only through `eco/snapshot/rtl.patch`.

The first table gives release 1.0's targets with their measured figures.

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

Release 1.1 is in preparation. It adds the counter snapshot of the
interface specification, section 5.1, and raises the ID register to
0x7C0A0101 and the TAP IDCODE to 0x27C0A001. The frozen RTL, testbench,
specification and model stay as release 1.0 has them. The changes are
patches in `eco/snapshot/` that make applies to a copy in
`build/snapshot/src/`, and the ECO stages in `eco/snapshot/` take the
changed cones into release 1.0's final top database. The slices are not
touched. Its sign-off configuration is `signoff/vxu_top_snapshot.toml`,
with the locked limits of the top, a [frozen] table that starts from
release 1.0's final top and the ECO's targets as goals. Its release commit
will be named here and tagged `v1.1` once the release run has passed.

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
| `make ci` | the test command: function checks (bench, coverage, mutants) of both levels and of the patched top of release 1.1, the slice through global placement with its constraint checks, early sign-off of both levels, the floorplan check and the project's short checks |
| `make slice`, `make top` | a level from RTL to GDS (release 1.0) |
| `make snapshot` | the counter snapshot ECO on release 1.0's routed top: patched copy of the sources in `build/snapshot/src`, synthesis, cone comparison, patch, hold repair rounds, final database and GDS in `build/snapshot/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the project's checks on release 1.0, then the ECO, its sign-off (`signoff/vxu_top_snapshot.toml`) and the project's checks on release 1.1; every part runs, and the target fails if any part failed |
| `make signoff-1.0` | release 1.0 alone, as it was signed off |
| `make signoff-snapshot`, `make snapshot-checks` | the ECO's sign-off, and the project's checks on release 1.1 (the ECO top with the slice of release 1.0) |
| `make views`, `make views-1.0` | the hand-off views of release 1.1 in `build/views/`, or of release 1.0 in `build/views-1.0/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop-netlist`, `check-floorplan-routed`, `check-flat`, `check-final-netlist` | the project's own checks one by one, on the routed views |
| `make reports`, `make reports-1.0` | timing of both levels and the flat hierarchy in every mode at SS, TT and FF, IR drop with a map of the top, and the three workloads' power, in `build/reports/` for release 1.1 or `build/reports-1.0/` for release 1.0 |
| `make images` | the layout pictures of `doc/images/` from the final databases |

`.ci/run` calls `make ci`.
