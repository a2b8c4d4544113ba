#!/usr/bin/env python3
# ===========================================================================
# vt_share.py  Share of SLVT cells in each level's netlist
# ===========================================================================

import argparse
import sys
from collections import Counter

import netlist

LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells (names ending _SL) among the standard cells of each level. "
                    "Taps, fillers and decaps are physical cells and are not counted. "
                    f"Fails above {LIMIT_PCT:.0f}%.")
    parser.add_argument("design", nargs="+", help="Verilog netlist or OpenROAD database, one a level")
    args = parser.parse_args()

    failed = False
    for design in args.design:
        try:
            module = netlist.top_module(netlist.read_verilog(netlist.netlist_of(design)))
        except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
            sys.exit(f"vt_share: {design}: {error}")

        flavours = Counter()
        for cell, _, _ in module.instances:
            match = netlist.STDCELL.match(cell)
            if match and not netlist.PHYSICAL.match(cell):
                flavours[match.group(1)] += 1
        total = sum(flavours.values())
        if total == 0:
            sys.exit(f"vt_share: {design}: no standard cells found")

        share = 100.0 * flavours["SL"] / total
        verdict = "ok" if share <= LIMIT_PCT else "FAIL"
        failed |= share > LIMIT_PCT
        print(f"slvt_cells_pct {module.name} {share:.1f} ({flavours['SL']} of {total}, "
              f"RVT {flavours['R']}, LVT {flavours['L']}) {verdict}  [{design}]")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
