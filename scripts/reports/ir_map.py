# ===========================================================================
# ir_map.py  Picture of the static drop map of both rails
# ===========================================================================
# klayout -zz -rd table=CSV -rd geometry=JSON -rd image=FILE.png -r ir_map.py

import csv
import json
import math

import pya

MAX_STEPS = 12
PANEL_PX = 420
MARGIN_PX = 16
LEGEND_PX = 260

# Colours from low to high drop
PALETTE = [0x30123b, 0x4454c4, 0x4490fe, 0x1fc8de, 0x29efa2,
           0x7dff56, 0xc1f334, 0xf1ca3a, 0xfe922a, 0xea4f0d, 0xbe2102, 0x7a0403]


def colour(step):
    position = step * (len(PALETTE) - 1) / max(steps - 1, 1)
    return PALETTE[round(position)]


with open(geometry) as stream:
    setting = json.load(stream)
rails = setting["rails"]
die = setting["die"]
tiles = []
with open(table) as stream:
    for row in csv.DictReader(stream):
        tiles.append(row)
if not tiles:
    raise RuntimeError(f"{table} holds no tile")

# Steps of 1, 2 or 5 times a power of ten, from 0 past the worst drop of
# both rails
worst = max(float(row[f"{rail}_drop_mv"]) for row in tiles for rail in rails if row[f"{rail}_drop_mv"])
decade = 10 ** math.floor(math.log10(max(worst, 1e-3) / MAX_STEPS))
step_mv = next(factor * decade for factor in (1, 2, 5, 10) if worst / (factor * decade) <= MAX_STEPS)
steps = max(1, math.ceil(worst / step_mv))

# ---------------------------------------------------------------------------
# Layout of the picture
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell("ir_map")
step_layers = [layout.layer(1 + step, 0) for step in range(steps)]
die_layer = layout.layer(100, 0)
slice_layer = layout.layer(101, 0)
macro_layer = layout.layer(102, 0)
ink_layer = layout.layer(103, 0)

width_um = die[2] - die[0]
height_um = die[3] - die[1]
scale = width_um / PANEL_PX
gap = MARGIN_PX * 3 * scale


def um(value):
    return round(value / layout.dbu)


def text(value, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
    item = pya.Text(value, pya.Trans(um(x), um(y)))
    item.halign, item.valign = halign, valign
    picture.shapes(ink_layer).insert(item)


for index, rail in enumerate(rails):
    left = index * (width_um + gap)
    picture.shapes(die_layer).insert(pya.Box(um(left), um(die[1]), um(left + width_um), um(die[3])))
    for row in tiles:
        if not row[f"{rail}_drop_mv"]:
            continue
        step = min(int(float(row[f"{rail}_drop_mv"]) // step_mv), steps - 1)
        x, y, size = float(row["x_um"]), float(row["y_um"]), float(row["tile_um"])
        picture.shapes(step_layers[step]).insert(pya.Box(um(left + x), um(y), um(left + x + size), um(y + size)))
    for entry in setting["boxes"]:
        x1, y1, x2, y2 = entry["box"]
        layer = slice_layer if entry["master"] == "vxu_slice" else macro_layer
        picture.shapes(layer).insert(pya.Box(um(left + x1), um(y1), um(left + x2), um(y2)))
        if entry["master"] == "vxu_slice":
            centre_x, centre_y = left + (x1 + x2) / 2, (y1 + y2) / 2
            text(entry["name"], centre_x, centre_y + 4 * scale, pya.HAlign.HAlignCenter)
            if entry["drop_mv"][rail] is not None:
                text(f"{entry['drop_mv'][rail]:.1f} mV", centre_x, centre_y - 4 * scale,
                     pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)
    worst_rail = max(float(row[f"{rail}_drop_mv"]) for row in tiles if row[f"{rail}_drop_mv"])
    text(f"{rail}, worst {worst_rail:.1f} mV ({100.0 * worst_rail / 1000 / setting['nominal']:.2f}%)",
         left, die[3] + 6 * scale)

# Legend right of the panels
x = len(rails) * (width_um + gap) - gap + MARGIN_PX * scale
y = die[3]
swatch = 12 * scale
row = 18 * scale
text(setting["title"], 0, die[3] + 30 * scale)
text("drop, mV", x, y, valign=pya.VAlign.VAlignTop)
y -= row + 4 * scale
for step in reversed(range(steps)):
    picture.shapes(step_layers[step]).insert(pya.Box(um(x), um(y - swatch), um(x + swatch), um(y)))
    text(f"{step * step_mv:g} to {(step + 1) * step_mv:g}", x + swatch + 8 * scale, y - swatch / 2,
         valign=pya.VAlign.VAlignCenter)
    y -= row
y -= 8 * scale
for layer, label in ((slice_layer, "slice copy"), (macro_layer, "register file")):
    picture.shapes(layer).insert(pya.Box(um(x), um(y - swatch), um(x + swatch), um(y)))
    text(label, x + swatch + 8 * scale, y - swatch / 2, valign=pya.VAlign.VAlignCenter)
    y -= row
y -= 8 * scale
for line in ("A slice copy is one load at its", "supply pins, and its figure is", "the top's drop there. The drop", "inside is in vxu_slice/ir.txt."):
    text(line, x, y, valign=pya.VAlign.VAlignTop)
    y -= row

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


show(die_layer, 0xf4f4f4, 0x808080, 0, 1)
for step in range(steps):
    show(step_layers[step], colour(step), colour(step), 0, 0)
show(slice_layer, 0x000000, 0x000000, 1, 2)
show(macro_layer, 0x000000, 0x404040, 1, 1)
show(ink_layer, 0x000000, 0x000000, 0, 1)

total_um = x + LEGEND_PX * scale + MARGIN_PX * scale
top_um = die[3] + 50 * scale
bottom_um = min(die[1], y) - MARGIN_PX * scale
target = pya.DBox(-MARGIN_PX * scale, bottom_um, total_um, top_um)
width_px = round(target.width() / scale)
height_px = round(target.height() / scale)
view.save_image_with_options(image, width_px, height_px, 0, 1, 0, target, False)
print(f"wrote {image}, {width_px} x {height_px} pixels")
