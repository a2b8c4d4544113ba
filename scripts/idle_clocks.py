#!/usr/bin/env python3
# ===========================================================================
# idle_clocks.py  Clock-gate activity in the idle run
# ===========================================================================

import argparse
import glob
import re
import sys
from pathlib import Path

import bench
import kit_models
import netlist
import vcd

DESCRIPTION = """\
Runs the testbench (+test=idle) with a dump and counts, for every clock gate
of the cluster (a scope with the CLK, ENA, SE and GCLK pins of the ICG
cell), the rising clk edges at which ENA or SE is high and the rising edges
of GCLK, inside the idle window that the run prints (idle_start_ns to
idle_end_ns). The queue is empty there, no load arrives and the register
port and the TAP are quiet, so every gate must stay closed: the slices' root
gates (cg_en), their pipe, bus and MBIST engine gates, the queue,
load-buffer, payload, broadcast, completion, store, register-port and TAP
gates. Fails when any gate is enabled or passes an edge there, or when the
root gate of a slice is not found.

Enables are judged at every clk edge, also behind a closed root gate,
because a gate left enabled there clocks its registers whenever the slice
clock runs.

The only exceptions are the gates of CYCLES and IDLE_CYCLES, which count
every cycle of an idle cluster while CNT_EN is set.

With --netlists the bench runs on the routed slice netlist and the top's
netlist (or the top's RTL when only the slice is given), with the Verilator
image that power_ratio.py and macro_enables.py use.
"""

GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
ROOT_GATE = re.compile(r"\.u_slice(\d)\.u_root_icg\.u_icg$")
ALLOWED = re.compile(r"\.u_counters\.g_count\[[01]\]\.u_(low|high)_icg\.u_icg$")
UNITS_PS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}


def fail(message):
    sys.exit(f"idle_clocks: {message}")


def timescale_ps(path):
    """Picoseconds per time unit of the dump."""
    words = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words += line.split()
    if "$timescale" not in words:
        fail(f"{path}: no $timescale in the header")
    text = "".join(words[words.index("$timescale") + 1:words.index("$end", words.index("$timescale"))])
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
    if not match:
        fail(f"{path}: unparsed timescale {text}")
    return int(match.group(1)) * UNITS_PS[match.group(2)]


def find_gates(variables):
    dut = next((p[:-len(".disp_valid")] for p in variables if p.endswith(".dut.disp_valid")), None)
    if dut is None or f"{dut}.clk" not in variables:
        fail("the dump has no dut with clk")
    pins = {}
    for path, (code, _) in variables.items():
        scope, pin = path.rsplit(".", 1)
        if scope.startswith(dut + ".") and pin in GATE_PINS:
            pins.setdefault(scope, {})[pin] = code
    gates = {scope[len(dut) + 1:]: found for scope, found in pins.items() if set(found) == GATE_PINS}
    roots = sorted(int(m.group(1)) for m in (ROOT_GATE.search("." + g) for g in gates) if m)
    if roots != [0, 1, 2, 3]:
        fail(f"found the root gates of slices {roots or 'none'}, expected 0 to 3")
    return gates, variables[f"{dut}.clk"][0]


def count_activity(stream, gates, clock, start, end):
    """clk edges with each gate's enable high, and its GCLK edges, in (start, end]."""
    codes = {clock} | {code for pins in gates.values() for code in pins.values()}
    values = dict.fromkeys(codes, "0")
    enabled = dict.fromkeys(gates, 0)
    edges = dict.fromkeys(gates, 0)
    cycles = 0
    last = None
    for step, (time, changes) in enumerate(vcd.blocks(stream, codes)):
        last = time
        if time > end:
            break
        rose = lambda code: values[code] == "0" and changes.get(code) == "1"
        if step and time > start:
            cycles += rose(clock)
            for gate, pins in gates.items():
                edges[gate] += rose(pins["GCLK"])

                # An unknown enable counts as open
                if rose(clock) and (values[pins["ENA"]] != "0" or values[pins["SE"]] != "0"):
                    enabled[gate] += 1
        values.update(changes)
    if last is None or last < end:
        fail(f"the dump ends at {last} before the window's end at {end}")
    return cycles, enabled, edges


