#!/usr/bin/env python3
# ===========================================================================
# macro_enables.py  Macro enables against accesses in the sustained run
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
Runs the testbench (+test=full_load) on the RTL under Verilator with a dump
and counts, at each rising edge of each macro's clock, the cycles in which
ren_in or wen_in is high against the cycles with an access. Fails when a
macro is enabled in a cycle with no access.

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
of it. Enables while the macro's MBIST select is high are the engine's and
are counted apart.

With --netlists the bench runs on the routed slice netlist and the top's
netlist (or the top's RTL when only the slice is given). The wrappers are
flattened there, so the select is read from the MBIST engine's register of
the macro's level.
"""

SLICE_MACRO = re.compile(r"\.u_slice(\d)\.u_rf\.g_port\[(\d)\]\.u_(even|odd)\.u_macro$")
PAYLOAD_MACRO = re.compile(r"\.u_payload\.g_macro\[(\d)\]\.u_rf\.u_macro$")
LBUF_MACRO = re.compile(r"\.u_lbuf\.g_macro\[(\d)\]\.u_rf\.u_macro$")
MACRO_PINS = ["rclk", "wclk", "ren_in", "wen_in", "wmask_in"]
SLICE_PINS = ["iss_valid", "iss_class", "iss_op", "iss_src0", "iss_src1", "iss_src2", "ldw_valid"]
TOP_PINS = ["clk", "disp_valid", "disp_ready", "ld_valid", "ld_ready"]
ENGINES = {"rf": "u_rf.u_mbist", "payload": "u_pl_mbist", "lbuf": "u_lb_mbist"}
ALU_ABS, ALU_MOV, ALU_SEL = 13, 14, 12
CLASS_ALU, CLASS_MUL, CLASS_DOT = 0, 1, 2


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
        signals[(scope, "mbist_sel")], invert = select_signal(scope, kind, variables)
        if invert:
            inverted.add(scope)
    for k in range(4):
        for pin in SLICE_PINS:
            signals[(k, pin)] = f"{dut}.u_slice{k}.{pin}"
    for pin in TOP_PINS:
        signals[("top", pin)] = f"{dut}.{pin}"
    missing = [path for path in signals.values() if path not in variables]
    if missing:
        fail(f"signals missing from the dump: {', '.join(missing[:5])}")
    return macros, {key: variables[path][0] for key, path in signals.items()}, inverted


def select_signal(scope, kind, variables):
    """The macro's MBIST select, and whether the signal is its inverse."""
    wrapper = scope.rsplit(".", 1)[0] + ".mbist_sel"
    if wrapper in variables:
        return wrapper, False

    # Netlist: the engine's select flop, whose only output is QN
    level = scope[:scope.index(".u_rf.")] if kind == "rf" else scope[:scope.rindex(".u_" + kind)]
    prefix = f"{level}.{ENGINES[kind]}.mbist_sel"
    found = sorted(path for path in variables if path.startswith(prefix) and path.endswith(".QN")
                   and path.count(".") == prefix.count(".") + 1)
    if len(found) != 1:
        fail(f"found {len(found)} MBIST select registers for {scope} under {prefix}")
    return found[0], True


def sample(stream, codes, inverted):
    """Values before each rising clk edge, and the macro clocks that rose."""
    wanted = set(codes.values())
    clocks = {key: code for key, code in codes.items() if key[1] in ("rclk", "wclk")}
    values = {code: "0" for code in wanted}
    cycles = []
    for _, changes in vcd.blocks(stream, wanted):
        rose = lambda code: values[code] == "0" and changes.get(code, "0") == "1"
        if rose(codes[("top", "clk")]):
            state = {key: vcd.as_int(values[code]) for key, code in codes.items()}
            # An unknown MBIST select counts as functional, where every enable needs an access
            for scope in {key[0] for key in codes if key[1] == "mbist_sel"}:
                raw = values[codes[(scope, "mbist_sel")]]
                state[(scope, "mbist_sel")] = int(raw == ("0" if scope in inverted else "1"))
            state["edges"] = {key for key, code in clocks.items() if rose(code)}
            cycles.append(state)
        values.update(changes)
    return cycles


def count(macros, cycles):
    rows = []
    transfers = {"payload": sum(c[("top", "disp_valid")] & c[("top", "disp_ready")] for c in cycles),
                 "lbuf": sum(c[("top", "ld_valid")] & c[("top", "ld_ready")] for c in cycles)}
    for scope, (kind, groups) in sorted(macros.items(), key=lambda m: (m[1][0], m[1][1])):
        tally = dict(read_en=0, read_used=0, read_idle=0, read_missed=0,
                     write_en=0, write_data=0, write_idle=0, mbist=0)
        for t, cycle in enumerate(cycles[:-2]):
            if cycle[(scope, "mbist_sel")]:
                tally["mbist"] += 1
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

            read = cycle[(scope, "ren_in")] and (scope, "rclk") in cycle["edges"]
            tally["read_en"] += bool(read)
            tally["read_used"] += bool(read and used)
            tally["read_idle"] += bool(read and not used)
            tally["read_missed"] += bool(used and not read)

            if cycle[(scope, "wen_in")] and (scope, "wclk") in cycle["edges"]:
                data = cycle[(scope, "wmask_in")] != 0
                tally["write_en"] += 1
                tally["write_data"] += data
                tally["write_idle"] += not data
        if kind in transfers and tally["write_en"] != transfers[kind]:
            tally["write_idle"] += abs(tally["write_en"] - transfers[kind])
        rows.append((scope.split(".dut.", 1)[-1], tally))
    return rows, transfers


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vcd", help="use this dump of a full_load run instead of building and running the bench")
    parser.add_argument("--build", default=str(netlist.CHECKS / "rtl_bench"))
    parser.add_argument("--plusargs", default="+test=full_load")
    parser.add_argument("--netlists", nargs="+", metavar="NETLIST",
                        help="slice netlist or database, then the top's; the bench runs on them")
    parser.add_argument("--bench-build", help="folder of the netlists' Verilator image, shared with power_ratio.py")
    args = parser.parse_args()

    if args.vcd:
        dump = Path(args.vcd)
    elif args.netlists:
        if len(args.netlists) > 2:
            fail("--netlists takes the slice and the top")
        try:
            slice_netlist = netlist.netlist_of(args.netlists[0])
            top_netlist = netlist.netlist_of(args.netlists[1]) if len(args.netlists) == 2 else None
            image_build = args.bench_build or netlist.CHECKS / ("gate_bench" if top_netlist else "gate_bench_rtl_top")
            image = bench.gate_image(slice_netlist, top_netlist, image_build)
            Path(args.build).mkdir(parents=True, exist_ok=True)
            dump = Path(args.build) / "full_load.vcd"
            bench.run(image, args.plusargs, dump)
        except (netlist.NetlistError, bench.BenchError, OSError) as error:
            fail(str(error))
    else:
        design = bench.design()
        files = [f for pattern in design["files"] for f in sorted(glob.glob(str(netlist.ROOT / pattern)))]
        files += sorted(glob.glob(str(netlist.ROOT / "models" / "*.v")))
        try:
            Path(args.build).mkdir(parents=True, exist_ok=True)
            kit_models.write_models(kit_models.used_cells(files), Path(args.build) / "kit_cells.v")
            image = bench.build([Path(args.build) / "kit_cells.v", *files], args.build)
            dump = Path(args.build) / "full_load.vcd"
            bench.run(image, args.plusargs, dump)
        except (bench.BenchError, kit_models.LibraryError, OSError) as error:
            fail(str(error))
    if not dump.exists():
        fail(f"{dump} does not exist")

    with open(dump) as stream:
        try:
            macros, codes, inverted = find_signals(vcd.read_header(stream))
            cycles = sample(stream, codes, inverted)
        except (vcd.VcdError, ValueError) as error:
            fail(f"{dump}: {error}")
    if len(cycles) < 100:
        fail(f"{dump}: only {len(cycles)} clk cycles")

    rows, transfers = count(macros, cycles)
    print(f"{len(cycles)} clk cycles, {transfers['payload']} disp_ transfers, {transfers['lbuf']} ld_ transfers")
    print(f"{'macro':44s} {'ren':>5s} {'used':>5s} {'idle':>5s} {'miss':>5s} {'wen':>5s} {'data':>5s} {'idle':>5s}")
    idle = 0
    for name, tally in rows:
        idle += tally["read_idle"] + tally["write_idle"]
        print(f"{name:44s} {tally['read_en']:5d} {tally['read_used']:5d} {tally['read_idle']:5d} "
              f"{tally['read_missed']:5d} {tally['write_en']:5d} {tally['write_data']:5d} {tally['write_idle']:5d}"
              + (f"  mbist {tally['mbist']}" if tally["mbist"] else ""))
    print(f"macro_idle_enables {idle}")
    sys.exit(1 if idle else 0)


if __name__ == "__main__":
    main()
