#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Floorplan and scan targets of a placed level
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Utilization may grow by this many points from the floorplan's target
# through buffering and repair before placement is done, and by the second
# figure on a routed database, whose clock tree and hold buffers add more
# (over 2,300 hold buffers in the top's spine).
UTILIZATION_GROWTH = 6.0
ROUTED_GROWTH = 15.0
TOLERANCE = 0.05
MAX_CHAIN = 1100


# ---------------------------------------------------------------------------
# Database dump, run inside openroad -python
# ---------------------------------------------------------------------------

def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def next_on_chain(net):
    """The scan load of a net, through any buffers that repair put on it."""
    pending, seen = [net], set()
    while pending:
        current = pending.pop(0)
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return None, bterm.getName()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                return inst, None
            if master.startswith(("BUF", "HB")) and pin == "A":
                pending.append(inst.findITerm("Y").getNet())
    return None, None


def trace_chain(block, bterm):
    elements = []
    seen = set()
    net = bterm.getNet()
    while net is not None:
        inst, end = next_on_chain(net)
        if inst is None:
            return elements, end
        if inst.getName() in seen:
            return elements, "loop"
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        elements.append([inst.getName(), master])
        net = inst.findITerm("QN" if master.startswith("SDFH") else "Q").getNet()
    return elements, None


def dump(db_path, out_path):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    data = {
        "die": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "rows": [box_um(row.getBBox(), dbu) for row in block.getRows()],
        "macros": [],
        "cells": [],
        "cell_area": 0.0,
        "pins": [],
        "obstructions": [],
        "supply_wires": [],
        "signal_layers": [],
        "chains": [],
        "scan_flops": 0,
        "slice_bands": [],
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        bbox = box_um(inst.getBBox(), dbu)
        if master.isBlock():
            data["macros"].append({
                "name": inst.getName(),
                "master": master.getName(),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "box": bbox,
            })
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        else:
            data["cell_area"] += (bbox[2] - bbox[0]) * (bbox[3] - bbox[1])
            data["cells"].append(bbox)
            if master.getName().startswith("SDFH"):
                data["scan_flops"] += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                data["pins"].append({
                    "name": bterm.getName(),
                    "io": bterm.getIoType(),
                    "supply": bterm.getSigType() in ("POWER", "GROUND"),
                    "layer": shape.getTechLayer().getName(),
                    "box": box_um(shape, dbu),
                })
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.isBlock() and master.getName() == os.environ.get("CHECK_BLOCK_MASTER"):
                blocked = sorted((box.yMin() / dbu, box.yMax() / dbu) for box in master.getObstructions()
                                 if box.getTechLayer().getName() == "M6")
                start = 0.0
                for low, high in blocked:
                    if low > start:
                        data["slice_bands"].append([start, low])
                    start = high
                if start < master.getHeight() / dbu:
                    data["slice_bands"].append([start, master.getHeight() / dbu])
    for obstruction in block.getObstructions():
        bbox = obstruction.getBBox()
        data["obstructions"].append({"layer": bbox.getTechLayer().getName(), "box": box_um(bbox, dbu)})
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia():
                        continue
                    data["supply_wires"].append({
                        "net": net.getName(),
                        "layer": wire.getTechLayer().getName(),
                        "box": box_um(wire, dbu),
                    })
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layers.add(decoder.getLayer().getName())
    data["signal_layers"] = sorted(layers)
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_in") and bterm.getIoType() == "INPUT":
            elements, end = trace_chain(block, bterm)
            if elements:
                data["chains"].append({"input": bterm.getName(), "output": end, "elements": elements})
    Path(out_path).write_text(json.dumps(data))


# ---------------------------------------------------------------------------
# Settings and limits
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            words = value[1:-1].split()
            settings[name] = words if len(words) != 1 else words[0]
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_common(data, settings, limits, report):
    die = data["die"]
    for macro in data["macros"]:
        box = macro["box"]
        inside = box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and box[2] <= die[2] + 1e-6 and box[3] <= die[3] + 1e-6
        report.check(inside and macro["status"] in ("FIRM", "LOCKED"),
                     f"macro {macro['name']} fixed inside the die")

    top_layer = limits["routing"]["top_layer"]
    report.check(settings["max_layer"] == top_layer,
                 f"flow's top routing layer {settings['max_layer']} is the limit's {top_layer}")
    used = [layer_number(name) for name in data["signal_layers"]] + \
           [layer_number(pin["layer"]) for pin in data["pins"] if not pin["supply"]]
    report.check(max(used, default=0) <= layer_number(top_layer),
                 f"signal wires and pins stay at or below {top_layer}")
    supply_top = limits["routing"].get("top_supply_layer", top_layer)
    highest = max((layer_number(w["layer"]) for w in data["supply_wires"]), default=0)
    report.check(highest <= layer_number(supply_top), f"supply wires stay at or below {supply_top}")


def read_chain_report(path):
    """Flops of each chain by its scan input, from a scan_chains.txt report."""
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}: unreadable line '{line}'")
        lengths[words[1]] = int(words[3])
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    return lengths


