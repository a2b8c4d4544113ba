#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py  Sign-off feed points under the supply bumps
# ===========================================================================
"""Print the power.sources table of the top's sign-off configuration.

Each bump feeds the M9 straps of its rail under its pad at points 3.5 um
apart along each strap. The straps end at the last M8 strap of their
rail, so no point lies beyond it.
"""

import argparse
import math


def strap_centres(first, pitch, low, high):
    start = first + math.ceil((low - first) / pitch) * pitch
    centres = []
    value = start
    while value <= high + 1e-9:
        centres.append(round(value, 4))
        value += pitch
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--rail", nargs=5, action="append", required=True,
                        metavar=("NET", "BUMP_X", "BUMP_Y", "M9_FIRST", "M8_FIRST"))
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--format", choices=["toml", "tcl"], default="toml")
    args = parser.parse_args()

    width, height = args.die
    reach = args.pad / 2 - args.strap_width / 2
    for net, bump_x, bump_y, m9_first, m8_first in args.rail:
        bump_x, bump_y = float(bump_x), float(bump_y)
        m9_first, m8_first = float(m9_first), float(m8_first)
        m8_straps = strap_centres(m8_first, args.strap_pitch, m8_first, height - args.strap_width)
        low, high = min(m8_straps), max(m8_straps)
        points = []
        for x in strap_centres(bump_x, args.bump_pitch, 0.0, width):
            for y in strap_centres(bump_y, args.bump_pitch, 0.0, height):
                for strap in strap_centres(m9_first, args.strap_pitch, max(x - reach, m9_first),
                                           min(x + reach, width - args.strap_width)):
                    for step in range(-2, 3):
                        point_y = round(y + step * reach / 2, 3)
                        if low <= point_y <= high:
                            points.append(("M9", strap, point_y))
        if args.format == "toml":
            print(f"sources.{net} = [")
            for index in range(0, len(points), 4):
                row = ", ".join(f'["{l}", {x:.3f}, {y:.3f}]' for l, x, y in points[index:index + 4])
                print(f"  {row},")
            print("]")
        else:
            print(f"set sources({net}) {{" + " ".join(f"{{{l} {x} {y}}}" for l, x, y in points) + "}")


if __name__ == "__main__":
    main()
