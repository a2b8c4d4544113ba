#!/usr/bin/env python3
# ===========================================================================
# xprop_reset.py  Four-state check of control outputs after reset
# ===========================================================================

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

import kit_models
import netlist

ROOT = netlist.ROOT
DATA_OUTPUTS = {"st_data", "scan_out"}
CLOCKS = {"clk": 1.066667, "tck": 10.0}
DIVIDED = {"reg_clk": "clk"}
RESETS = ["rst_n", "reg_rst_n", "trst_n"]
READY_INPUTS = {"s_axi_bready", "s_axi_rready"}
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", re.M)


def fail(message):
    sys.exit(f"xprop_reset: {message}")


def top_ports(files, top):
    for name in files:
        text = Path(name).read_text()
        match = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if match:
            return [(d, w or "", n) for d, w, n in PORT_RE.findall(match.group(1))]
    fail(f"module {top} not found in the RTL")


def netlist_ports(files, top):
    for name in files:
        try:
            modules = netlist.read_verilog(name)
        except (netlist.NetlistError, OSError) as error:
            fail(f"{name}: {error}")
        if top in modules:
            module = modules[top]
            ports = []
            for port, direction in module.ports.items():
                bits = module.bits(port)
                width = f"[{len(bits) - 1}:0]" if bits != [port] else ""
                ports.append((direction, width, port))
            return ports
    fail(f"module {top} not found in the netlists")


def bench_text(top, ports, reset_cycles, check_cycles):
    inputs = [(w, n) for d, w, n in ports if d == "input"]
    controls = [n for d, w, n in ports if d == "output" and n not in DATA_OUTPUTS]
    names = {n for _, n in inputs}
    clocks = {c: period for c, period in CLOCKS.items() if c in names}
    divided = {d: source for d, source in DIVIDED.items() if d in names and source in clocks}
    if "clk" not in names:
        fail(f"{top} has no clk input")

    lines = ["`timescale 1ns/1ps", "module xprop_bench;"]
    for width, name in inputs:
        value = "'1" if name in READY_INPUTS or name in RESETS else "'0"
        lines.append(f"  logic {width} {name} = {value};")
    lines += [f"  wire {w} {n};" for d, w, n in ports if d == "output"]
    lines.append(f"  {top} dut ({', '.join(f'.{n}({n})' for _, _, n in ports)});")
    lines.append("  int cycle = 0;")
    lines.append("  int unknown = 0;")

    # Clocks, with each divided clock rising on every second edge of its source
    for clock, period in clocks.items():
        toggles = " ".join(f"{d} = ~{d};" for d, source in divided.items() if source == clock)
        lines.append(f"  initial forever begin #{period / 2:.6f} {clock} = 1'b1; {toggles} "
                     f"#{period / 2:.6f} {clock} = 1'b0; end")

    # Resets fall after time zero so that asynchronous resets see an edge
    resets = [r for r in RESETS if r in names]
    lines.append("  initial begin")
    lines.append("    #0.1;")
    lines += [f"    {r} = 1'b0;" for r in resets]
    lines.append(f"    repeat ({reset_cycles}) @(negedge clk);")
    lines += [f"    {r} = 1'b1;" for r in resets]
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append("      @(negedge clk);")
    lines.append("      cycle++;")
    for name in controls:
        lines.append(f"      if ($isunknown({name})) begin unknown++; "
                     f"$display(\"XPROP cycle %0d {name} %b\", cycle, {name}); end")
    lines.append("    end")
    lines.append(f"    $display(\"XPROP_DONE %0d cycles, %0d outputs, %0d unknown\", cycle, {len(controls)}, unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", controls


def main():
    parser = argparse.ArgumentParser(
        description="Icarus four-state simulation of the top, as RTL or as netlists: every input at a known "
                    "value, clocks running, rst_n, reg_rst_n and trst_n low for the reset cycles, then every "
                    "output except the data outputs st_data and scan_out must be free of X and Z at each falling "
                    "clk edge for the check cycles. Macros use the models in models/, kit cells models written "
                    "from Liberty.")
    parser.add_argument("files", nargs="*", help="RTL files (default: the files of design.json), or netlists "
                                                 "with --netlist, such as the routed slice and top")
    parser.add_argument("--netlist", action="store_true", help="the files are gate-level netlists")
    parser.add_argument("--top", help="top module (default: design.json)")
    # The TAP's request flop has no reset and is closed only by the core's
    # acknowledge, which crosses to tck and back. Resets are held for about
    # six tck periods, so that a netlist leaves reset with a known request.
    parser.add_argument("--reset-cycles", type=int, default=64)
    parser.add_argument("--check-cycles", type=int, default=100)
    parser.add_argument("--build", default=str(netlist.CHECKS / "xprop"))
    args = parser.parse_args()

    design = json.loads(netlist.DESIGN.read_text())
    top = args.top or design["top"]
    if args.netlist and not args.files:
        fail("--netlist needs the netlist files")
    if args.files:
        files = [str(Path(f).resolve()) for f in args.files]
        if args.netlist:
            files += sorted(str(f) for f in (ROOT / "models").glob("*.v"))
    else:
        files = [f for pattern in design["files"] for f in sorted(glob.glob(str(ROOT / pattern)))]
        files += sorted(glob.glob(str(ROOT / "models" / "*.v")))
    missing = [f for f in files if not Path(f).exists()]
    if not files or missing:
        fail(f"RTL files missing: {missing or 'none given'}")

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Kit cells that the RTL instantiates
    cell_file = build / "kit_cells.v"
    try:
        kit_models.write_models(kit_models.used_cells(files), cell_file)
    except (kit_models.LibraryError, OSError) as error:
        fail(str(error))

    ports = netlist_ports(reversed(args.files), top) if args.netlist else top_ports(files, top)
    bench, controls = bench_text(top, ports, args.reset_cycles, args.check_cycles)
    (build / "xprop_bench.sv").write_text(bench)

    # Compile and run
    image = build / "xprop.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xprop_bench",
               str(cell_file), *files, str(build / "xprop_bench.sv")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        noise = re.compile(r"sorry: constant selects in always_\* processes")
        messages = [l for l in result.stderr.splitlines() if l.strip() and not noise.search(l)]
        if result.returncode != 0:
            fail("Icarus cannot compile the RTL:\n" + "\n".join(messages[:20]))
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    except FileNotFoundError as error:
        fail(f"tool missing: {error}")
    except subprocess.TimeoutExpired as error:
        fail(f"timed out: {error.cmd[0]}")
    (build / "xprop.log").write_text(result.stdout + result.stderr)

    done = re.search(r"XPROP_DONE (\d+) cycles, (\d+) outputs, (\d+) unknown", result.stdout)
    if result.returncode != 0 or not done or int(done.group(1)) != args.check_cycles:
        fail(f"simulation did not finish, see {build / 'xprop.log'}")

    first = {}
    for cycle, name, value in re.findall(r"XPROP cycle (\d+) (\w+) (\S+)", result.stdout):
        first.setdefault(name, (int(cycle), value))
    print(f"xprop_unknown_outputs {len(first)} of {len(controls)} control outputs "
          f"({args.check_cycles} cycles after {args.reset_cycles} reset cycles)")
    for name, (cycle, value) in sorted(first.items()):
        print(f"  {name} unknown from cycle {cycle} ({value})")
    sys.exit(1 if first else 0)


if __name__ == "__main__":
    main()
