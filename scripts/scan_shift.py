#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan shift simulation through every chain
# ===========================================================================

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import kit_models
import netlist

EXTRA_CYCLES = 64
MAX_CHAIN_FLOPS = 1100
SCAN_FLOP = re.compile(r"SDF\w+_ASAP7_75t_")
LOCKUP = re.compile(r"DLL\w+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w+_ASAP7_75t_")
INVERTER = re.compile(r"(CK)?INV\w+_ASAP7_75t_")


def fail(message):
    sys.exit(f"scan_shift: {message}")


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

def next_element(module, loads, pins_of, bit, blocks):
    """The next scan input reached from bit through buffers and inverters."""
    outputs = set(module.bits("scan_out"))
    start = bit
    found = []
    queue = [(bit, 0, 0)]
    seen = set()
    while queue:
        bit, inversions, cells = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            found.append(("out", bit, inversions, cells))
        for cell, inst, pin, index in loads.get(bit, []):
            pins = pins_of[inst][1] if cell != "assign" else None
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", inst, inversions, cells))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("lockup", inst, inversions, cells))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (inst, index), inversions, cells))
            elif cell == "assign":
                queue.append((pin, inversions, cells))
            elif BUFFER.match(cell) and pin == "A":
                queue.append((pins["Y"][0], inversions, cells + 1))
            elif INVERTER.match(cell) and pin == "A":
                queue.append((pins["Y"][0], inversions + 1, cells + 1))
    if len(found) != 1:
        raise netlist.NetlistError(f"scan path from {start} reaches {len(found)} scan inputs: {found[:3]}")
    return found[0]


def trace_chains(module, blocks):
    """Flops, lockups, buffers, inversions and output of each chain of a module."""
    loads = module.load_map()
    pins_of = {inst: (cell, pins) for cell, inst, pins in module.instances}
    chains = {}
    for start in reversed(module.bits("scan_in")):
        bit, flops, lockups, buffers, inversions = start, 0, 0, 0, 0
        for _ in range(100000):
            kind, where, inverted, passed = next_element(module, loads, pins_of, bit, blocks)
            inversions += inverted
            buffers += passed
            if kind == "out":
                break
            if kind == "flop":
                flops += 1
                inversions += 1
                bit = pins_of[where][1]["QN"][0]
            elif kind == "lockup":
                lockups += 1
                bit = pins_of[where][1]["Q"][0]
            else:
                inst, index = where
                inner = blocks[pins_of[inst][0]][index]
                flops += inner["flops"]
                lockups += inner["lockups"]
                buffers += inner["buffers"]
                inversions += inner["inversions"]
                bit = list(reversed(pins_of[inst][1]["scan_out"]))[inner["out"]]
        else:
            raise netlist.NetlistError(f"chain from {start} does not end")
        out_index = list(reversed(module.bits("scan_out"))).index(where)
        chains[len(chains)] = {"start": start, "flops": flops, "lockups": lockups, "buffers": buffers,
                               "inversions": inversions, "out": out_index}
    return chains


