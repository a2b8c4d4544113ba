#!/usr/bin/env python3
# ===========================================================================
# ir.py  Static IR drop reports from the sign-off runs' voltage files
# ===========================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RAILS = ["VDD", "VSS"]
WORST_POINTS = 10
POINT_TILE_UM = 5.0
MAP_TILE_UM = 2.0


def fail(message):
    sys.exit(f"ir: {message}")


def limits_of(level):
    """The level's drop limit in percent and the power added to each macro in mW."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"]), sorted(set(limits["power"]["macro_mw"].values()))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct or macro_mw in {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_rail(folder, rail):
    """Points of one rail as (instance, x, y, volts), with the run's supply and power."""
    log = folder / "ir" / f"{rail}.log"
    table = folder / "ir" / f"{rail}.voltage.csv"
    try:
        text = log.read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not supply or not power:
        fail(f"{log} gives no supply voltage or total power")
    points = []
    try:
        with open(table, newline="") as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                fail(f"{table} lacks the columns {', '.join(sorted(needed))}")
            for row in reader:
                try:
                    points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                                   float(row["Y location"]), float(row["Voltage"])))
                except (TypeError, ValueError):
                    fail(f"{table}: unparsed line {reader.line_num}")
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not points:
        fail(f"{table} holds no point")
    return points, float(supply.group(1)), float(power.group(1)), table


def source_run(folder, database):
    """Lines naming the sign-off run and whether it was made on the reported database."""
    report = folder / "report.json"
    try:
        run = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report}: {error}")
    layouts = {name: digest for name, digest in run.get("inputs", {}).items() if name.endswith(".odb")}
    # An ECO's run also names the database that its frozen check starts from
    reported = {name: digest for name, digest in layouts.items()
                if Path(name).resolve() == Path(database).resolve()}
    if len(layouts) > 1 and len(reported) == 1:
        layouts = reported
    if len(layouts) != 1:
        fail(f"{report} names {len(layouts)} layout databases")
    (layout, digest), = layouts.items()
    same = sha256(database) == digest
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime((folder / "ir" / "VDD.voltage.csv").stat().st_mtime))
    return [f"Source run: {folder} (signoff {run.get('version', '?')}, verdict {run.get('verdict', '?')}),",
            f"voltage files written {written}, on {layout}.",
            f"That layout {'is' if same else 'is NOT'} the database reported here ({database})."], same


def drops(points, rail, supply):
    return [(name, x, y, supply - volts if rail != "VSS" else volts) for name, x, y, volts in points]


