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

The design is signed off. One `make signoff` from an empty build folder
at commit `b5c28b5` (run F3) gave SIGNOFF PASS at both levels, in every
mode and corner, the top's with the bumps as the IR check's sources. The
project's own checks passed on the same databases: flat timing across the
hierarchy in every mode at SS and FF, scan shift through all 22 chains of
the top and the slice's 4, the four-state reset, the workload power
ratios, the gated and SLVT shares, the macro enables, the floorplan, and
MBIST and the resets on the final netlists. Both levels then passed
`signoff run --release`. `signoff/pending` is empty.

Run F3 took 4 hours on 8 threads. It rebuilt every database and netlist
of runs F1 (slice) and F2 (top) byte for byte, and their GDS but for the
date fields, so the flow repeats exactly at a fixed thread count, and the
figures of runs F1 and F2 are those of run F3. The top's margins are small
(setup +5.6 ps at SS, hold +3.1 ps at FF).

The figures below come from the runs named beside them (`runs/index.rst`).
RTL freeze is declared at commit `18d318d`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test, written in the commit.

The table below gives each target with its measured figure and the run
that measured it.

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

## Release

Release 1.0 is the commit tagged `v1.0`. It contains the RTL, the
testbench with its test programs, the constraints of the modes func, shift
and mbist, the flow from synthesis to GDS with its ECO and setup stages,
the sign-off configurations, the specification, interface specification,
integration notes and design review, and the run records. The hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not committed and are
built by `make views`.

Both levels are signed off. Run F3, one `make signoff` from an empty build
folder at commit `b5c28b5`, gave SIGNOFF PASS at both levels and passed the
project's checks, and `signoff run --release` then passed on each level,
with every recorded figure compared against `runs/signoff.csv`. The
tagged commit differs from `b5c28b5` only in the documents, the README and
the run records, none of which enters a database, netlist or view. Nothing
is open in `signoff/pending`. The known limits are the small margins of
the top (setup +5.6 ps at SS, hold +3.1 ps at FF), the estimates that rest
on the macros' typical-only views and power, the DRC deck's sampled
windows, and the mutant survivors that the specification lists with their
reasons.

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

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off
command), `openroad`, `sta`, `yosys` (with `read_slang`), `verilator`, `iverilog`,
`klayout` and `python3`, and OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME` (default `/opt/orfs/flow`). Build products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), the slice through global placement with its constraint checks, early sign-off of both levels, the floorplan check and the project's short checks |
| `make slice`, `make top` | a level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's checks on the routed views; every part runs, and the target fails if any part failed |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop-netlist`, `check-floorplan-routed`, `check-flat`, `check-final-netlist` | the project's own checks one by one, on the routed views |
| `make reports` | timing of both levels and the flat hierarchy in every mode at SS, TT and FF, IR drop with a map of the top, and the three workloads' power, in `build/reports/` |
| `make images` | the layout pictures of `doc/images/` from the final databases |

`.ci/run` calls `make ci`.
