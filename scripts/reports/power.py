#!/usr/bin/env python3
# ===========================================================================
# power.py  Power of the three workloads by level
# ===========================================================================

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402

WORKLOADS = ["full_load", "idle", "partial_load"]
SLICES = 4
MACRO = re.compile(r"^\s*(fakeregfile_\w+)\s+\S+\s*\(", re.M)


def fail(message):
    sys.exit(f"power: {message}")


def macro_adders(level):
    """The macro power that sign-off adds to each instance, by master."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        return tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] macro_mw in {path}: {error}")


def clock_period(port):
    try:
        clocks = json.loads((ROOT / "design.json").read_text())["clocks"]
        return next(float(clock["period_ns"]) for clock in clocks if clock["port"] == port)
    except (OSError, KeyError, ValueError, StopIteration) as error:
        fail(f"no period of {port} in design.json: {error}")


def macro_counts(database):
    try:
        text = Path(netlist.netlist_of(database)).read_text()
    except (netlist.NetlistError, OSError) as error:
        fail(f"no netlist for {database}: {error}")
    counts = {}
    for master in MACRO.findall(text):
        counts[master] = counts.get(master, 0) + 1
    if not counts:
        fail(f"no register-file macro in the netlist of {database}")
    return counts


def block_power(log):
    """Macro and hardened-block power of each run of one level's session, in mW."""
    try:
        text = log.read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    found = {name: float(blocks) * 1000.0
             for name, blocks in re.findall(r"^POWER_RESULT (\S+) total_w \S+ blocks_w (\S+) cells_w \S+", text, re.M)}
    if not found:
        fail(f"{log} holds no POWER_RESULT line")
    return found


def bench_lines(work, workload):
    """What the bench printed about the run that gave the activity."""
    log = work / f"{workload}.vcd.log"
    try:
        text = log.read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    keep = [line.strip() for line in text.splitlines()
            if line.startswith(("test ", "partial load:", "model schedule:"))
            or (line.startswith("FIGURE ") and not re.match(r"FIGURE \w+_ns ", line))]
    if not any(line.startswith("test ") for line in keep):
        fail(f"{log} has no summary line of the bench")
    return keep


