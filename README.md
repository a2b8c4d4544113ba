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

The register port also holds activity counters with a snapshot: a write of
CTRL bit 2 (SNAP) copies CYCLES, IDLE_CYCLES and ISSUED, as they stand in
one core cycle, into three read-only registers.

![Routed top by unit: slices, register-file macros and standard cells (run F5)](doc/images/vxu_top_floorplan.png)

The routed cluster, 182.0 um by 222.9 um, with its standard cells shaded by
unit and the routing left out. The four copies of the slice stand in two
columns, and `u_slice2` and `u_slice3` are mirrored so that their pin edges
face the spine. The spine holds the issue queue, the load buffer with its
four 64x64 register-file macros, the payload with its two 32x46 macros, the
store path and the register port. Synthesis keeps hierarchical names on the
flops only, so every other cell takes the unit of the named cells it
connects to. The picture is drawn by `make images` from the final
databases of run F5.

## Status

Release 1.1.1 is signed off. Run F5, `make signoff` in a build folder
that started empty (three invocations, the last at commit `c8e0fa2`,
2 h 24 min in all on 8 threads), built both levels from RTL to GDS and
gave SIGNOFF PASS for `vxu_slice` and `vxu_top`: the bench with its 12 runs on the RTL and both netlists,
coverage, mutants, equivalence to the synthesized netlist and to the RTL,
timing in the modes func, shift and mbist at SS, TT and FF, clocks and
port skew, IR drop, DRC, LVS and levels. The project's checks and flat
timing passed as well, and `signoff run --release` then passed on both
levels. What stays open is listed under the release's
limits below and in `signoff/pending`.

The figures below come from run F5 (`runs/index.rst`, `runs/f5_release_run.rst`).

| Target | Limit | Measured (run F5) |
|---|---|---|
| Core clock, slice, every mode and corner | 937.5 MHz, WNS >= 0 | setup +107.6 ps at SS, hold +8.4 ps at FF |
| Core clock, top, every mode and corner | 937.5 MHz, WNS >= 0 | setup +4.8 ps at SS, hold +1.6 ps at FF |
| Port skew, top, clk at SS | 53.3 ps | 46.7 ps |
| Flat timing across the hierarchy, func, shift, mbist | WNS >= 0, every boundary net annotated | setup +4.8 ps at SS, hold +3.8 ps at SS and +1.6 ps at FF; 0 boundary drivers without parasitics |
| Equivalence | every register | 4,268 of 4,268 registers to the synthesized netlist, 4,275 of 4,275 to the RTL |
| Bench | all runs | 12 of 12 runs on the RTL, the synthesized and the final netlist |
| Coverage | 90% of lines and branches | top 99.9% / 99.5%, slice 100% / 99.3% |
| Mutants | 85% of all, 70% of control | top 93.3% / 90%, slice 100% / 75% in sign-off's draw; 83.3% of all with seed 3 (open) |
| Static IR drop, slice | 0.4% at full load | VDD 0.38% (estimate) |
| Static IR drop, top, bumps as sources | 2.0% at full load | VDD 1.56%, VSS 1.27% (estimate) |
| Cluster power at full load | estimate | 256.5 mW at TT (estimate) |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles |
| Idle, partial-load standard-cell power | <= 15%, <= 40% of full load | 4.9%, 23.6% |
| Flops behind clock gates | >= 90% | slice 100%, top 97.6% (4,166 of 4,267) |
| SLVT cells | <= 32% | slice 0.3%, top 11.9% (2,461 of 20,687) |
| Scan chains | none over about 1,100 flops | slice 4 x 573, top 5 x 687 and 688, all 22 shift on the routed netlists |
| Macro enables, clock gates | only with an access, shut when idle | 0 enables without an access in 4 runs, 0 of 248 gates active when idle |
| Four-state reset; MBIST and resets on the final netlists | no unknown control output; as required | 0 of 21; 27 of 27 runs |
| Slice outline | 3:2 at 54%, at most 7,760 um2 | 71.3 x 107.7 um (7,685 um2), 56.4% routed |
| Top outline | at most 41,000 um2 | 182.0 x 222.9 um (40,581 um2), spine 50.8% at floorplan |
| Channels between slices | <= 10 um | 7.47 um |
| Routing layers | slice M1-M6, top M1-M7, supplies M8-M9 | slice M2-M6; top M2-M7, supplies to M9 |
| DRC | no violation | 0 in the deck's draw of 88 of the top's 437 windows |
| Cell area, wire length, top | estimate | 3,262.0 um2, 252,049 um |