def check_chains(data, settings, report, chain_report=None):
    chains = data["chains"]
    count = int(settings["scan_chains"])
    report.check(len(chains) == count, f"{len(chains)} scan chains traced, {count} planned")
    lengths = [sum(1 for e in chain["elements"] if e[1].startswith("SDFH")) for chain in chains]
    report.check(all(chain["output"] and chain["output"].startswith("scan_out") for chain in chains),
                 "every chain runs from a scan input to a scan output")
    if lengths:
        report.check(max(lengths) <= MAX_CHAIN, f"longest chain {max(lengths)} flops, limit {MAX_CHAIN}")
        if chain_report is None:
            report.check(max(lengths) - min(lengths) <= 1,
                         f"chains balanced ({min(lengths)} to {max(lengths)} flops)")
        else:
            # An ECO adds whole clock branches to some chains, so each chain
            # is held to the length that the ECO's chain report gives
            for chain, length in zip(chains, lengths):
                planned = chain_report.get(chain["input"])
                report.check(planned == length,
                             f"chain from {chain['input']}: {length} flops, chain report {planned}")
    report.check(sum(lengths) == data["scan_flops"],
                 f"{sum(lengths)} of {data['scan_flops']} scan flops are on a chain")
    unscanned = re.compile(settings["unscanned_flops"])
    ends = [chain["elements"][-1][0] for chain in chains if chain["elements"]]
    report.check(not any(unscanned.search(name) for name in ends), "no chain ends on a synchronizer stage")


