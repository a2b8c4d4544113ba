#!/usr/bin/env python3
# ===========================================================================
# macro_enables.py  Macro enables against accesses in the bench runs
# ===========================================================================

import argparse
import glob
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench
import kit_models
import netlist
import vcd

DESCRIPTION = """\
Runs the testbench on the RTL under Verilator with a dump, once for each of
the runs full_load, partial_load, mixed (seed 1) and mbist, and counts, at
each rising edge of each macro's clock, the cycles in which ren_in or wen_in
is high against the cycles with an access. Fails when a macro is enabled in
a cycle with no access in any run.

An access is defined from the specification's pipeline and the operation
table of the interface specification:

  register-file copy p of a half, slice k
    read:  the operation in BC (iss_valid at the slice's pins) reads source p
           (a always, b except ABS, MOV and store data, c for SEL and dot
           product) and that source's register lies in the copy's half
  payload macros
    read:  the operation picked reaches the slices' iss_ registers two
           cycles later (the payload read in PA is decoded in PD)
  load-buffer macro k
    read:  slice k sees ldw_valid two cycles later (read in cycle 5,
           registered into ldw_ in cycle 6)
  every macro
    write: wen_in with at least one wmask_in bit set; payload and load-buffer
           writes must also match the disp_ and ld_ transfers in number

A read counts as an access even when the bypass then replaces every element
of it. While the macro's MBIST select is high the enables are the engine's.
A read is then an access only when the engine compares its data in the next
cycle (the engine's compare_valid register), or when it falls on the edge at
which a core reset (rst_n at the slices' pins) stops the run. A write needs
a mask bit as above.

With --netlists the bench runs on the routed slice netlist and the top's
netlist (or the top's RTL when only the slice is given). The wrappers are
flattened there, so the select and the compare are read from the registers
of the MBIST engine of the macro's level.
"""

SLICE_MACRO = re.compile(r"\.u_slice(\d)\.u_rf\.g_port\[(\d)\]\.u_(even|odd)\.u_macro$")
PAYLOAD_MACRO = re.compile(r"\.u_payload\.g_macro\[(\d)\]\.u_rf\.u_macro$")
LBUF_MACRO = re.compile(r"\.u_lbuf\.g_macro\[(\d)\]\.u_rf\.u_macro$")
MACRO_PINS = ["rclk", "wclk", "ren_in", "wen_in", "wmask_in"]
SLICE_PINS = ["rst_n", "iss_valid", "iss_class", "iss_op", "iss_src0", "iss_src1", "iss_src2", "ldw_valid"]
TOP_PINS = ["clk", "rst_n", "disp_valid", "disp_ready", "ld_valid", "ld_ready"]
ENGINES = {"rf": "u_rf.u_mbist", "payload": "u_pl_mbist", "lbuf": "u_lb_mbist"}
ALU_ABS, ALU_MOV, ALU_SEL = 13, 14, 12
CLASS_ALU, CLASS_MUL, CLASS_DOT = 0, 1, 2
RUNS = {
    "full_load":    "+test=full_load",
    "partial_load": "+test=partial_load",
    "mixed_1":      "+test=mixed +seed=1",
    "mbist":        "+test=mbist",
}


def fail(message):
    sys.exit(f"macro_enables: {message}")


def reads_source(port, klass, op):
    if port == 0:
        return True
    if port == 1:
        return klass in (CLASS_MUL, CLASS_DOT) or (klass == CLASS_ALU and op not in (ALU_ABS, ALU_MOV))
    return klass == CLASS_DOT or (klass == CLASS_ALU and op == ALU_SEL)


def find_signals(variables):
    dut = next((p[:-len(".disp_valid")] for p in variables if p.endswith(".dut.disp_valid")), None)
    if dut is None:
        fail("the dump has no dut")
    macros = {}
    for path in variables:
        if not path.endswith(".u_macro.ren_in"):
            continue
        scope = path[:-len(".ren_in")]
        for pattern, kind in ((SLICE_MACRO, "rf"), (PAYLOAD_MACRO, "payload"), (LBUF_MACRO, "lbuf")):
            match = pattern.search(scope)
            if match:
                macros[scope] = (kind, match.groups())
    if len(macros) != 30:
        fail(f"found {len(macros)} macros in the dump, expected 30")

    signals = {}
    inverted = set()
    for scope, (kind, _) in macros.items():
        for pin in MACRO_PINS:
            signals[(scope, pin)] = f"{scope}.{pin}"
        for name in ("mbist_sel", "compare_valid"):
            signals[(scope, name)], invert = engine_signal(scope, kind, name, variables)
            if invert:
                inverted.add((scope, name))
    for k in range(4):
        for pin in SLICE_PINS:
            signals[(k, pin)] = f"{dut}.u_slice{k}.{pin}"
    for pin in TOP_PINS:
        signals[("top", pin)] = f"{dut}.{pin}"
    missing = [path for path in signals.values() if path not in variables]
    if missing:
        fail(f"signals missing from the dump: {', '.join(missing[:5])}")
    return macros, {key: variables[path][0] for key, path in signals.items()}, inverted


