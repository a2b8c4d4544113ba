#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py  Die windows that sign-off DRC runs drew
# ===========================================================================
"""Each sign-off DRC run of a large die checks a sample of its windows of
about 10 um
and leaves one clipped GDS for each in its drc folder. This script finds the
window of each clip from the shapes in it and prints, for one or more runs,
the windows that each drew, their union and the windows that none drew."""

import argparse
import sys
from pathlib import Path

GRID = 10.0


def fail(message):
    sys.exit(f"drc_windows: {message}")


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def window_of(path, pitch, count, layout_module):
    """The window that a clip covers: along each axis, the median centre of
    the layers that hold many shapes near the window and none far from it."""
    layout = layout_module.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or top.shapes(index).size() < 20:
            continue
        if box.width() <= 1.5 * pitch[0]:
            xs.append(box.center().x)
        if box.height() <= 1.5 * pitch[1]:
            ys.append(box.center().y)
    if not xs or not ys:
        fail(f"{path} holds no shapes cut to a window")
    column, row = int(median(xs) // pitch[0]), int(median(ys) // pitch[1])
    if not (0 <= column < count[0] and 0 <= row < count[1]):
        fail(f"{path} lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    args = parser.parse_args()
    try:
        import klayout.db as layout_module
    except ImportError:
        fail("the klayout Python module is missing")

    # The die is cut into as many equal windows as fit at about 10 um
    count = (int(-(-args.die[0] // GRID)), int(-(-args.die[1] // GRID)))
    pitch = (args.die[0] / count[0], args.die[1] / count[1])
    union = set()
    for run in args.runs:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            fail(f"{run}/drc has no window clips")
        drawn = {window_of(clip, pitch, count, layout_module) for clip in clips}
        if len(drawn) != len(clips):
            fail(f"{run}: {len(clips)} clips map to {len(drawn)} windows")
        print(f"{run}: {len(drawn)} windows")
        union |= drawn
    total = count[0] * count[1]
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    missing = sorted(set((c, r) for c in range(count[0]) for r in range(count[1])) - union)
    print(f"not drawn: {len(missing)}")
    for column, row in missing:
        print(f"  x {column * pitch[0]:6.1f} to {(column + 1) * pitch[0]:6.1f} um, "
              f"y {row * pitch[1]:6.1f} to {(row + 1) * pitch[1]:6.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
