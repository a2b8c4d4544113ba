#!/usr/bin/env python3
# ===========================================================================
# gated_share.py  Share of flip-flops behind a clock gate
# ===========================================================================

import argparse
import re
import sys

import netlist

LIMIT_PCT = 90.0
FLOP = re.compile(r"(DFF|SDF)\w+_ASAP7_75t_")
CLOCK_BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)\w+_ASAP7_75t_")
GATE = re.compile(r"ICG\w+_ASAP7_75t_")


def clock_source(bit, drivers):
    """Follow a clock bit back through buffers and inverters to its source."""
    for _ in range(100):
        driver = drivers.get(bit)
        if driver is None:
            return "port or undriven", bit
        cell, inst, pin, rest = driver
        if cell == "assign":
            bit = rest
        elif GATE.match(cell) and pin == "GCLK":
            return "gate", inst
        elif CLOCK_BUFFER.match(cell):
            bit = rest["A"][0]
        else:
            return cell, inst
    raise netlist.NetlistError(f"clock trace from {bit} does not end")


def main():
    parser = argparse.ArgumentParser(
        description="Share of the flip-flops (DFF* and SDF* cells) of each level whose clock pin is driven by "
                    "an ICG's GCLK through buffers and inverters only. Lockup latches are not counted. "
                    f"Fails below {LIMIT_PCT:.0f}%.")
    parser.add_argument("design", nargs="+", help="Verilog netlist or OpenROAD database, one a level")
    parser.add_argument("--list", action="store_true", help="list the ungated flip-flops")
    args = parser.parse_args()

    failed = False
    for design in args.design:
        try:
            module = netlist.top_module(netlist.read_verilog(netlist.netlist_of(design)))
            drivers = module.driver_map()
            ungated = []
            total = 0
            for cell, inst, pins in module.instances:
                if not FLOP.match(cell):
                    continue
                if len(pins.get("CLK", [])) != 1:
                    raise netlist.NetlistError(f"flip-flop {inst} has no clock connection")
                total += 1
                kind, source = clock_source(pins["CLK"][0], drivers)
                if kind != "gate":
                    ungated.append((inst, kind, source))
        except (netlist.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
            sys.exit(f"gated_share: {design}: {error}")
        if total == 0:
            sys.exit(f"gated_share: {design}: no flip-flops found")

        share = 100.0 * (total - len(ungated)) / total
        verdict = "ok" if share >= LIMIT_PCT else "FAIL"
        failed |= share < LIMIT_PCT
        print(f"gated_flops_pct {module.name} {share:.1f} ({total - len(ungated)} of {total}) {verdict}  [{design}]")
        if args.list:
            for inst, kind, source in ungated:
                print(f"  ungated {inst}  clock from {kind} {source}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