def engine_signal(scope, kind, name, variables):
    """A register of the macro's MBIST engine, and whether the signal is its inverse."""
    level = scope[:scope.index(".u_rf.")] if kind == "rf" else scope[:scope.rindex(".u_" + kind)]
    prefix = f"{level}.{ENGINES[kind]}.{name}"
    if name == "mbist_sel" and scope.rsplit(".", 1)[0] + ".mbist_sel" in variables:
        return scope.rsplit(".", 1)[0] + ".mbist_sel", False
    if prefix in variables:
        return prefix, False

    # Netlist: the register's flop, whose only output is QN
    found = sorted(path for path in variables if path.startswith(prefix + "$") and path.endswith(".QN")
                   and path.count(".") == prefix.count(".") + 1)
    if len(found) != 1:
        fail(f"found {len(found)} {name} registers for {scope} under {prefix}")
    return found[0], True


def sample(stream, codes, inverted):
    """Values before each rising clk edge, and the macro clocks that rose."""
    wanted = set(codes.values())
    clocks = {key: code for key, code in codes.items() if key[1] in ("rclk", "wclk")}
    engine = {key for key in codes if key[1] in ("mbist_sel", "compare_valid")}
    values = {code: "0" for code in wanted}
    cycles = []
    powered = False
    for step, (_, changes) in enumerate(vcd.blocks(stream, wanted)):
        rose = lambda code: values[code] == "0" and changes.get(code, "0") == "1"

        # Registers hold arbitrary values until the power-up reset, so the
        # count starts when rst_n first rises
        powered |= step > 0 and rose(codes[("top", "rst_n")])
        if powered and rose(codes[("top", "clk")]):
            state = {key: vcd.as_int(values[code]) for key, code in codes.items()}
            # An unknown select counts as functional and an unknown compare as
            # none, so every enable then needs an access
            for key in engine:
                state[key] = int(values[codes[key]] == ("0" if key in inverted else "1"))
            state["edges"] = {key for key, code in clocks.items() if rose(code)}
            cycles.append(state)
        values.update(changes)
    return cycles


TALLY = ["read_en", "read_used", "read_idle", "read_missed", "write_en", "write_data", "write_idle",
         "mbist_cycles", "mbist_read", "mbist_read_idle", "mbist_write", "mbist_write_idle"]


def count(macros, cycles):
    rows = []
    transfers = {"payload": sum(c[("top", "disp_valid")] & c[("top", "disp_ready")] for c in cycles),
                 "lbuf": sum(c[("top", "ld_valid")] & c[("top", "ld_ready")] for c in cycles)}
    for scope, (kind, groups) in sorted(macros.items(), key=lambda m: (m[1][0], m[1][1])):
        tally = dict.fromkeys(TALLY, 0)
        for t, cycle in enumerate(cycles[:-2]):
            read = cycle[(scope, "ren_in")] and (scope, "rclk") in cycle["edges"]
            write = cycle[(scope, "wen_in")] and (scope, "wclk") in cycle["edges"]
            data = cycle[(scope, "wmask_in")] != 0

            if cycle[(scope, "mbist_sel")]:
                # A core reset stops a run at the edge of a read that the engine
                # had already issued, and clears the compare that would use it
                cut = t > 0 and cycles[t - 1][(0, "rst_n")] and not cycle[(0, "rst_n")]
                compared = cycles[t + 1][(scope, "compare_valid")] or cut
                tally["mbist_cycles"] += 1
                tally["mbist_read"] += bool(read)
                tally["mbist_read_idle"] += bool(read and not compared)
                tally["mbist_write"] += bool(write)
                tally["mbist_write_idle"] += bool(write and not data)
                continue

            if kind == "rf":
                slice_index, port, half = int(groups[0]), int(groups[1]), groups[2]
                source = cycle[(slice_index, f"iss_src{port}")]
                used = cycle[(slice_index, "iss_valid")] and \
                    reads_source(port, cycle[(slice_index, "iss_class")], cycle[(slice_index, "iss_op")]) and \
                    (source & 1) == (1 if half == "odd" else 0)
            elif kind == "payload":
                used = cycles[t + 2][(0, "iss_valid")]
            else:
                used = cycles[t + 2][(int(groups[0]), "ldw_valid")]

            tally["read_en"] += bool(read)
            tally["read_used"] += bool(read and used)
            tally["read_idle"] += bool(read and not used)
            tally["read_missed"] += bool(used and not read)

            if write:
                tally["write_en"] += 1
                tally["write_data"] += data
                tally["write_idle"] += not data
        if kind in transfers and tally["write_en"] != transfers[kind]:
            tally["write_idle"] += abs(tally["write_en"] - transfers[kind])
        rows.append((scope.split(".dut.", 1)[-1], tally))
    return rows, transfers