def run_idle(args):
    """Dump of the idle run and its window in ns."""
    try:
        if args.netlists:
            if len(args.netlists) > 2:
                fail("--netlists takes the slice and the top")
            slice_netlist = netlist.netlist_of(args.netlists[0])
            top_netlist = netlist.netlist_of(args.netlists[1]) if len(args.netlists) == 2 else None
            image_build = args.bench_build or netlist.CHECKS / ("gate_bench" if top_netlist else "gate_bench_rtl_top")
            image = bench.gate_image(slice_netlist, top_netlist, image_build)
        else:
            design = bench.design()
            files = [f for pattern in design["files"] for f in sorted(glob.glob(str(netlist.ROOT / pattern)))]
            files += sorted(glob.glob(str(netlist.ROOT / "models" / "*.v")))
            Path(args.build).mkdir(parents=True, exist_ok=True)
            kit_models.write_models(kit_models.used_cells(files), Path(args.build) / "kit_cells.v")
            image = bench.build([Path(args.build) / "kit_cells.v", *files], args.build)
        Path(args.build).mkdir(parents=True, exist_ok=True)
        dump = Path(args.build) / "idle.vcd"
        _, figures = bench.run(image, "+test=idle", dump)
    except (netlist.NetlistError, bench.BenchError, kit_models.LibraryError, OSError) as error:
        fail(str(error))
    if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
        fail("the idle run printed no idle_start_ns or idle_end_ns")
    return dump, figures["idle_start_ns"], figures["idle_end_ns"]


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vcd", help="judge this dump of an idle run instead of running the bench")
    parser.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="idle window of the dump given with --vcd")
    parser.add_argument("--build", default=str(netlist.CHECKS / "idle_clocks"))
    parser.add_argument("--netlists", nargs="+", metavar="NETLIST",
                        help="slice netlist or database, then the top's; the bench runs on them")
    parser.add_argument("--bench-build", help="folder of the netlists' Verilator image, shared with power_ratio.py")
    args = parser.parse_args()

    if args.vcd:
        if not args.window:
            fail("--vcd needs --window")
        dump, start_ns, end_ns = Path(args.vcd), *args.window
    else:
        dump, start_ns, end_ns = run_idle(args)
    if not dump.exists():
        fail(f"{dump} does not exist")
    if end_ns <= start_ns:
        fail(f"empty idle window {start_ns} to {end_ns} ns")

    unit = timescale_ps(dump)
    start, end = round(start_ns * 1000 / unit), round(end_ns * 1000 / unit)
    with open(dump) as stream:
        try:
            gates, clock = find_gates(vcd.read_header(stream))
            cycles, enabled, edges = count_activity(stream, gates, clock, start, end)
        except (vcd.VcdError, ValueError) as error:
            fail(f"{dump}: {error}")
    if cycles < 100:
        fail(f"only {cycles} clk cycles in the idle window")

    print(f"idle window {start_ns:.3f} to {end_ns:.3f} ns, {cycles} clk cycles, {len(gates)} clock gates")
    print(f"{'gate':52s} {'enabled':>7s} {'edges':>6s}")
    active = 0
    for gate in sorted(gates):
        if not (enabled[gate] or edges[gate]):
            continue
        allowed = bool(ALLOWED.search("." + gate))
        active += 0 if allowed else 1
        print(f"{gate:52s} {enabled[gate]:7d} {edges[gate]:6d}  {'counter, CNT_EN set' if allowed else 'FAIL'}")
    print(f"idle_active_gates {active} of {len(gates)}")
    sys.exit(1 if active else 0)


if __name__ == "__main__":
    main()
