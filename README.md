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

![Routed top with its four slices, metal layers (route run R4, ECO run E2)](doc/images/vxu_top_layout.png)

The routed cluster, 182.0 um by 222.9 um: four copies of the slice in two
columns, mirrored so that their pin edges face the spine, which holds the
issue queue, the load buffer and payload memories, the store path and the
register port. The ld_ and st_ buses cross the slices in their M6 bands
(route run R4 with ECO run E2, picture made by `flow/scripts/layout_image.py`).

## Status

The design is **not signed off**. Both levels are routed to GDS and both
have had a whole sign-off run in every mode and corner.

* The slice (run SO2) passes 26 checks, slack, IR drop, routing, LVS,
  equivalence, gate simulation and power among them, and fails drc on six
  M4 line-end markers at its band pins; the top's run finds M4 width
  markers at the slice's register-file vias too.
* The top, after its ECO stage (run E2), passes 22 checks in run SO4,
  setup in every mode and corner, equivalence, gate simulation, crossings
  and power among them. It stays open on hold (-5.2 ps at SS), six shorts
  between VSS straps and south-edge pins (routing and LVS), clock slew at
  TT (61.4 ps against 60 ps), DRC (the slice's markers in its copies and
  four at north-edge pins), and IR drop: with the
  real bumps as sources the drop is 15.0% on VDD and 9.8% on VSS against
  2.0%, so the top's power grid must be redesigned.
* Every miss, with its figure and planned fix, stands in `signoff/pending`.

RTL freeze is declared at commit `18d318d`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, written in the commit. The figures below come from the runs named
beside them (`runs/index.rst`), built from commit `16df6d4` of the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, every mode and corner | 937.5 MHz, WNS >= 0 | setup +89.5 ps at SS, hold +6.3 ps at FF | SO2 |
| Top's power at full load | estimate | 256.5 mW at TT for the cluster | SO4 |
| Core clock, top, every mode and corner | 937.5 MHz, WNS >= 0 | setup +8.1 ps at SS; hold -5.2 ps at SS, -2.0 ps at FF (open) | SO4 |
| Flat timing across the hierarchy | WNS >= 0 | func SS setup -10.8 ps, hold -5.2 ps (open); slices clocked 27 ps after the top on average | `make check-flat` |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles | bench, test=full_load |
| SLVT cells | <= 32% | slice 0.3%, top 10.3% | R3, R4, `make check-vt` |
| Flops behind clock gates | >= 90% | slice 100%, top 97.6% | R3, R4, `make check-gating` |
| Macro enables | only with an access | 0 enables without an access, routed netlists | `make check-macro-enables` |
| Idle standard-cell power | <= 15% of full load | 5.2% (39.9 mW full load, routed netlists with SPEF) | `make check-power` |
| Partial-load standard-cell power | <= 40% of full load | 23.9% | `make check-power` |
| Static IR drop, slice | 0.4% at full load | VDD 0.35%, VSS 0.25% (estimate: macros at 2.0 mW) | SO2 |
| Static IR drop, top | 2.0% at full load | VDD 15.0%, VSS 9.8% (estimate) | SO3 |
| Slice outline | 3:2 at 54% | 71.3 x 107.7 um, 53.9% at floorplan, 56.4% routed | P1, R3 |
| Channels between slices | <= 10 um | 7.47 um | R4 |
| M6 left to the top in the slice | one third | 34.7% in 12 bands | P1 |
| Routing layers | slice M1-M6, top M1-M7, supplies M8-M9 | slice M2-M6; top M2-M7, supplies to M9 | SO2, SO4 |
| Slice size | about 21,000 cells | 19,333 cells at DOT_PRODUCTS 4 | SO2 |
| Top's own size | about 15,000 cells | 17,554 cells | SO3 |
| Scan chains | none over about 1,100 flops | slice 4 x 573, top 6 x 670 to 671, all 22 shift on the routed netlists | `make check-scan` |
| MBIST | all 30 macros at speed | all pass, 723 cycles | bench, test=mbist |
| Coverage | 90% of lines and branches | top 99.9% / 99.5%, slice 100% / 99.3% | CI |
| Mutants | 26 of 30, 14 of 20 | top 28 / 18, slice 30 / 15 | CI |

Figures that involve the register-file macros rest on their typical-only
timing views and are estimates, and so are power and IR drop, which count
each macro at its Liberty power plus 2.0 mW.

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
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop-netlist`, `check-floorplan-routed`, `check-flat` | the project's own checks one by one, on the routed views |

`.ci/run` calls `make ci`.
