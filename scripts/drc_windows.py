#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py  Die windows that sign-off DRC runs drew
# ===========================================================================
"""Each sign-off DRC run of a large die checks a sample of its windows of
about 10 um
and leaves one clipped GDS for each in its drc folder. This script finds the
window of each clip from the shapes in it and prints, for one or more runs,
the windows that each drew, their union and the windows that none drew.

With --cells and --frozen, each a cell list written by
eco/scripts/cell_boxes.tcl, it also counts the cells that the first list
adds or places anew against the second (an ECO's changed cells), and prints
the windows that hold such a cell and that no run drew. Wiring is not
judged this way: only the cells' boxes are."""

import argparse
import sys
from pathlib import Path

GRID = 10.0
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")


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


def read_boxes(path):
    """Cell name -> (master, box) from a cell_boxes.tcl list."""
    cells = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: expected name master xmin ymin xmax ymax, read {line!r}")
        try:
            box = tuple(float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a box value is not a number: {line!r}")
        cells[fields[0]] = (fields[1], box)
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def windows_of(box, pitch, count):
    """Every window that a box touches."""
    columns = range(max(0, int(box[0] // pitch[0])), min(count[0] - 1, int(box[2] // pitch[0])) + 1)
    rows = range(max(0, int(box[1] // pitch[1])), min(count[1] - 1, int(box[3] // pitch[1])) + 1)
    return {(column, row) for column in columns for row in rows}


def picture(image, die, pitch, count, union, cells, changed, removed):
    """Die, blocks, drawn windows and the ECO's logic cells, as a PNG."""
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail("the klayout Python module has no layout view")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("die")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(("window", "block", "added", "removed", "open", "die"), 1)}

    def box(values):
        return db.DBox(*values)

    top.shapes(layers["die"]).insert(db.DBox(0, 0, die[0], die[1]))
    for column, row in union:
        top.shapes(layers["window"]).insert(
            db.DBox(column * pitch[0], row * pitch[1], (column + 1) * pitch[0], (row + 1) * pitch[1]))
    for master, values in cells.values():
        if master == "vxu_slice" or master.startswith("fakeregfile"):
            top.shapes(layers["block"]).insert(box(values))
    for layer, group in (("added", changed), ("removed", removed)):
        for master, values in group.values():
            if not master.startswith(FILL_MASTERS):
                top.shapes(layers[layer]).insert(box(values).enlarged(0.3, 0.3))
    for master, values in list(changed.values()) + list(removed.values()):
        for column, row in windows_of(values, pitch, count) - union:
            top.shapes(layers["open"]).insert(
                db.DBox(column * pitch[0], row * pitch[1], (column + 1) * pitch[0], (row + 1) * pitch[1]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = (("window", 0xc8e6c9, 0x81c784, 0, 1), ("block", 0xe0e0e0, 0x606060, 1, 1),
              ("open", 0xffffff, 0xef6c00, 1, 2), ("removed", 0x1e88e5, 0x1e88e5, 0, 1),
              ("added", 0xd32f2f, 0xd32f2f, 0, 1), ("die", 0xffffff, 0x000000, 1, 1))
    for name, fill_colour, frame_colour, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color, node.frame_color = fill_colour, frame_colour
        node.dither_pattern, node.width = pattern, width
        view.insert_layer(view.end_layers(), node)
    width = 600
    height = round(width * die[1] / die[0])
    view.save_image_with_options(str(image), width, height, 0, 1, 0,
                                 db.DBox(-2, -2, die[0] + 2, die[1] + 2), False)
    print(f"wrote {image}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--cells", help="cell list of the changed database (cell_boxes.tcl)")
    parser.add_argument("--frozen", help="cell list of the database that it was changed from")
    parser.add_argument("--image", help="PNG of the die with the windows drawn and the changed cells")
    args = parser.parse_args()
    if bool(args.cells) != bool(args.frozen):
        fail("--cells and --frozen go together")
    if args.image and not args.cells:
        fail("--image needs --cells and --frozen")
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
    if args.cells:
        cells, frozen = read_boxes(args.cells), read_boxes(args.frozen)
        # Added, moved or resized cells, and the boxes of removed ones
        changed = {name: (master, box) for name, (master, box) in cells.items()
                   if name not in frozen or frozen[name] != (master, box)}
        removed = {name: entry for name, entry in frozen.items() if name not in cells}
        if not changed and not removed:
            fail(f"{args.cells} and {args.frozen} hold the same cells in the same places")
        for title, group in (("added or placed anew", changed), ("removed", removed)):
            logic = {name: box for name, (master, box) in group.items()
                     if not master.startswith(FILL_MASTERS)}
            inside = sum(1 for box in logic.values() if windows_of(box, pitch, count) <= union)
            print(f"cells {title}: {len(group)}, of them {len(group) - len(logic)} fill; "
                  f"{inside} of the {len(logic)} others wholly inside drawn windows")
        held = {}
        for name, (master, box) in list(changed.items()) + list(removed.items()):
            for window in windows_of(box, pitch, count):
                held.setdefault(window, []).append(name)
        print(f"windows holding changed cells: {len(held)}, {len(set(held) & union)} drawn")
        for column, row in sorted(set(held) - union):
            names = held[(column, row)]
            fill = sum(1 for name in names
                       if (changed.get(name) or removed.get(name))[0].startswith(FILL_MASTERS))
            print(f"  not drawn: x {column * pitch[0]:6.1f} to {(column + 1) * pitch[0]:6.1f} um, "
                  f"y {row * pitch[1]:6.1f} to {(row + 1) * pitch[1]:6.1f} um, "
                  f"{len(names)} changed cells, {fill} of them fill")
        if args.image:
            picture(args.image, args.die, pitch, count, union, cells, changed, removed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