def worst_points(points):
    """The worst point of each tile, worst tiles first."""
    tiles = {}
    for point in points:
        key = (int(point[1] // POINT_TILE_UM), int(point[2] // POINT_TILE_UM))
        if key not in tiles or point[3] > tiles[key][3]:
            tiles[key] = point
    return sorted(tiles.values(), key=lambda point: -point[3])[:WORST_POINTS]


def level_report(level, folder, database, title):
    lines = [title, "=" * 78]
    header, same = source_run(folder, database)
    lines += header
    limit, added = limits_of(level)
    added = " or ".join(f"{value:.1f}" for value in added)
    rails = {}
    for rail in RAILS:
        points, supply, power, table = read_rail(folder, rail)
        rails[rail] = (points, supply, power, table)
    nominal = max(supply for _, supply, _, _ in rails.values())
    power = rails["VDD"][2]
    lines += ["",
              f"Static drop at the sign-off run's full-load power, {power * 1000:.0f} mW, on a {nominal:.2f} V supply.",
              f"The power counts each register-file macro at its Liberty power plus {added} mW",
              "(estimate), so every figure below is an estimate.",
              f"The specification's limit is {limit:.1f}% per rail at full load, this level's share",
              "of 3% at 1.25 times full load.", "",
              f"{'rail':5s} {'points':>7s} {'worst mV':>9s} {'worst %':>8s} {'mean mV':>8s} {'limit %':>8s} {'':4s}"]
    worst = {}
    for rail in RAILS:
        points, supply, _, _ = rails[rail]
        dropped = drops(points, rail, supply)
        rails[rail] = (dropped, supply, power, rails[rail][3])
        top = max(dropped, key=lambda point: point[3])
        mean = sum(point[3] for point in dropped) / len(dropped)
        percent = 100.0 * top[3] / nominal
        worst[rail] = dropped
        lines.append(f"{rail:5s} {len(dropped):7d} {top[3] * 1000:9.2f} {percent:8.2f} {mean * 1000:8.2f}"
                     f" {limit:8.1f} {'ok' if percent <= limit else 'over'}")
    for rail in RAILS:
        lines += ["", f"Worst {rail} points, one a {POINT_TILE_UM:.0f} um tile (x and y in um)", "",
                  f"  {'drop mV':>8s} {'drop %':>7s} {'x':>8s} {'y':>8s}  instance"]
        for name, x, y, drop in worst_points(worst[rail]):
            lines.append(f"  {drop * 1000:8.2f} {100.0 * drop / nominal:7.2f} {x:8.2f} {y:8.2f}  {name}")
    return lines, rails, nominal, limit, same


def write_map(rails, nominal, layout_def, slice_def, out, title):
    """Tile map of both rails as CSV, and its picture through KLayout."""
    tiles = {}
    for rail in RAILS:
        for _, x, y, drop in rails[rail][0]:
            key = (int(x // MAP_TILE_UM), int(y // MAP_TILE_UM))
            entry = tiles.setdefault(key, {})
            entry[rail] = max(entry.get(rail, 0.0), drop)
    table = out / "ir_map.csv"
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["x_um", "y_um", "tile_um", "VDD_drop_mv", "VSS_drop_mv"])
        for (column, row), entry in sorted(tiles.items()):
            writer.writerow([f"{column * MAP_TILE_UM:.1f}", f"{row * MAP_TILE_UM:.1f}", f"{MAP_TILE_UM:.1f}"]
                            + [f"{entry[rail] * 1000:.3f}" if rail in entry else "" for rail in RAILS])

    # Outlines of the slice copies and the macros from the run's own DEF
    die, sizes, boxes = None, {}, []
    for lef in sorted((Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef").glob("fakeregfile_*.lef")):
        found = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S)
        if found:
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    try:
        slice_area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", slice_def.read_text(), re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", slice_def.read_text(), re.M)
        if slice_area and units:
            sizes["vxu_slice"] = (int(slice_area.group(1)) / int(units.group(1)),
                                  int(slice_area.group(2)) / int(units.group(1)))
        with open(layout_def) as stream:
            scale = None
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / scale for value in numbers[:4]]
                elif line.startswith("END COMPONENTS"):
                    break
                else:
                    placed = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if placed and placed.group(2) in sizes:
                        width, height = sizes[placed.group(2)]
                        if placed.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(placed.group(3)) / scale, int(placed.group(4)) / scale
                        boxes.append({"name": placed.group(1).replace("\\", ""), "master": placed.group(2),
                                      "box": [x, y, x + width, y + height]})
    except (OSError, TypeError) as error:
        fail(f"cannot read the outlines from {layout_def} and {slice_def}: {error}")
    if die is None or "vxu_slice" not in sizes or not any(box["master"] == "vxu_slice" for box in boxes):
        fail(f"no die area or slice copies found in {layout_def}")
    for box in boxes:
        box["drop_mv"] = {rail: max((drop * 1000 for name, _, _, drop in rails[rail][0] if name == box["name"]),
                                    default=None) for rail in RAILS}

    geometry = out / "ir_map.json"
    geometry.write_text(json.dumps({"title": title, "die": die, "boxes": boxes, "nominal": nominal,
                                    "rails": RAILS}))
    image = out / "ir_map.png"
    image.unlink(missing_ok=True)
    log = out / "ir_map.log"
    command = ["klayout", "-zz", "-rd", f"table={table}", "-rd", f"geometry={geometry}", "-rd", f"image={image}",
               "-r", str(ROOT / "scripts/reports/ir_map.py")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"KLayout did not draw the map: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        fail(f"KLayout did not draw the map, see {log}")


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of the slice, the top and the hierarchy, read from the voltage files "
                    "that sign-off's ir check wrote (ir/VDD.voltage.csv and VSS.voltage.csv of each "
                    "level's output folder); nothing is analysed again. Writes vxu_slice/ir.txt, "
                    "vxu_top/ir.txt with ir_map.csv and ir_map.png, and flat/ir.txt under --out.")
    parser.add_argument("--slice-signoff", required=True, help="sign-off output folder of the slice")
    parser.add_argument("--top-signoff", required=True, help="sign-off output folder of the top")
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    for file in (args.slice_db, args.top_db):
        if not Path(file).is_file():
            fail(f"cannot read {file}")
    slice_folder, top_folder = Path(args.slice_signoff), Path(args.top_signoff)

    slice_lines, slice_rails, nominal, slice_limit, slice_same = level_report(
        "vxu_slice", slice_folder, args.slice_db, "Static IR drop of the routed slice (vxu_slice)")
    top_lines, top_rails, top_nominal, top_limit, top_same = level_report(
        "vxu_top", top_folder, args.top_db, "Static IR drop of the routed top (vxu_top)")
    if abs(nominal - top_nominal) > 1e-6:
        fail(f"the runs used different supplies, {nominal} V and {top_nominal} V")
    top_lines += ["", "The drop map of both rails is in ir_map.png, its tiles in ir_map.csv",
                  f"({MAP_TILE_UM:.0f} um tiles, worst point of each)."]

    # A cell in a slice copy sees the top's drop at the copy's supply pins
    # plus the slice's own drop
    flat_limit = slice_limit + top_limit
    flat = ["Static IR drop across the hierarchy", "=" * 78,
            f"Sources: {slice_folder} and {top_folder} (see vxu_slice/ir.txt and vxu_top/ir.txt).",
            "",
            "The worst drop at a cell of a slice copy is bounded by the top's drop at",
            "that copy's supply pins plus the slice's own worst drop. Both runs count",
            "the register-file macros at their Liberty power plus an estimate, so every",
            f"figure is an estimate. The limit is {flat_limit:.1f}% per rail at full load, the sum",
            "of both levels' shares of the specification's 3% at 1.25 times full load.", "",
            f"{'rail':5s} {'copy':9s} {'top mV':>8s} {'slice mV':>9s} {'sum mV':>8s} {'sum %':>7s} {'':4s}"]
    worst_sum = {}
    for rail in RAILS:
        slice_worst = max(drop for _, _, _, drop in slice_rails[rail][0])
        copies = sorted((name, drop) for name, _, _, drop in top_rails[rail][0] if re.fullmatch(r"u_slice\d+", name))
        if not copies:
            fail(f"{top_rails[rail][3]} holds no supply pin of a slice copy")
        for name, drop in copies:
            total = drop + slice_worst
            percent = 100.0 * total / nominal
            worst_sum[rail] = max(worst_sum.get(rail, 0.0), percent)
            flat.append(f"{rail:5s} {name:9s} {drop * 1000:8.2f} {slice_worst * 1000:9.2f} {total * 1000:8.2f}"
                        f" {percent:7.2f} {'ok' if percent <= flat_limit else 'over'}")
        top_worst = max(drop for name, _, _, drop in top_rails[rail][0] if not re.fullmatch(r"u_slice\d+", name))
        flat.append(f"{rail:5s} {'top':9s} {top_worst * 1000:8.2f} {'':>9s} {top_worst * 1000:8.2f}"
                    f" {100.0 * top_worst / nominal:7.2f} {'ok' if 100.0 * top_worst / nominal <= flat_limit else 'over'}")
    if not (slice_same and top_same):
        flat += ["", "At least one sign-off run was made on another layout than the one reported."]

    for name, lines in (("vxu_slice", slice_lines), ("vxu_top", top_lines), ("flat", flat)):
        (out / name).mkdir(parents=True, exist_ok=True)
        (out / name / "ir.txt").write_text("\n".join(lines) + "\n")
    write_map(top_rails, nominal, top_folder / "layout" / "final.def",
              slice_folder / "layout" / "final.def", out / "vxu_top",
              "Static IR drop of vxu_top at full load (estimate)")
    for name in ("vxu_slice", "vxu_top", "flat"):
        print((out / name / "ir.txt").read_text())


if __name__ == "__main__":
    main()
