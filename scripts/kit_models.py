#!/usr/bin/env python3
# ===========================================================================
# kit_models.py  Zero-delay Verilog models of ASAP7 cells from Liberty
# ===========================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
GROUP_RE = re.compile(r"^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)")
ATTR_RE = re.compile(r"^\s*([\w]+)\s*:\s*\"?([^\";]*)\"?\s*;")


class LibraryError(Exception):
    pass


def flavour(cell):
    for suffix, vt in FLAVOURS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def library_files(vt):
    files = []
    for group in LIB_GROUPS:
        found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
        if not found:
            raise LibraryError(f"no {group} {vt} TT Liberty under {LIB_DIR}")
        files.append(found[0])
    return files


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

def read_library(path, wanted):
    cells = {}
    depth = 0
    cell = None
    group = None
    with open_text(path) as text:
        for line in text:
            if depth == 1:
                match = CELL_RE.match(line)
                if match and match.group(1) in wanted:
                    cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                    cells[match.group(1)] = cell
            elif depth == 2 and cell is not None:
                match = GROUP_RE.match(line)
                if match:
                    kind, args = match.groups()
                    names = [a.strip() for a in args.split(",")]
                    if kind == "pin":
                        group = {"direction": None, "function": None}
                        cell["pins"][names[0]] = group
                    elif kind in ("ff", "latch"):
                        group = {"vars": names}
                        cell[kind] = group
                    else:
                        group = None
                else:
                    attr = ATTR_RE.match(line)
                    if attr and attr.group(1) == "clock_gating_integrated_cell":
                        cell["icg"] = attr.group(2).strip()
            elif depth == 3 and group is not None:
                attr = ATTR_RE.match(line)
                if attr:
                    group[attr.group(1)] = attr.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None
    return cells


def expression(text):
    if not re.fullmatch(r"[\w\s()!*+^|&']+", text):
        raise LibraryError(f"unsupported Liberty expression '{text}'")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise LibraryError(f"unsupported clear or preset '{text}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# ---------------------------------------------------------------------------
# Model writer
# ---------------------------------------------------------------------------

def cell_module(name, cell):
    pins = {p: g for p, g in cell["pins"].items() if g.get("direction") in ("input", "output")}
    ports = [f"{g['direction']} {p}" for p, g in pins.items()]
    lines = [f"module {name} ({', '.join(ports)});"]

    state = []
    if cell["ff"]:
        ff = cell["ff"]
        first, second = ff["vars"]
        events = ["posedge " + ff["clocked_on"]] if not ff["clocked_on"].startswith("!") \
            else ["negedge " + ff["clocked_on"][1:]]
        body = f"{first} <= {expression(ff['next_state'])};"
        if "preset" in ff:
            events.append(edge(ff["preset"]))
            body = f"if ({expression(ff['preset'])}) {first} <= 1'b1; else {body}"
        if "clear" in ff:
            events.append(edge(ff["clear"]))
            body = f"if ({expression(ff['clear'])}) {first} <= 1'b0; else {body}"
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  always @({' or '.join(events)}) {body}"]
        state = [first, second]
    elif cell["latch"]:
        latch = cell["latch"]
        first, second = latch["vars"]
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  always @* if ({expression(latch['enable'])}) {first} <= {expression(latch['data_in'])};"]
        state = [first, second]
    elif cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise LibraryError(f"{name}: clock gate style {cell['icg']} not modelled")
        roles = {}
        for pin, group in cell["pins"].items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if group.get(role) == "true":
                    roles[role] = pin
        # Enable and test enable pass a latch that is open while the clock is low
        lines += ["  reg IQ;",
                  f"  always @* if (~{roles['clock_gate_clock_pin']}) "
                  f"IQ <= {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};"]
        state = ["IQ"]

    for pin, group in pins.items():
        if group["direction"] != "output":
            continue
        function = group.get("function") or group.get("state_function")
        if function is None:
            raise LibraryError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(names, path):
    # Taps, fillers and decaps have no Liberty and no signal pins
    physical = {n for n in names if PHYSICAL.match(n)}
    wanted = {}
    for name in sorted(set(names) - physical):
        vt = flavour(name)
        if vt is None:
            raise LibraryError(f"cell {name} is not an ASAP7 standard cell")
        wanted.setdefault(vt, set()).add(name)

    found = {}
    for vt, cells in wanted.items():
        for lib in library_files(vt):
            found.update(read_library(lib, cells))
    missing = sorted(set(names) - physical - set(found))
    if missing:
        raise LibraryError(f"no Liberty for {', '.join(missing)}")

    text = "`timescale 1ns/1ps\n"
    text += "".join(cell_module(name, found[name]) for name in sorted(found))
    text += "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical))
    # Rewritten only on a change, so that builds that read it stay current
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return len(found) + len(physical)


def used_cells(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 cells that netlists use.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("cells", nargs="*")
    args = parser.parse_args()
    try:
        count = write_models(set(args.cells) | used_cells(args.netlist), args.out)
    except (LibraryError, OSError) as error:
        sys.exit(f"kit_models: {error}")
    print(f"kit_models: {count} cells written to {args.out}")


if __name__ == "__main__":
    main()
