# ===========================================================================
# layout_image.py  Floorplan picture of a routed level by unit
# ===========================================================================
# klayout -zz -rd boxes=CSV [-rd slice_boxes=CSV] -rd image=FILE.png [-rd width=PIXELS] -r layout_image.py

import collections
import csv
import re

import pya

pixels = int(globals().get("width", "780"))
slice_file = globals().get("slice_boxes", "")


class InputError(RuntimeError):
    pass


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# key, colour, pattern on the instance name without escapes
SPINE_UNITS = [
    ("iq",      0x3b6fb6, r"u_iq\.|g_bcast\["),
    ("lbuf",    0xf28e2b, r"u_lbuf\.|u_ldw\."),
    ("payload", 0xd62728, r"u_payload\."),
    ("store",   0x9467bd, r"u_store\."),
    ("cmpl",    0x8c564b, r"u_cmpl\."),
    ("regs",    0xe8c547, r"u_regs\.|u_counters\."),
    ("mbist",   0xe377c2, r"u_mbist_ctrl\.|u_(lb|pl)_mbist\.|u_(lb|pl)_engine_icg\."),
    ("tap",     0x17becf, r"u_tap\."),
    ("cgen",    0x000000, r"u_cgen\."),
]
SLICE_UNITS = [
    ("alu0",    0x2e7d32, r"g_lane\[0\]\.u_alu\."),
    ("alu1",    0x8fce8f, r"g_lane\[1\]\.u_alu\."),
    ("mul0",    0x00838f, r"g_lane\[0\]\.u_mul\."),
    ("mul1",    0x86d0d8, r"g_lane\[1\]\.u_mul\."),
    ("dot0",    0xa07d00, r"g_lane\[0\]\.u_dot\."),
    ("dot1",    0xf2dc7a, r"g_lane\[1\]\.u_dot\."),
    ("rf",      0x7b1fa2, r"u_rf\."),
    ("ctrl",    0xc2185b, r"u_ctrl\.|u_root_icg\."),
    ("bus",     0xe8590c, r"u_(even|odd)_bus\."),
]
REST_COLOUR = 0xd4d4d4

SPINE_LEGEND = [
    ("issue queue",          ["iq"]),
    ("load buffer",          ["lbuf"]),
    ("payload",              ["payload"]),
    ("store path",           ["store"]),
    ("completion",           ["cmpl"]),
    ("register port",        ["regs"]),
    ("MBIST",                ["mbist"]),
    ("TAP",                  ["tap"]),
    ("clock gating",         ["cgen"]),
]
SLICE_LEGEND = [
    ("ALU, lanes 0 and 1",   ["alu0", "alu1"]),
    ("multiplier",           ["mul0", "mul1"]),
    ("dot product",          ["dot0", "dot1"]),
    ("register file, MBIST", ["rf"]),
    ("pipe control",         ["ctrl"]),
    ("result buses",         ["bus"]),
]

# Clock tree cells belong to no unit, and their nets are skipped anyway
CLOCK_TREE = re.compile(r"clk|reg_clk|delaybuf|\w*clock_")

# Nets with more cells than this (clocks, resets, scan enables, selects)
# would pull unnamed logic into whichever unit is largest
FANOUT_LIMIT = 16

# A bin is shaded when this share of it holds cells
MIN_FILL = 0.15


# ---------------------------------------------------------------------------
# Instance boxes
# ---------------------------------------------------------------------------

FIELDS = ["name", "master", "type", "orient", "x0", "y0", "x1", "y1", "nets"]