def check_slice(data, settings, report):
    die, core = data["die"], data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area(m["box"]) for m in data["macros"])
    utilization = 100.0 * (data["cell_area"] + macro_area) / core_area
    target = 100.0 * settings["core_utilization"]
    report.check(target - 1.0 <= utilization <= target + settings["growth"],
                 f"utilization {utilization:.1f}% against a floorplan target of {target:.1f}%")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report.check(abs(aspect - settings["aspect_ratio"]) <= 0.02 * settings["aspect_ratio"],
                 f"outline {width:.3f} x {height:.3f} um, long edge upright at {aspect:.3f}")

    # Register-file columns
    even = sorted((m for m in data["macros"] if re.search(r"even", m["name"])), key=lambda m: -m["box"][1])
    odd = sorted((m for m in data["macros"] if re.search(r"odd", m["name"])), key=lambda m: -m["box"][1])
    report.check(len(even) == 3 and len(odd) == 3, f"{len(even)} even and {len(odd)} odd register-file copies")
    report.check(all(m["orient"] == "MY" and abs(m["box"][0] - die[0]) <= TOLERANCE for m in even),
                 "even copies flush with the outer edge, pins facing the datapath (MY)")
    report.check(all(m["orient"] == "R0" and abs(m["box"][2] - die[2]) <= TOLERANCE for m in odd),
                 "odd copies flush with the spine-facing edge, pins facing the datapath (R0)")
    for column, name in ((even, "even"), (odd, "odd")):
        if not column:
            continue
        report.check(die[3] - column[0]["box"][3] <= TOLERANCE, f"{name} column flush with the north edge")
        gaps = [upper["box"][1] - lower["box"][3] for upper, lower in zip(column, column[1:])]
        report.check(all(-1e-6 <= gap <= TOLERANCE for gap in gaps), f"{name} column abutted")
    column_bottom = min((m["box"][1] for m in even + odd), default=0.0)
    report.check(column_bottom - die[1] >= settings["min_pin_band"],
                 f"south band of {column_bottom - die[1]:.2f} um for pins and taps")

    # Keep-outs around the macros: rows always, cells once they are legal
    halo_pin, halo_edge = settings["macro_halo_pins"], settings["macro_halo_edge"]
    row_heights = {round(row[1], 3) for row in data["rows"]}
    legal = all(round(cell[1], 3) in row_heights for cell in data["cells"])
    rows_inside, cells_inside = 0, 0
    for macro in even + odd:
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] == "MY":
            zone = [x0, y0 - halo_edge, x1 + halo_pin, y1 + halo_edge]
        else:
            zone = [x0 - halo_pin, y0 - halo_edge, x1, y1 + halo_edge]
        inner = [zone[0] + 1e-3, zone[1] + 1e-3, zone[2] - 1e-3, zone[3] - 1e-3]
        rows_inside += sum(1 for row in data["rows"] if overlaps(row, inner))
        if legal:
            cells_inside += sum(1 for cell in data["cells"] if overlaps(cell, inner))
    report.check(rows_inside == 0, f"no row inside a macro keep-out ({rows_inside} found)")
    if legal:
        report.check(cells_inside == 0, f"no cell inside a macro keep-out ({cells_inside} found)")
    else:
        print("NOTE  cells are not legalized yet, so keep-outs are judged by the rows alone")

    # M6 bands; the pins' end keep-outs are the short obstructions
    bands = sorted(o["box"] for o in data["obstructions"]
                   if o["layer"] == "M6" and o["box"][2] - o["box"][0] > 0.5 * width)
    expected = []
    y = settings["band_offset"]
    while y < height:
        expected.append((y, min(y + settings["band_height"], height)))
        y += settings["band_period"]
    matched = len(bands) == len(expected) and all(
        abs(b[1] - e[0]) <= TOLERANCE and abs(b[3] - e[1]) <= TOLERANCE and b[0] <= die[0] and b[2] >= die[2]
        for b, e in zip(bands, expected))
    report.check(matched, f"{len(bands)} M6 bands across the slice as set ({len(expected)} expected)")
    share = sum(b[3] - b[1] for b in bands) / height
    report.check(share >= 1 / 3 - 0.01, f"M6 share left to the top {100 * share:.1f}%")
    in_band = [w for w in data["supply_wires"] if w["layer"] == "M6" and any(overlaps(w["box"], b) for b in bands)]
    report.check(not in_band, f"no M6 strap inside a band ({len(in_band)} found)")
    m6_straps = [w for w in data["supply_wires"] if w["layer"] == "M6" and w["box"][2] - w["box"][0] > 0.5 * width]
    report.check(len(m6_straps) >= 2, f"{len(m6_straps)} M6 supply straps")

    # Pins
    signal_pins = [p for p in data["pins"] if not p["supply"]]
    off_edge = [p["name"] for p in signal_pins if abs(p["box"][2] - die[2]) > 1e-3]
    report.check(not off_edge, f"every signal pin on the spine-facing edge ({len(off_edge)} elsewhere)")
    keepouts = [o["box"] for o in data["obstructions"] if o["box"][2] - o["box"][0] < 0.5 * width]
    bare = [p["name"] for p in signal_pins
            if not any(o["layer"] == p["layer"] and abs(o["box"][2] - p["box"][0]) <= TOLERANCE
                       and o["box"][1] >= p["box"][1] - TOLERANCE and o["box"][3] <= p["box"][3] + TOLERANCE
                       for o in data["obstructions"])]
    report.check(not bare and len(keepouts) >= len(signal_pins),
                 f"an end keep-out at every signal pin ({len(bare)} without)")
    m6_in_band = [p["name"] for p in signal_pins if p["layer"] == "M6" and any(overlaps(p["box"], b) for b in bands)]
    report.check(not m6_in_band, f"no M6 pin inside a band ({len(m6_in_band)} found)")
    m4_outside = [p["name"] for p in signal_pins if p["layer"] == "M4" and p["box"][3] > column_bottom]
    report.check(not m4_outside, f"M4 pins inside the south band ({len(m4_outside)} outside)")
    wrong_layer = [p["name"] for p in signal_pins if p["layer"] not in ("M4", "M6")]
    report.check(not wrong_layer, "signal pins on M4 and M6 only")
    clock = [p for p in signal_pins if p["name"] == settings["clock_port"]]
    middle = (die[1] + die[3]) / 2
    report.check(len(clock) == 1 and abs((clock[0]["box"][1] + clock[0]["box"][3]) / 2 - middle) <= 2.0,
                 "clock pin at the middle of the pin edge")
    supply_pins = {p["layer"] for p in data["pins"] if p["supply"]}
    report.check(supply_pins == {"M6"}, f"supply pins on {sorted(supply_pins)}")

    # No rows under the macros
    covered = sum(1 for row in data["rows"] for m in even + odd if overlaps(row, m["box"]))
    report.check(covered == 0, f"no row under a macro ({covered} found)")


