#!/usr/bin/env python3
# ===========================================================================
# timing.py  Timing reports of both levels and the flat hierarchy
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = ["SS", "TT", "FF"]
LEVELS = ["vxu_slice", "vxu_top", "flat"]
TIMEOUT = 3600


def fail(message):
    sys.exit(f"timing: {message}")


def modes_of(level):
    """Each [[mode]] of the level's sign-off configuration, as (name, SDC files, variables)."""
    config = ROOT / "signoff" / f"{level}.toml"
    try:
        entries = tomllib.loads(config.read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    if not entries:
        fail(f"{config} has no [[mode]]")
    modes = []
    for entry in entries:
        sdc = [str(ROOT / file) for file in entry["sdc"]]
        for file in sdc:
            if not Path(file).is_file():
                fail(f"mode {entry['name']} of {level}: cannot read {file}")
        modes.append((entry["name"], sdc, entry.get("vars", {})))
    return modes


def run(session):
    """One sta or openroad session; returns its figures or the reason it failed."""
    command, env, log, report = session
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {TIMEOUT} s\n", None
    except FileNotFoundError as error:
        output, status = f"{error}\n", None
    log.write_text(output)
    figures = re.search(r"^REPORT_FIGURES (.*)$", output, re.M)
    verdict = re.search(r"^REPORT_VERDICT (.*)$", output, re.M)
    if status != 0 or not figures or not report.is_file() or report.stat().st_size == 0:
        reason = re.findall(r"^(?:REPORT FAIL|Error|\[ERROR [^]]*\]).*$", output, re.M)
        return None, reason[-1] if reason else f"status {status}, see {log}"
    values = figures.group(1).split()
    return dict(zip(values[0::2], values[1::2])) | {"verdict": verdict.group(1) if verdict else ""}, None


def summary(path, title, sources, rows, failures, flat):
    lines = [title, "=" * 78, *sources, "",
             "Setup and hold slack in ps, worst (WNS) and total negative (TNS), with the",
             "number of endpoints that miss. E marks a figure whose paths pass a",
             "register-file macro, timed from its typical-only view, so the figure is",
             "an estimate. A marks a path that meets a slice copy's abstract, whose",
             "arcs hold the slice's register files where its pins reach them; treat",
             "it as an estimate too.", "",
             f"{'mode':6s} {'corner':6s} {'setup WNS':>12s} {'TNS':>10s} {'miss':>5s}"
             f" {'hold WNS':>12s} {'TNS':>10s} {'miss':>5s}"]
    for (mode, corner), figures in rows:
        if figures is None:
            lines.append(f"{mode:6s} {corner:6s} FAILED: {failures[(mode, corner)]}")
            continue
        if "none" in (figures["setup_wns_ps"], figures["hold_wns_ps"]):
            lines.append(f"{mode:6s} {corner:6s} NOT TIMED: no setup or no hold path")
            continue
        cells = []
        for check in ("setup", "hold"):
            wns_marks = figures[f"{check}_wns_marks"].strip("-")
            tns_marks = figures[f"{check}_tns_marks"].strip("-")
            cells.append(f"{float(figures[f'{check}_wns_ps']):9.1f} {wns_marks:2s}"
                         f" {float(figures[f'{check}_tns_ps']):8.1f} {tns_marks:1s}"
                         f" {int(figures[f'{check}_violating']):5d}")
        lines.append(f"{mode:6s} {corner:6s} " + " ".join(cells))
    if flat:
        lines += ["", "Verdict of the flat timing check in each session:"]
        lines += [f"  {mode:6s} {corner:3s} {figures['verdict'] if figures else 'not run'}"
                  for (mode, corner), figures in rows]
    lines += ["", "Each session's report, with the worst path of each group, clock insertion",
              "and skew at the port registers and across the boundary, is in",
              "timing/MODE.CORNER.txt beside this file."]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Timing reports of the routed slice, the routed top (slices by their abstracts) and the "
                    "flat hierarchy (as scripts/flat_timing.tcl builds it), in every mode of the sign-off "
                    "configurations at SS, TT and FF, one session for each mode and corner. Writes "
                    "LEVEL/timing.txt and LEVEL/timing/MODE.CORNER.txt under --out. Fails when a session "
                    "cannot read an input or gives no figures.")
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    args = parser.parse_args()

    for file in (args.slice_db, args.top_db, args.slice_spef, args.top_spef, args.slice_netlist, args.top_netlist):
        if not Path(file).is_file():
            fail(f"cannot read {file}")
    out = Path(args.out)
    levels = {"vxu_slice": (args.slice_db, args.slice_spef), "vxu_top": (args.top_db, args.top_spef)}

    # Flat sessions take longest, so they start first
    sessions = {}
    for mode, _, _ in modes_of("vxu_top") if "flat" in args.levels else []:
        for corner in args.corners:
            folder = out / "flat" / "timing"
            env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
                       SLICE_NETLIST=str(Path(args.slice_netlist).absolute()),
                       SLICE_SPEF=str(Path(args.slice_spef).absolute()),
                       TOP_NETLIST=str(Path(args.top_netlist).absolute()),
                       TOP_SPEF=str(Path(args.top_spef).absolute()),
                       REPORT_FILE=str((folder / f"{mode}.{corner}.txt").absolute()))
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/reports/timing_flat.tcl"]
            sessions[("flat", mode, corner)] = (command, env, folder / f"{mode}.{corner}.log",
                                                folder / f"{mode}.{corner}.txt")
    for level, (database, spef) in levels.items():
        for mode, sdc, variables in modes_of(level) if level in args.levels else []:
            for corner in args.corners:
                folder = out / level / "timing"
                env = dict(os.environ, REPORT_LEVEL=level, REPORT_DB=str(Path(database).absolute()),
                           REPORT_SPEF=str(Path(spef).absolute()), REPORT_MODE=mode, REPORT_CORNER=corner,
                           REPORT_SDC=" ".join(sdc),
                           REPORT_VARS=" ".join(f"{name} {{{value}}}" for name, value in variables.items()),
                           REPORT_FILE=str((folder / f"{mode}.{corner}.txt").absolute()))
                command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                           "scripts/reports/timing_level.tcl"]
                sessions[(level, mode, corner)] = (command, env, folder / f"{mode}.{corner}.log",
                                                   folder / f"{mode}.{corner}.txt")
    for _, _, log, report in sessions.values():
        log.parent.mkdir(parents=True, exist_ok=True)
        report.unlink(missing_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(sessions, pool.map(run, sessions.values())))

    failed = 0
    titles = {"vxu_slice": ("Timing of the routed slice (vxu_slice)",
                            [f"Database {args.slice_db}", f"Parasitics {args.slice_spef}"]),
              "vxu_top": ("Timing of the routed top (vxu_top), slices by their abstracts",
                          [f"Database {args.top_db}", f"Parasitics {args.top_spef}"]),
              "flat": ("Timing of the flat hierarchy, top and four slice copies, as the flat timing check builds it",
                       [f"Top {args.top_netlist} with {args.top_spef}",
                        f"Slice {args.slice_netlist} with {args.slice_spef}"])}
    for name, (title, sources) in titles.items():
        keys = [key for key in sessions if key[0] == name]
        if not keys:
            continue
        rows = [((mode, corner), results[(name, mode, corner)][0]) for _, mode, corner in keys]
        failures = {(mode, corner): results[(name, mode, corner)][1] for _, mode, corner in keys}
        summary(out / name / "timing.txt", title, sources, rows, failures, name == "flat")
        for (mode, corner), reason in failures.items():
            if reason:
                failed += 1
                print(f"{name} {mode} {corner}: {reason}")
        for (mode, corner), figures in rows:
            if figures and "none" in (figures["setup_wns_ps"], figures["hold_wns_ps"]):
                failed += 1
                print(f"{name} {mode} {corner}: no timed setup or hold path")
        print((out / name / "timing.txt").read_text())
    if failed:
        fail(f"{failed} sessions gave no report or timed nothing")


if __name__ == "__main__":
    main()
