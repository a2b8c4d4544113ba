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

![Routed top by unit: slices, register-file macros and standard cells (route run R6)](doc/images/vxu_top_floorplan.png)

The routed cluster, 182.0 um by 222.9 um, with its standard cells shaded by
unit and the routing left out. The four copies of the slice stand in two
columns, and `u_slice2` and `u_slice3` are mirrored so that their pin edges
face the spine. The spine holds the issue queue, the load buffer with its
four 64x64 register-file macros, the payload with its two 32x46 macros, the
store path and the register port. Synthesis keeps hierarchical names on the
flops only, so every other cell takes the unit of the named cells it
connects to. The picture is drawn by `make images` from the final database
of route run R6, with the slices' contents from the slice of run R5 that
run SO6 signed off.

## Status

Both levels pass the sign-off command: the slice's whole run SO6 and the
top's whole run SO8 give SIGNOFF PASS in every mode and corner, the top's
with the bumps as the IR check's sources. The cluster as a whole is **not
signed off** yet, and this is not a release, because one of the project's
own checks fails, as `signoff/pending` lists with its figure:

* Flat timing across the hierarchy (`make check-flat`): hold misses by
  1.6 ps at SS on one path, from the scan_in[3] port into the first flop
  of a u_slice0 chain, because the slices are now clocked 80 ps after the
  top's registers; setup and FF hold are met, and every boundary net is
  annotated on both halves.

The figures below come from the runs named beside them (`runs/index.rst`).
The top of run R6 was placed and routed against the slice's views of its
first ECO (run R5), which differ from those of the signed-off slice by
about 1 ps on most arcs; its ECO, its final stage and its sign-off read the
signed-off slice. The ECO stage of R6 stopped on its own setup floor after
its last round, and its final stage and GDS were run by hand on the
complete database; the check has since been changed (runs/r6_top_route).
The slice of runs R5 and SO6 was built from the flow of commit `00bd3d3`
and the top of runs R6, SO7 and SO8 from commit `018db4e`; later commits
changed only the ECO stage's last check, documents and records. A
`make signoff` from a clean checkout of this commit was not run.

RTL freeze is declared at commit `18d318d`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, written in the commit.

The table below gives each target with its measured figure and the run
that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, every mode and corner | 937.5 MHz, WNS >= 0 | setup +107.6 ps at SS, hold +8.4 ps at FF | SO6 |
| Core clock, top, every mode and corner | 937.5 MHz, WNS >= 0 | setup +0.8 ps at SS, hold +2.4 ps at FF | SO8 |
| Flat timing across the hierarchy | WNS >= 0, every boundary net annotated | setup +0.8 ps at SS; hold -1.6 ps at SS on one path (open), +2.4 ps at FF; 0 boundary nets without parasitics; slices clocked 80 ps after the top on average at SS | `make check-flat` on SO6 and SO7 |
| Static IR drop, slice | 0.4% at full load | VDD 0.38%, VSS 0.27% (estimate) | SO6 |
| Static IR drop, top, bumps as sources | 2.0% at full load | VDD 1.38%, VSS 1.27% (estimate) | SO8 |
| Same, each macro at exactly 2.0 mW | 2.0% | VDD 0.89%, VSS 0.81% on the estimated grid (estimate) | T1 |
| Cluster power at full load | estimate | 256.4 mW at TT (estimate) | SO8 |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles | bench, test=full_load |
| Idle standard-cell power | <= 15% of full load | 4.9% of 39.8 mW | `make check-power` on R5 and R6 |
| Partial-load standard-cell power | <= 40% of full load | 23.6% | `make check-power` on R5 and R6 |
| SLVT cells | <= 32% | slice 0.3%, top 11.2% | `make check-vt` on R5 and R6 |
| Flops behind clock gates | >= 90% | slice 100%, top 97.6% | `make check-gating` on R5 and R6 |
| Macro enables, clock gates | only with an access, shut when idle | 0 enables without an access in 4 runs, 0 of 247 gates active when idle | `make check-macro-enables` on R5 and R6 |
| Scan chains | none over about 1,100 flops | slice 4 x 573, top 6 x 670 to 671, all 22 shift on the routed netlists | `make check-scan` on R5 and R6 |
| Four-state reset | no unknown control output | 0 of 21 | `make check-xprop-netlist` |
| MBIST and resets on the routed netlists | all 30 macros at speed, each fault reported alone | 27 of 27 runs as required: all 30 macros pass through both ports, each forced fault reported for its own macro alone, trst_n in mid-traffic; 5 bad runs fail | `make check-final-netlist` on R5 and R6 |
| Slice outline | 3:2 at 54%, at most 7,760 um2 | 71.3 x 107.7 um (7,685 um2), 56.4% routed | SO6 |
| Top outline | at most 41,000 um2 | 182.0 x 222.9 um (40,581 um2) | SO8 |
| Channels between slices | <= 10 um | 7.47 um | R6 |
| Routing layers | slice M1-M6, top M1-M7, supplies M8-M9 | slice M2-M6; top M2-M7, supplies to M9 | SO6, SO8 |
| Slice size | about 21,000 cells | 19,333 cells at DOT_PRODUCTS 4 | SO6 |
| Coverage | 90% of lines and branches | top 99.9% / 99.5%, slice 100% / 99.3% | SO6, SO8 |
| Mutants | 85% of all, 70% of control | slice 100% / 75%, top 93% / 90% | SO6, SO8 |

Figures that involve the register-file macros rest on their typical-only
timing views and are estimates, and so are power and IR drop, which count
each macro at its Liberty power plus 2.0 mW.

## Release

No release has been made, and no commit is tagged v1.0. The cluster is not
signed off while flat timing misses hold, and the release run, one
`make signoff` from a clean checkout, has not been run. The best routed
databases are those of runs R5 (slice) and R6 (top), built from this
commit's flow with the exceptions that the Status section gives.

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