def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*\d+\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s*$", line)
        if match:
            rows[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif line.strip() and not line.startswith("chain"):
            fail(f"{path}: unparsed line '{line.strip()}'")
    if not rows:
        fail(f"{path}: no chains")
    return rows


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def bench_text(module, cycles, pattern_file):
    width_in = len(module.bits("scan_in"))
    width_out = len(module.bits("scan_out"))
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1", "trst_n": "1'b1"}
    clocks = [n for n in ("clk", "reg_clk", "tck") if n in module.ports]
    zero = "'0"
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name, direction in module.ports.items():
        width = len(module.bits(name))
        vector = f"[{width - 1}:0] " if module.nets[name] != [name] else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = {held.get(name, zero)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append(f"  logic [{width_in - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    lines.append("      #5;")
    lines += [f"      {c} = 1'b0;" for c in clocks]
    lines.append(f"      $display(\"SCAN %0d %b\", t, scan_out);")
    lines.append("      scan_in = pattern[t];")
    lines.append("      #5;")
    lines += [f"      {c} = 1'b1;" for c in clocks]
    lines.append("    end")
    lines.append("    $display(\"SCAN_DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    if width_out != width_in:
        fail(f"{module.name} has {width_in} scan inputs and {width_out} scan outputs")
    return "\n".join(lines) + "\n"


def simulate(module, chains, sources, build, seed):
    longest = max(c["flops"] for c in chains.values())
    cycles = longest + EXTRA_CYCLES
    width = len(module.bits("scan_in"))
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = build / f"{module.name}_pattern.txt"
    pattern_file.write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in pattern))
    bench = build / f"{module.name}_scan_bench.sv"
    bench.write_text(bench_text(module, cycles, pattern_file))

    image = build / f"{module.name}_scan.vvp"
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_bench", *map(str, sources),
                                 str(bench)], capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            fail("Icarus cannot compile the netlist:\n" + result.stderr[-2000:])
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except FileNotFoundError as error:
        fail(f"tool missing: {error}")
    except subprocess.TimeoutExpired as error:
        fail(f"timed out: {error.cmd[0]}")
    (build / f"{module.name}_scan.log").write_text(result.stdout + result.stderr)
    samples = {int(t): bits[::-1] for t, bits in re.findall(r"^SCAN (\d+) ([01xz]+)$", result.stdout, re.M)}
    if "SCAN_DONE" not in result.stdout or len(samples) != cycles:
        fail(f"simulation of {module.name} did not finish, see {build / (module.name + '_scan.log')}")

    verdicts = {}
    for index, chain in chains.items():
        length, parity = chain["flops"], chain["inversions"] % 2
        errors = 0
        for t in range(length, cycles):
            expected = str(pattern[t - length][index] ^ parity)
            errors += samples[t][chain["out"]] != expected
        verdicts[index] = (errors, cycles - length)
    return verdicts


def level(design, blocks, build, report, seed, sources):
    path = netlist.netlist_of(design)
    modules = netlist.read_verilog(path)
    module = netlist.top_module(modules)
    chains = trace_chains(module, blocks)
    if report:
        expected = read_report(report)
        untraced = sorted(set(expected) - {chain["start"] for chain in chains.values()})
        if untraced:
            fail(f"{report} lists chains that the netlist does not have: {', '.join(untraced)}")
        for chain in chains.values():
            row = expected.get(chain["start"])
            traced = (f"scan_out[{chain['out']}]", chain["flops"], chain["lockups"])
            if row and row != traced:
                fail(f"{chain['start']}: netlist gives {traced}, {report} says {row}")
    cells = kit_models.used_cells([path] + [s for s in sources if str(s).endswith(".v")])
    cell_file = build / f"{module.name}_cells.v"
    kit_models.write_models(cells, cell_file)
    verdicts = simulate(module, chains, [cell_file, *sources, path], build, seed)
    return module, chains, verdicts, path


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a random pattern through every scan chain of a netlist with scan_en and test_mode "
                    "at 1, for the longest chain's length plus 64 cycles, and checks that each chain's "
                    "scan_out gives its input back after exactly as many cycles as the chain has flip-flops, "
                    "inverted when the path has an odd number of inversions (SDFH cells have only QN). "
                    f"A chain over {MAX_CHAIN_FLOPS} flip-flops fails. "
                    "The chain order and inversions are traced in the netlist. With --top, the top is "
                    "simulated with the slice netlist in place of its four instances.")
    parser.add_argument("design", help="Verilog netlist or OpenROAD database of the slice, or of a level")
    parser.add_argument("--top", help="top-level netlist or database, holding instances of the first design")
    parser.add_argument("--report", help="scan chain report of the first design to compare with the netlist")
    parser.add_argument("--top-report", help="scan chain report of the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(netlist.CHECKS / "scan"))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    macros = sorted((netlist.ROOT / "models").glob("*.v"))
    failed = False
    try:
        module, chains, verdicts, path = level(args.design, {}, build, args.report, args.seed, macros)
        runs = [(module, chains, verdicts)]
        if args.top:
            blocks = {module.name: chains}
            runs.append(level(args.top, blocks, build, args.top_report, args.seed, [*macros, path])[:3])
    except (netlist.NetlistError, kit_models.LibraryError, OSError, KeyError, ValueError) as error:
        fail(str(error))

    for module, chains, verdicts in runs:
        passed = 0
        for index, chain in chains.items():
            errors, checked = verdicts[index]
            ok = errors == 0 and chain["flops"] <= MAX_CHAIN_FLOPS
            passed += ok
            polarity = "inverting" if chain["inversions"] % 2 else "direct"
            print(f"{module.name} {chain['start']:14s} -> scan_out[{chain['out']}]  {chain['flops']:5d} flops "
                  f"{chain['lockups']:2d} lockups {chain['buffers']:4d} buffers  {polarity:9s}  "
                  f"{'pass' if ok else f'FAIL ({errors} of {checked} bits wrong, limit {MAX_CHAIN_FLOPS} flops)'}")
        failed |= passed != len(chains)
        print(f"scan_chains_passed {module.name} {passed} of {len(chains)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