def read_boxes(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        rows = list(reader)
    if reader.fieldnames != FIELDS:
        raise InputError(f"{path} has columns {reader.fieldnames}, not {FIELDS}")
    if not rows or rows[0]["type"] != "DIE":
        raise InputError(f"{path} does not start with the die row")
    for row in rows:
        if None in row or None in row.values():
            raise InputError(f"{path}: malformed row {row}")
        row["name"] = row["name"].replace("\\", "")
        row["box"] = pya.Box(*(round(float(row[key]) * 1000) for key in ("x0", "y0", "x1", "y1")))
    return rows[0], rows[1:]


def label_cells(cells, units):
    """Unit of every cell: from its name, else from the cells it connects to."""
    patterns = [(key, re.compile(pattern)) for key, _, pattern in units]
    labels = [None] * len(cells)
    for index, cell in enumerate(cells):
        name = cell["name"]
        labels[index] = next((key for key, pattern in patterns if pattern.match(name)), None)
        if labels[index] is None and ("." in name or CLOCK_TREE.match(name)):
            labels[index] = "rest"
    named = sum(label is not None and label != "rest" for label in labels)

    members = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["nets"].split():
            members[net].append(index)
    neighbours = [[] for _ in cells]
    for group in members.values():
        if len(group) <= FANOUT_LIMIT:
            for index in group:
                neighbours[index].extend(other for other in group if other != index)

    # Breadth first, so that a cell joins the unit of its nearest named cells
    open_cells = [index for index, label in enumerate(labels) if label is None]
    while open_cells:
        found = {}
        for index in open_cells:
            votes = collections.Counter(labels[other] for other in neighbours[index]
                                        if labels[other] not in (None, "rest"))
            if votes:
                found[index] = max(sorted(votes), key=votes.get)
        if not found:
            break
        for index, label in found.items():
            labels[index] = label
        open_cells = [index for index in open_cells if index not in found]
    for index in open_cells:
        labels[index] = "rest"

    inferred = sum(label != "rest" for label in labels) - named
    print(f"{len(cells)} cells: {named} by name, {inferred} by connection, "
          f"{labels.count('rest')} other")
    print("  " + ", ".join(f"{key} {count}" for key, count in sorted(collections.Counter(labels).items())))
    return labels


def unit_regions(die, rows, units, bin_size):
    """Merged regions of the bins that each unit holds most of."""
    cells = [row for row in rows if row["type"] == "CORE"]
    macros = [row for row in rows if row["type"] == "BLOCK" and row["master"].startswith("fakeregfile")]
    labels = label_cells(cells + macros, units)

    area = collections.defaultdict(collections.Counter)
    for cell, label in zip(cells, labels):
        centre = cell["box"].center()
        area[(centre.x // bin_size, centre.y // bin_size)][label] += cell["box"].area()

    # Each bin takes the unit with most cell area in it and its eight
    # neighbours, which closes the holes that single bins leave
    regions = collections.defaultdict(pya.Region)
    around = [(dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
    for column, row in {(column + dx, row + dy) for column, row in area for dx, dy in around}:
        shares = collections.Counter()
        for dx, dy in around:
            shares.update(area.get((column + dx, row + dy), {}))
        if sum(shares.values()) >= MIN_FILL * 9 * bin_size * bin_size:
            label = max(sorted(shares), key=shares.get)
            regions[label].insert(pya.Box(column * bin_size, row * bin_size,
                                          (column + 1) * bin_size, (row + 1) * bin_size))

    # The closing spreads by a bin, over the die edge and into the blocks
    free = pya.Region(die) - pya.Region([row["box"] for row in rows if row["type"] == "BLOCK"])
    regions = {key: region.merged() & free for key, region in regions.items()}

    macro_boxes = [(macro["box"], label) for macro, label in zip(macros, labels[len(cells):])]
    return regions, macro_boxes


# ---------------------------------------------------------------------------
# Layout of the picture
# ---------------------------------------------------------------------------

level, rows = read_boxes(boxes)
die = level["box"]
is_top = level["name"] == "vxu_top"
units = SPINE_UNITS if is_top else SLICE_UNITS

# Die at the left, legend at the right
margin_px, gap_px, legend_px, row_px = 12, 24, 230, 17
die_px = pixels - 2 * margin_px - gap_px - legend_px
scale = die.width() / die_px
bin_size = round(2.5 * scale)

layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell(level["name"])
colours = {key: colour for key, colour, _ in SPINE_UNITS + SLICE_UNITS}
colours["rest"] = REST_COLOUR
unit_layer = {key: layout.layer(number, 0) for number, key in enumerate(colours, 1)}
macro_layer = {key: layout.layer(number, 1) for number, key in enumerate(colours, 1)}
outline_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
plate_layer = layout.layer(102, 0)
ink_layer = layout.layer(103, 0)


def draw(regions, macro_boxes, trans):
    for key, region in regions.items():
        picture.shapes(unit_layer[key]).insert(region.transformed(trans))
    for box, key in macro_boxes:
        picture.shapes(macro_layer[key]).insert(trans * box)


def label(text, x, y, halign, valign, plate=True):
    """Text at a point, on a white plate when it sits on the layout."""
    item = pya.Text(text, pya.Trans(x, y))
    item.halign, item.valign = halign, valign
    picture.shapes(ink_layer).insert(item)
    if plate:
        width, height = round((9.5 * len(text) + 8) * scale), round(16 * scale)
        left = {pya.HAlign.HAlignLeft: x - 4 * scale, pya.HAlign.HAlignRight: x - width + 4 * scale}[halign]
        bottom = {pya.VAlign.VAlignBottom: y - 3 * scale, pya.VAlign.VAlignTop: y - height + 3 * scale}[valign]
        picture.shapes(plate_layer).insert(pya.Box(round(left), round(bottom),
                                                   round(left) + width, round(bottom) + height))


picture.shapes(die_layer).insert(die)
draw(*unit_regions(die, rows, units, bin_size), pya.Trans())

# Slice copies in the top, from the slice's own database
ORIENTS = {"R0": pya.Trans.R0, "R180": pya.Trans.R180, "MX": pya.Trans.M0, "MY": pya.Trans.M90}
copies = [row for row in rows if row["type"] == "BLOCK" and row["master"] == "vxu_slice"]
if copies:
    if not slice_file:
        raise InputError(f"{level['name']} holds {len(copies)} slices and no slice_boxes was given")
    slice_level, slice_rows = read_boxes(slice_file)
    slice_drawing = unit_regions(slice_level["box"], slice_rows, SLICE_UNITS, bin_size)
    for copy in sorted(copies, key=lambda row: row["name"]):
        turn = ORIENTS[copy["orient"]]
        turned = turn * slice_level["box"]
        if (turned.width(), turned.height()) != (copy["box"].width(), copy["box"].height()):
            raise InputError(f"{copy['name']} is {copy['box']}, the slice database is {slice_level['box']}")
        trans = pya.Trans(copy["box"].left - turned.left, copy["box"].bottom - turned.bottom) * turn
        draw(*slice_drawing, trans)
        picture.shapes(outline_layer).insert(copy["box"])

        # Name at the copy's outer corner, away from the spine
        box = copy["box"]
        east = box.center().x > die.center().x
        north = box.center().y > die.center().y
        inset = round(6 * scale)
        label(f"{copy['name']} ({copy['orient']})",
              box.right - inset if east else box.left + inset,
              box.top - inset if north else box.bottom + inset,
              pya.HAlign.HAlignRight if east else pya.HAlign.HAlignLeft,
              pya.VAlign.VAlignTop if north else pya.VAlign.VAlignBottom)
elif is_top:
    raise InputError(f"{boxes} holds no vxu_slice instance")

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

if is_top:
    legend = [("Spine (vxu_top)", None)] + SPINE_LEGEND + [("Slices (vxu_slice)", None)] + SLICE_LEGEND
else:
    legend = list(SLICE_LEGEND)
legend += [("other logic", ["rest"]), ("register-file macro", [macro_layer["rest"]])]
if is_top:
    legend.append(("slice outline", [outline_layer]))

x = die.right + round(gap_px * scale)
y = die.top - round(row_px * scale / 2)
swatch = round(12 * scale)
step = round(row_px * scale)
for index, (text, keys) in enumerate(legend):
    if keys is None:
        y -= round(6 * scale) if index else 0
        label(text, x, y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter, plate=False)
        y -= step
        continue
    for position, key in enumerate(keys):
        left = x + position * (swatch + round(2 * scale))
        layer = unit_layer[key] if isinstance(key, str) else key
        picture.shapes(layer).insert(pya.Box(left, y - swatch // 2, left + swatch, y + swatch // 2))
    label(text, x + round(32 * scale), y, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter, plate=False)
    y -= step

# Scale bar of the longest round length within a quarter of the die
length = max(size for size in (5, 10, 20, 50, 100) if size * 1000 <= die.width() / 4) * 1000
y -= round(6 * scale)
picture.shapes(ink_layer).insert(pya.Box(x, y - round(1.5 * scale), x + length, y + round(1.5 * scale)))
label(f"{length // 1000} um", x + length + round(8 * scale), y, pya.HAlign.HAlignLeft,
      pya.VAlign.VAlignCenter, plate=False)
y -= step

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern, width):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color, node.frame_color = fill, frame
    node.dither_pattern, node.width = pattern, width
    view.insert_layer(view.end_layers(), node)


# Listed from the bottom of the stack up
for key, colour in colours.items():
    show(unit_layer[key], colour, colour, 0, 0)
show(die_layer, 0xffffff, 0x808080, 1, 1)
for key, colour in colours.items():
    show(macro_layer[key], colour, 0x303030, 5, 1)
show(outline_layer, 0x000000, 0x202020, 1, 2)
show(plate_layer, 0xffffff, 0xffffff, 0, 0)
show(ink_layer, 0x000000, 0x000000, 0, 1)

height_px = max(die.height() / scale, (die.top - y) / scale) + 2 * margin_px
top_edge = die.top + margin_px * scale
target = pya.DBox(die.left - margin_px * scale, top_edge - height_px * scale,
                  die.left + (pixels - margin_px) * scale, top_edge) * layout.dbu
view.save_image_with_options(image, pixels, round(height_px), 0, 3, 0, target, False)
print(f"wrote {image}, {pixels} x {round(height_px)} pixels")