def main():
    parser = argparse.ArgumentParser(
        description="Power of the full-load, idle and partial-load runs at the typical corner, standard "
                    "cells and register-file macros apart, for the slice copies, the top's own cells and "
                    "the whole cluster. scripts/power_ratio.py simulates the routed netlists with the "
                    "testbench and computes the idle and partial-load ratios; this script lays its figures "
                    "and those of its power sessions out. Writes power.txt in vxu_slice, vxu_top and flat "
                    "under --out.")
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--work", required=True, help="folder of the dumps and the power sessions")
    parser.add_argument("--bench-build", required=True, help="folder of the Verilator image of the netlists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work, out = Path(args.work), Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    for file in (args.slice_db, args.top_db, args.slice_spef, args.top_spef):
        if not Path(file).is_file():
            fail(f"cannot read {file}")

    # The top's session counts the slice copies among its blocks, by their
    # abstract, which must then carry no power of its own
    abstract = Path(args.top_db).resolve().parent.parent / "slice_flow/abstract/vxu_slice_TT.lib"
    try:
        if re.search(r"internal_power|leakage_power\s*\(|cell_leakage_power", abstract.read_text()):
            fail(f"{abstract} carries power, which the top's macro figure would include")
    except OSError as error:
        fail(f"cannot read {abstract}: {error}")

    for stale in [*work.glob("power_*.log"), *work.glob("*.vcd.log")]:
        stale.unlink()
    command = [sys.executable, str(ROOT / "scripts/power_ratio.py"), "--slice-db", args.slice_db,
               "--top-db", args.top_db, "--slice-spef", args.slice_spef, "--top-spef", args.top_spef,
               "--build", str(work), "--bench-build", args.bench_build]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "power_ratio.log").write_text(result.stdout + result.stderr)
    output = result.stdout

    # Standard cells and ratios as power_ratio.py gives them
    cells = {}
    windows = {}
    for workload in WORKLOADS:
        row = re.search(rf"^{workload}\s+([\d.]+)\s+([\d.]+)\s+((?:[\d.]+\s+){{{SLICES}}})([\d.]+)\s*$", output, re.M)
        if not row:
            fail(f"power_ratio.py gave no {workload} figures: {result.stderr.strip() or 'see ' + str(work)}")
        windows[workload] = float(row.group(1))
        cells[workload] = {"top": float(row.group(2)), "cluster": float(row.group(4))}
        for index, value in enumerate(row.group(3).split()):
            cells[workload][f"u_slice{index}"] = float(value)
    ratios = {name: (float(value), float(limit), verdict) for name, value, limit, verdict
              in re.findall(r"^power_(\w+)_pct (\S+) \(limit (\d+)\) (\w+)$", output, re.M)}
    share = re.search(r"^lowest share of pins with activity ([\d.]+)%", output, re.M)
    parasitics = re.findall(r"^parasitics of (.*)$", output, re.M)
    if set(ratios) != {"idle", "partial_load"} or not share:
        fail(f"power_ratio.py gave no ratios: {result.stderr.strip() or 'see ' + str(work)}")

    # Macros from the same sessions
    macros = block_power(work / "power_vxu_slice.log") | block_power(work / "power_vxu_top.log")
    for workload in WORKLOADS:
        for name in [workload] + [f"{workload}.u_slice{k}" for k in range(SLICES)]:
            if name not in macros:
                fail(f"the power sessions in {work} gave no figure for {name}")
    slice_counts, top_counts = macro_counts(args.slice_db), macro_counts(args.top_db)
    slice_adders, top_adders = macro_adders("vxu_slice"), macro_adders("vxu_top")
    slice_adder = sum(count * slice_adders.get(master, 0.0) for master, count in slice_counts.items())
    top_adder = sum(count * top_adders.get(master, 0.0) for master, count in top_counts.items())
    macro_count = SLICES * sum(slice_counts.values()) + sum(top_counts.values())
    per_macro_values = {value for adders in (slice_adders, top_adders) for value in adders.values()}
    if len(per_macro_values) != 1:
        fail(f"the macros are counted at different added powers, {sorted(per_macro_values)} mW")
    per_macro, = per_macro_values

    common = [
        "Typical corner (TT, 0.70 V, 25 C) at 937.5 MHz. The activity comes from the",
        "testbench's gate-level runs of the routed netlists, each dump cut to the",
        "run's measured window. Parasitics:",
        *[f"  {line}" for line in parasitics],
        "",
        "Register-file macro power comes from their typical-only Liberty views, so",
        "every macro figure and every total that holds one is an estimate (E).",
    ]
    period = clock_period("clk")
    activity = ["", "Bench activity (window in ns and the bench's own lines)", ""]
    for workload in WORKLOADS:
        activity.append(f"  {workload:13s} window {windows[workload]:8.1f} ns, "
                        f"{windows[workload] / period:.0f} cycles of clk")
        activity += [f"  {'':13s} {line}" for line in bench_lines(work, workload)]
    activity.append(f"  lowest share of pins with activity {float(share.group(1)):.1f}% (95% needed)")

    def table(rows, adder):
        lines = [f"  {'workload':13s} {'cells mW':>9s} {'macros mW':>11s} {'total mW':>11s}", ""]
        for workload, cell, macro in rows:
            lines.append(f"  {workload:13s} {cell:9.3f} {macro:9.3f} E {cell + macro:9.3f} E")
        full_cell, full_macro = rows[0][1], rows[0][2]
        lines += ["", f"  At full load sign-off counts each macro at its Liberty power plus {per_macro:.1f} mW,",
                  f"  {adder:.1f} mW more here: {full_cell + full_macro + adder:.3f} mW in all (E)."]
        return lines

    # Slice copies
    slice_text = ["Power of the slice copies (vxu_slice)", "=" * 78] + common + [""]
    for index in range(SLICES):
        name = f"u_slice{index}"
        slice_text += [f"{name}, {sum(slice_counts.values())} macros", ""]
        slice_text += table([(w, cells[w][name], macros[f"{w}.{name}"]) for w in WORKLOADS], slice_adder)
        slice_text.append("")
    slice_text += activity

    # Top's own cells and macros
    top_text = ["Power of the top's own cells and macros (vxu_top), slice copies apart",
                "=" * 78] + common + ["", f"{sum(top_counts.values())} macros", ""]
    top_text += table([(w, cells[w]["top"], macros[w]) for w in WORKLOADS], top_adder) + activity

    # Whole cluster
    cluster_macro = {w: macros[w] + sum(macros[f"{w}.u_slice{k}"] for k in range(SLICES)) for w in WORKLOADS}
    flat_text = ["Power of the cluster, top and four slice copies", "=" * 78] + common + \
                ["", f"{macro_count} macros", ""]
    flat_text += table([(w, cells[w]["cluster"], cluster_macro[w]) for w in WORKLOADS],
                       top_adder + SLICES * slice_adder)
    flat_text += ["", "Standard-cell power against full load, the specification's limits", ""]
    for workload in ("idle", "partial_load"):
        value, limit, verdict = ratios[workload]
        flat_text.append(f"  {workload:13s} {value:5.1f}% of full load, limit {limit:.0f}%, {verdict}")
    flat_text += ["", "With the macros' Liberty power counted as well (E)", ""]
    for workload in ("idle", "partial_load"):
        whole = cells[workload]["cluster"] + cluster_macro[workload]
        full = cells["full_load"]["cluster"] + cluster_macro["full_load"]
        flat_text.append(f"  {workload:13s} {100.0 * whole / full:5.1f}% of full load")
    flat_text += activity

    for name, lines in (("vxu_slice", slice_text), ("vxu_top", top_text), ("flat", flat_text)):
        (out / name).mkdir(parents=True, exist_ok=True)
        (out / name / "power.txt").write_text("\n".join(lines) + "\n")
        print((out / name / "power.txt").read_text())


if __name__ == "__main__":
    main()