def check_top(data, settings, report):
    die = data["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    slices = {int(re.search(r"(\d+)$", m["name"]).group(1)): m
              for m in data["macros"] if m["master"] == settings["slice_master"]}
    report.check(sorted(slices) == [0, 1, 2, 3], f"four slices placed ({sorted(slices)})")
    if sorted(slices) != [0, 1, 2, 3]:
        return
    slice_width = slices[0]["box"][2] - slices[0]["box"][0]

    # Slice columns
    west_ok = all(slices[k]["orient"] == "R0" and abs(slices[k]["box"][0] - die[0]) <= TOLERANCE for k in (0, 1))
    east_ok = all(slices[k]["orient"] == "MY" and abs(slices[k]["box"][2] - die[2]) <= TOLERANCE for k in (2, 3))
    report.check(west_ok, "slices 0 and 1 in the west column, pin edges facing the spine (R0)")
    report.check(east_ok, "slices 2 and 3 in the east column, mirrored to face the spine (MY)")
    rows_ok = all(slices[k]["box"][1] < slices[k + 1]["box"][1] for k in (0, 2))
    report.check(rows_ok, "even slices south, odd slices north")
    channels = [slices[k + 1]["box"][1] - slices[k]["box"][3] for k in (0, 2)]
    report.check(all(0 <= c <= settings["max_channel"] for c in channels),
                 f"channels between slices {', '.join(f'{c:.2f}' for c in channels)} um, limit {settings['max_channel']}")
    spine = [die[0] + slice_width, die[2] - slice_width]
    in_channel = 0
    for k in (0, 2):
        channel = [slices[k]["box"][0], slices[k]["box"][3], slices[k]["box"][2], slices[k + 1]["box"][1]]
        in_channel += sum(1 for cell in data["cells"] if overlaps(cell, channel))
        in_channel += sum(1 for row in data["rows"] if overlaps(row, channel))
    report.check(in_channel == 0, f"channels blocked for cells and rows ({in_channel} found)")

    # Spine utilization
    spine_macros = [m for m in data["macros"] if m["master"] != settings["slice_master"]]
    spine_area = (spine[1] - spine[0] - 2 * settings["slice_gap"]) * (data["core"][3] - data["core"][1])
    utilization = 100.0 * (data["cell_area"] + sum(area(m["box"]) for m in spine_macros)) / spine_area
    limit = 100.0 * settings["max_spine_utilization"]
    report.check(utilization <= limit + settings["growth"],
                 f"spine utilization {utilization:.1f}% against a floorplan limit of {limit:.1f}%")
    report.check(abs(width - settings["die_width"]) <= TOLERANCE,
                 f"outline {width:.3f} um wide, as set ({settings['die_width']:.3f} um)")
    outside = sum(1 for cell in data["cells"] if cell[0] < spine[0] - 1e-3 or cell[2] > spine[1] + 1e-3)
    report.check(outside == 0, f"every top cell in the spine ({outside} outside)")

    # Spine macros
    centre = (spine[0] + spine[1]) / 2
    for macro in spine_macros:
        box = macro["box"]
        inside = box[0] >= spine[0] - 1e-6 and box[2] <= spine[1] + 1e-6
        west = (box[0] + box[2]) / 2 < centre
        facing = macro["orient"] == ("MY" if west else "R0")
        report.check(inside and facing, f"{macro['master']} {macro['name']} in the spine, pins facing its centre")
    load_buffers = {int(re.search(r"\[(\d+)\\?\]", m["name"]).group(1)): m
                    for m in spine_macros if m["master"] == settings["load_buffer"]}
    beside = all(overlaps([spine[0] - 1, m["box"][1], spine[1] + 1, m["box"][3]],
                          [slices[k]["box"][0], slices[k]["box"][1], slices[k]["box"][2], slices[k]["box"][3]])
                 and ((m["box"][0] + m["box"][2]) / 2 < centre) == (k < 2)
                 for k, m in load_buffers.items())
    report.check(len(load_buffers) == 4 and beside, "load-buffer macro k beside slice k")

    # Pins
    bands = []
    for k in (0, 1):
        for low, high in data["slice_bands"]:
            bands.append((slices[k]["box"][1] + low, slices[k]["box"][1] + high))
    signal_pins = [p for p in data["pins"] if not p["supply"]]

    def side(pin):
        box = pin["box"]
        if abs(box[0] - die[0]) <= 1e-3:
            return "west"
        if abs(box[2] - die[2]) <= 1e-3:
            return "east"
        if abs(box[3] - die[3]) <= 1e-3:
            return "north"
        if abs(box[1] - die[1]) <= 1e-3:
            return "south"
        return "none"

    def in_bands(pin):
        middle = (pin["box"][1] + pin["box"][3]) / 2
        return any(low <= middle <= high for low, high in bands)

    def in_spine(pin):
        return spine[0] <= pin["box"][0] and pin["box"][2] <= spine[1]

    for prefix, edge in (("ld_", "west"), ("st_", "east")):
        group = [p for p in signal_pins if p["name"].startswith(prefix)]
        wrong = [p["name"] for p in group if side(p) != edge or p["layer"] != "M6" or not in_bands(p)]
        report.check(group and not wrong, f"{len(group)} {prefix} pins on the {edge} edge in the M6 bands ({len(wrong)} not)")
    for prefixes, edge in ((("disp_", "cmpl_"), "north"),):
        group = [p for p in signal_pins if p["name"].startswith(prefixes)]
        wrong = [p["name"] for p in group if side(p) != edge or not in_spine(p)]
        report.check(group and not wrong, f"{len(group)} disp_ and cmpl_ pins on the north edge at the spine ({len(wrong)} not)")
    rest = [p for p in signal_pins if not p["name"].startswith(("ld_", "st_", "disp_", "cmpl_"))]
    wrong = [p["name"] for p in rest if side(p) != "south" or not in_spine(p)]
    report.check(rest and not wrong, f"{len(rest)} register, test, scan, clock and reset pins on the south edge at the spine ({len(wrong)} not)")

    # Mesh straps under every bump of each rail, on M9 along x and M8 along y
    pitch = settings["bump_pitch"]
    reach = settings["bump_pad"] / 2
    for net, key in (("VDD", "vdd_bump"), ("VSS", "vss_bump")):
        first = [float(value) for value in settings[key]]
        for layer, axis in (("M9", 0), ("M8", 1)):
            centres = sorted({round((w["box"][axis] + w["box"][axis + 2]) / 2, 3)
                              for w in data["supply_wires"] if w["layer"] == layer and w["net"] == net})
            limit = die[2] if axis == 0 else die[3]
            lines = [first[axis] + i * pitch for i in range(int(limit // pitch) + 1)
                     if first[axis] + i * pitch < limit]
            bare = [line for line in lines if not any(abs(line - x) <= reach for x in centres)]
            report.check(lines and not bare,
                         f"{net} {layer} straps under the pads of every bump line ({len(bare)} of {len(lines)} without)")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vxu_slice", "vxu_top"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--chain-report", help="hold each chain to this report's length, not to balance")
    args = parser.parse_args()

    settings_path = Path(args.settings or ROOT / "flow" / args.level / "settings.tcl")
    limits_path = ROOT / "signoff" / f"{args.level}.limits.toml"
    settings = read_settings(settings_path)
    settings["growth"] = ROUTED_GROWTH if args.routed else UTILIZATION_GROWTH
    limits = tomllib.loads(limits_path.read_text())
    if not Path(args.db).is_file():
        raise FileNotFoundError(f"no database at {args.db}")

    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "dump.json"
        environment = dict(os.environ, CHECK_DB=str(Path(args.db).resolve()), CHECK_OUT=str(out),
                           CHECK_BLOCK_MASTER=str(settings.get("slice_master", "")))
        result = subprocess.run(["openroad", "-python", "-exit", __file__], env=environment,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not out.is_file():
            raise RuntimeError(f"database dump failed:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        data = json.loads(out.read_text())

    report = Report()
    print(f"{args.level}: {args.db} against {settings_path}")
    check_common(data, settings, limits, report)
    check_chains(data, settings, report, read_chain_report(args.chain_report) if args.chain_report else None)
    if args.level == "vxu_slice":
        check_slice(data, settings, report)
    else:
        check_top(data, settings, report)
    print(f"{report.failures} failures")
    return 1 if report.failures else 0


def inside_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


if __name__ == "__main__":
    if inside_openroad():
        dump(os.environ["CHECK_DB"], os.environ["CHECK_OUT"])
    else:
        try:
            sys.exit(main())
        except Exception as error:
            print(f"FAIL  the check could not run: {error}")
            sys.exit(1)
