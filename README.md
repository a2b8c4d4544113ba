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

![Routed slice, metal layers (route run R1)](doc/images/vxu_slice_layout.png)

The routed slice, 71.3 um by 107.7 um: the three even-half register-file
copies stand in the west column and the three odd-half copies in the east
column, facing the datapath between them, with the pin band at the south
end (route run R1, picture made by `flow/scripts/layout_image.py`).

## Status

The design is **not signed off**. Both levels are placed at the mission
clock and the slice is routed to GDS. The whole sign-off run of the slice
(run SO1) passes 25 checks, DRC, LVS, equivalence, gate simulation, clocks,
crossings, coverage, mutants and power among them, and fails two: slack
(one scan-input hold path, -13.8 ps at SS) and IR drop (2.32% against the
slice's 0.4%). The hold path is fixed by an ECO stage on the routed database
(run E1), after which every slack item of the slice passes; the whole run
has not been repeated on that database. The top's clock tree is
built (-17.5 ps at SS before routing), and its first global route ended
with 166 overflows, 144 of them on M7 (run R2). The top's routing, its
sign-off run and the IR analysis with the real bumps are open, and the top
must be placed again from the current RTL, whose MBIST start decision gained
a register after placement run P1. Every miss stands in `signoff/pending`. RTL freeze is not declared. The figures below come from
the runs named beside them (`runs/index.rst`), on commit `bc3c3c6` of the
RTL unless the run record says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, every mode and corner | 937.5 MHz, WNS >= 0 | setup +88.4 ps at SS, hold +4.7 ps at FF, every mode and corner | E1 |
| Core clock at SS, top | 937.5 MHz, WNS >= 0 | +10.7 ps placed, ideal clocks | P1 |
| Placed slack within 5% of the period | WNS >= -53 ps | slice +173 ps, top +10.7 ps | P1 |
| Sustained issue rate | ops_per_kcycle >= 1000 | 1000, buses busy 31 of 32 bus-cycles | bench, test=full_load |
| SLVT cells | <= 32% | slice 0%, top 11.6% | P1 |
| Flops behind clock gates | >= 90% | slice 100%, top 97.7% | P1, `make check-gating` |
| Macro enables | only with an access | 0 enables without an access | bench full_load, `make check-macro-enables` |
| Idle standard-cell power | <= 15% of full load | 1.0% (estimate, placed, no clock tree) | P1, `make check-power` |
| Partial-load standard-cell power | <= 40% of full load | 17.0% (estimate, placed, no clock tree) | P1, `make check-power` |
| Slice outline | 3:2 at 54% | 71.3 x 107.7 um, 53.9% at floorplan | P1 |
| Channels between slices | <= 10 um | 7.47 um | P1 |
| M6 left to the top in the slice | one third | 34.7% in 12 bands | P1 |
| Static IR drop, slice | 0.4% at full load | VDD 2.32%, VSS 1.61% (estimate: macros at 2.0 mW) | SO1 |
| Static IR drop, top | 2.0% at full load | not measured | open |
| Slice size | about 21,000 cells | 19,339 cells at DOT_PRODUCTS 4 | S2 |
| Top's own size | about 15,000 cells | 17,630 cells | S2 |
| Scan chains | none over about 1,100 flops | slice 4 x 573, top 6 x 670 to 671 | P1, `make check-scan` |
| MBIST | all 30 macros at speed | all pass, 723 cycles | bench, test=mbist |
| Coverage | 90% of lines and branches | top 99.9% / 99.5%, slice 100% / 99.3% | CI |
| Mutants | 26 of 30, 14 of 20 | top 28 / 18, slice 30 / 15 | CI |

Figures that involve the register-file macros rest on their typical-only
timing views and are estimates.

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
command), `openroad`, `yosys` (with `read_slang`), `verilator`, `iverilog`,
`klayout` and `python3`, and OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME` (default `/opt/orfs/flow`). Build products go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), the slice through global placement with its constraint checks, early sign-off of both levels, the floorplan check and the project's short checks |
| `make slice`, `make top` | a level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's checks on the routed views |
| `make check-power`, `check-scan`, `check-gating`, `check-vt`, `check-macro-enables`, `check-xprop` | the project's own checks one by one |

`.ci/run` calls `make ci`.