Figures that involve the register-file macros rest on their typical-only
timing views and are estimates, and so are power and IR drop, which count
each macro at its Liberty power plus 2.0 mW.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | `a718a01` (tag `v1.0`) | the cluster, signed off in run F3 |
| 1.1 | `a971ba5` (tag `v1.1`) | the counter snapshot, made as an ECO on release 1.0's routed top and signed off in run F4 |
| 1.1.1 | `481e1d4` (tag `v1.1.1`) | release 1.1's function with two register-port faults mended, laid out afresh from its RTL and signed off in run F5 |

Release 1.1.1 mends two faults that releases 1.0 and 1.1 share. A store-data
operation (STD) was not counted as in flight in the cycle after its pick, so
STATUS bit 2 read 1 for that cycle, an isolated STD counted one busy cycle
too few in IDLE_CYCLES, and an MBIST start decided in that cycle, from the
register port or the TAP, started a run with the store data still to come.
A write to STATUS during a core reset was held until the core left reset,
while ID, CTRL and STATUS must answer at any time. Its mbist-mode
constraints also hold no clock-gate enable at 1, so every register behind
the MBIST engines' gates and the slices' root gates is timed with the
kit's Liberty too. The ID register and the TAP IDCODE read as in release
1.1 (0x7C0A0101 and 0x27C0A001), because the register map and the TAP are
unchanged, so software cannot tell release 1.1.1 from 1.1 by them.

The release commit differs from `c8e0fa2`, the last commit that run F5
built, only in documents and run records.

The snapshot's RTL, bench, model and specification changes, which release
1.1 kept as patches, are part of the sources now, and the top is built
from them by the same flow as the slice. The ECO stages, patches and
sign-off configuration of release 1.1 stay in `eco/` for reference. They
are not part of the build or CI, and they run at commit `a971ba5`.

Known limits of release 1.1.1:

- The top's margins are small: setup +4.8 ps at SS and hold +1.6 ps at FF in
  sign-off, and port skew 46.7 ps against 53.3 ps at SS.
- A further draw of mutants (`signoff run --only mutants --seed 3`) leaves
  the top's bench at 83.3% of all mutants (25 of 30, bar 85%). The five
  survivors and the control survivor were judged to have no effect at the
  ports, by reasoning only (runs/b1_bench_mutants.rst). Sign-off's own draw
  passes (93.3% of all, 90% of control), and so does the draw of seed 2.
  The item stays open in `signoff/pending`.
- The bench checks MBIST starts decided in every cycle from an isolated
  STD's acceptance to its report, which must be ignored, and two cycles
  after the report, which must run. A start decided in the cycle just
  after the report must also be ignored, and no test decides one there.
- The ID register and the TAP IDCODE read as in release 1.1, while the scan
  chains differ from release 1.1's. Test patterns must be chosen by
  release, not by IDCODE.
- The DRC deck draws 88 of the top's 437 windows in a run, and the others
  are not checked.
- The counters' wrap at 2^32 is not simulated. A carry into bit 16 stands
  in for it.
- Figures that involve the register-file macros, power and IR drop are
  estimates.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not
committed. `make views` builds them in `build/views/`.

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
| `eco/` | release 1.1's counter snapshot ECO (patches, stages, cone comparison, sign-off configuration), kept for reference and run at commit `a971ba5` |

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off
command), `openroad`, `sta`, `yosys` (with `read_slang`), `verilator`, `iverilog`,
`klayout` and `python3`, and OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME` (default `/opt/orfs/flow`). Build products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (bench, coverage, mutants) of both levels, the slice through global placement with its constraint checks in the flow, func, shift and mbist modes, early sign-off of both levels, the floorplan check and the project's short checks |
| `make slice`, `make top` | a level from RTL to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's checks and flat timing; every part runs, and the target fails if any part failed |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop-netlist`, `check-floorplan-routed`, `check-flat`, `check-final-netlist` | the project's own checks one by one, on the routed views |
| `make reports` | timing of both levels and the flat hierarchy in every mode at SS, TT and FF, IR drop with a map of the top, and the three workloads' power, in `build/reports/` |
| `make images` | the layout pictures of `doc/images/` from the final databases |

`.ci/run` calls `make ci`.