def judge(name, dump):
    """Print the table of one run; returns its count of enables without an access."""
    if not dump.exists():
        fail(f"{dump} does not exist")
    with open(dump) as stream:
        try:
            macros, codes, inverted = find_signals(vcd.read_header(stream))
            cycles = sample(stream, codes, inverted)
        except (vcd.VcdError, ValueError) as error:
            fail(f"{dump}: {error}")
    if len(cycles) < 100:
        fail(f"{dump}: only {len(cycles)} clk cycles after the power-up reset")

    rows, transfers = count(macros, cycles)
    print(f"run {name}: {len(cycles)} clk cycles, {transfers['payload']} disp_ transfers, "
          f"{transfers['lbuf']} ld_ transfers")
    print(f"{'macro':44s} {'ren':>5s} {'used':>5s} {'idle':>5s} {'miss':>5s} {'wen':>5s} {'data':>5s} {'idle':>5s}"
          f" {'mbist':>6s} {'ren':>5s} {'idle':>5s} {'wen':>5s} {'idle':>5s}")
    idle = {"functional": 0, "mbist": 0}
    for macro, tally in rows:
        idle["functional"] += tally["read_idle"] + tally["write_idle"]
        idle["mbist"] += tally["mbist_read_idle"] + tally["mbist_write_idle"]
        print(f"{macro:44s} " + " ".join(f"{tally[key]:5d}" for key in TALLY[:7])
              + f" {tally['mbist_cycles']:6d} " + " ".join(f"{tally[key]:5d}" for key in TALLY[8:]))
    print(f"macro_idle_enables {name} {idle['functional'] + idle['mbist']} "
          f"(functional {idle['functional']}, MBIST {idle['mbist']})\n")
    return idle["functional"] + idle["mbist"]


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vcd", nargs="+", metavar="DUMP",
                        help="judge these dumps of bench runs instead of building and running the bench")
    parser.add_argument("--build", default=str(netlist.CHECKS / "rtl_bench"))
    parser.add_argument("--runs", nargs="+", choices=list(RUNS), default=list(RUNS))
    parser.add_argument("--netlists", nargs="+", metavar="NETLIST",
                        help="slice netlist or database, then the top's; the bench runs on them")
    parser.add_argument("--bench-build", help="folder of the netlists' Verilator image, shared with power_ratio.py")
    args = parser.parse_args()

    if args.vcd:
        dumps = {Path(path).stem: Path(path) for path in args.vcd}
    else:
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
            dumps = {name: Path(args.build) / f"{name}.vcd" for name in args.runs}

            # The runs are single-threaded, so two go at once
            with ThreadPoolExecutor(max_workers=2) as pool:
                jobs = [pool.submit(bench.run, image, RUNS[name], dump) for name, dump in dumps.items()]
                for job in jobs:
                    job.result()
        except (netlist.NetlistError, bench.BenchError, kit_models.LibraryError, OSError) as error:
            fail(str(error))

    idle = {name: judge(name, dump) for name, dump in dumps.items()}
    total = sum(idle.values())
    print(f"macro_idle_enables {total} in {len(idle)} runs"
          + "".join(f", {name} {number}" for name, number in idle.items() if number))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
