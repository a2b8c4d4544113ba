#!/usr/bin/env python3
# ===========================================================================
# power_ratio.py  Idle and partial-load power against full load
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench
import kit_models
import netlist
import vcd

ROOT = netlist.ROOT
SCOPE = "vxu_dump_tb/bench/dut"
SLICES = 4
MIN_ANNOTATED_PCT = 95.0
WORKLOADS = {
    "full_load": ("+test=full_load", "steady_start_ns", "steady_end_ns"),
    "idle": ("+test=idle", "idle_start_ns", "idle_end_ns"),
    "partial_load": ("+test=partial_load", "partial_start_ns", "partial_end_ns"),
}
LIMITS = {"idle": 15.0, "partial_load": 40.0}


def fail(message):
    sys.exit(f"power_ratio: {message}")


def simulate(slice_netlist, top_netlist, build, image_build):
    """Gate-level runs of the three workloads, each dump cut to its window."""
    image = bench.gate_image(slice_netlist, top_netlist, image_build)

    windows = {}
    for name, (plusargs, start, end) in WORKLOADS.items():
        dump = build / f"{name}.vcd"
        _, figures = bench.run(image, plusargs, dump)
        if start not in figures or end not in figures:
            raise bench.BenchError(f"run {plusargs} printed no {start} or {end}")
        window = build / f"{name}.window.vcd"
        vcd.write_window(dump, window, round(figures[start] * 1000), round(figures[end] * 1000))
        dump.unlink()
        windows[name] = (window, figures[end] - figures[start])
    return windows


def power(level, database, spef, runs, build):
    """Standard-cell power of one level for each (name, dump, scope)."""
    env = dict(os.environ, POWER_LEVEL=level, POWER_DB=str(Path(database).resolve()),
               POWER_SPEF=str(Path(spef).resolve()) if spef else "",
               POWER_RUNS=" ".join("{%s %s %s}" % run for run in runs),
               FLOW_BUILD=str(Path(database).resolve().parent))
    log = build / f"power_{level}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit",
                                 str(ROOT / "scripts/power_level.tcl")],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=3600)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out on {level}")
    log.write_text(result.stdout + result.stderr)
    source = re.search(r"^POWER_PARASITICS (\w+)", result.stdout, re.M)
    if result.returncode != 0 or not source or source.group(1) != ("spef" if spef else "estimated"):
        fail(f"openroad did not read the parasitics of {level}, see {log}")
    unannotated = re.search(r"^Found (\d+) unannotated drivers", result.stdout, re.M)
    print(f"parasitics of {level}: " + (f"{spef}, {unannotated.group(1) if unannotated else 'unknown'} "
                                         "drivers without them" if spef else "estimated from placement"))
    results = {}
    for block in re.split(r"(?=^Annotated \d+ pin activities)", result.stdout, flags=re.M)[1:]:
        annotated = re.search(r"^vcd\s+(\d+)", block, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", block, re.M)
        value = re.search(r"^POWER_RESULT (\S+) total_w (\S+) blocks_w (\S+) cells_w (\S+)", block, re.M)
        if not (annotated and unannotated and value):
            fail(f"unparsed power report of {level}, see {log}")
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        results[value.group(1)] = (float(value.group(4)) * 1000.0, share)
    if result.returncode != 0 or len(results) != len(runs):
        fail(f"openroad failed on {level}, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell power (macros and hardened blocks excluded) of the cluster in the full-load, "
                    "idle and partial-load runs, at the typical corner and 937.5 MHz. The netlists written from "
                    "the databases are simulated with the testbench under Verilator, and each run's dump is cut "
                    "to the window that its FIGURE lines give. The cluster is the top's own cells plus each "
                    "slice instance's cells with that instance's activity. With --slice-only the top runs as RTL "
                    "and only the four slices are counted. Fails when idle exceeds 15% or partial load "
                    f"40% of full load, or when under {MIN_ANNOTATED_PCT:.0f}% of the pins get activity.")
    parser.add_argument("--slice-db", default=str(ROOT / "build/slice_flow/final.odb"))
    parser.add_argument("--top-db", default=str(ROOT / "build/top_flow/final.odb"))
    parser.add_argument("--slice-spef", help="slice parasitics; without it they are estimated from placement")
    parser.add_argument("--top-spef", help="top parasitics; without it they are estimated from placement")
    parser.add_argument("--slice-only", action="store_true", help="leave the top out and run it as RTL")
    parser.add_argument("--build", default=str(netlist.CHECKS / "power"))
    parser.add_argument("--bench-build", help="folder of the Verilator image, shared with macro_enables.py")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    with_top = not args.slice_only
    image_build = args.bench_build or netlist.CHECKS / ("gate_bench" if with_top else "gate_bench_rtl_top")
    for spef in (args.slice_spef, args.top_spef if with_top else None):
        if spef and not Path(spef).is_file():
            fail(f"{spef} does not exist")
    try:
        slice_netlist = netlist.netlist_of(args.slice_db)
        top_netlist = netlist.netlist_of(args.top_db) if with_top else None
        windows = simulate(slice_netlist, top_netlist, build, image_build)
    except (netlist.NetlistError, kit_models.LibraryError, bench.BenchError, vcd.VcdError, OSError) as error:
        fail(str(error))

    # Both levels at once, one session each
    slice_runs = [(f"{w}.u_slice{k}", windows[w][0], f"{SCOPE}/u_slice{k}") for w in WORKLOADS for k in range(SLICES)]
    top_runs = [(w, windows[w][0], SCOPE) for w in WORKLOADS]
    with ThreadPoolExecutor(max_workers=2) as pool:
        slice_job = pool.submit(power, "vxu_slice", args.slice_db, args.slice_spef, slice_runs, build)
        top_job = pool.submit(power, "vxu_top", args.top_db, args.top_spef, top_runs, build) if with_top else None
        results = slice_job.result()
        if top_job:
            results.update(top_job.result())

    totals = {}
    lowest = min(share for _, share in results.values())
    print(f"{'workload':14s} {'window ns':>9s} {'top mW':>8s} " + " ".join(f"{f'slice{k} mW':>9s}" for k in range(SLICES))
          + f" {'cluster mW':>10s}")
    for w in WORKLOADS:
        parts = [results[f"{w}.u_slice{k}"][0] for k in range(SLICES)]
        top = results[w][0] if with_top else 0.0
        totals[w] = top + sum(parts)
        print(f"{w:14s} {windows[w][1]:9.1f} {f'{top:8.3f}' if with_top else '       -'} "
              + " ".join(f"{p:9.3f}" for p in parts) + f" {totals[w]:10.3f}")
    if not with_top:
        print("top cells not counted: the top ran as RTL around the slice netlist")
    print(f"lowest share of pins with activity {lowest:.1f}%")

    failed = lowest < MIN_ANNOTATED_PCT
    for w, limit in LIMITS.items():
        ratio = 100.0 * totals[w] / totals["full_load"]
        failed |= ratio > limit
        print(f"power_{w}_pct {ratio:.1f} (limit {limit:.0f}) {'ok' if ratio <= limit else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
