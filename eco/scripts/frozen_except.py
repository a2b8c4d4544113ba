#!/usr/bin/env python3
# ===========================================================================
# frozen_except.py  Removed cells of an ECO as a TOML list
# ===========================================================================
"""Print the cells that an ECO's patch stage removed, from its cell report,
as the lines of a TOML list for the except key of a [frozen] table."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="cell report of the patch stage (eco_cells.txt)")
    parser.add_argument("--per-line", type=int, default=6)
    args = parser.parse_args()

    lines = Path(args.report).read_text().splitlines()
    if "removed cells:" not in lines:
        sys.exit(f"frozen_except: {args.report} has no list of removed cells")
    start = lines.index("removed cells:") + 1
    names = [line.split()[0] for line in lines[start:] if line.strip()]
    counted = [line for line in lines if line.startswith("cells removed:")]
    if not counted or int(counted[0].split()[-1]) != len(names):
        sys.exit(f"frozen_except: {args.report} lists {len(names)} removed cells against its count")
    words = [f'"{name}",' for name in sorted(names)]
    for at in range(0, len(words), args.per_line):
        print("  " + " ".join(words[at:at + args.per_line]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
