#!/usr/bin/env python3
# ===========================================================================
# bench_on_1_0.py  The patched testbench run on release 1.0's RTL
# ===========================================================================
"""Build the testbench of release 1.1 (the patched copy that the design
description names) around release 1.0's RTL in rtl/ and run each of its runs.
The runs that check the counter snapshot and the new ID must fail there,
or they would not tell the two releases apart. Prints one line a run and
a summary, and exits 1 when a run named by --must-fail passes or when a
run cannot be built or started."""

import argparse
import glob
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import bench  # noqa: E402
import kit_models  # noqa: E402
import netlist  # noqa: E402

ROOT = netlist.ROOT


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="folder for the Verilator image and the runs")
    parser.add_argument("--must-fail", nargs="+", required=True, metavar="TEST",
                        help="runs (their +test value) that must fail on release 1.0's RTL")
    args = parser.parse_args()

    design = json.loads(netlist.DESIGN.read_text())
    if not any("snapshot" in f for f in design["bench"]["files"]):
        sys.exit("bench_on_1_0: the design description does not name the patched testbench "
                 "(run with VXU_DESIGN=eco/snapshot/design.json)")
    rtl = [str(ROOT / "rtl/pkg/vxu_pkg.sv")]
    for folder in ("common", "slice", "top"):
        rtl += sorted(glob.glob(str(ROOT / "rtl" / folder / "*.sv")))
    macros = sorted(glob.glob(str(ROOT / "models/*.v")))
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        # The RTL instantiates a few kit cells (clock gates, synchronizer flops)
        kit_models.write_models(kit_models.used_cells(rtl), build / "kit_cells.v")
        image = bench.build([build / "kit_cells.v", *macros, *rtl], build)
    except (bench.BenchError, kit_models.LibraryError) as error:
        sys.exit(f"bench_on_1_0: {error}")

    plusargs = design["bench"]["plusargs"]
    tests = {p.split()[0].split("=", 1)[1] for p in plusargs}
    unknown = sorted(set(args.must_fail) - tests)
    if unknown:
        sys.exit(f"bench_on_1_0: no run named {', '.join(unknown)}")

    failed, wrong = [], []
    for index, plus in enumerate(plusargs):
        test = plus.split()[0].split("=", 1)[1]
        try:
            bench.run(image, plus, build / f"run{index}.vcd")
            verdict = "passes"
        except bench.BenchError:
            verdict = "fails"
            failed.append(plus)
        log = build / f"run{index}.vcd.log"
        first = next((l.strip() for l in log.read_text().splitlines()
                      if l.startswith(("BENCH FAIL", "ERROR", "%Error"))), "") if log.exists() else ""
        if not log.exists() or not log.read_text().strip():
            sys.exit(f"bench_on_1_0: run {plus} left no output")
        if verdict == "fails" and not first:
            sys.exit(f"bench_on_1_0: run {plus} stopped without a failure line of the bench, see {log}")
        if verdict == "passes" and test in args.must_fail:
            wrong.append(plus)
        print(f"{plus:24s} {verdict:7s} {first[:110]}")
        (build / f"run{index}.vcd").unlink(missing_ok=True)
    print(f"runs failing on release 1.0's RTL: {len(failed)} of {len(plusargs)}")
    if wrong:
        print(f"bench_on_1_0: FAIL, these runs pass on release 1.0's RTL: {', '.join(wrong)}")
        return 1
    print("bench_on_1_0: every run named by --must-fail fails on release 1.0's RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
