# ===========================================================================
# layout_image.py  PNG picture of a GDS for the documents
# ===========================================================================
# klayout -zz -rd gds=FILE -rd image=FILE.png [-rd width=PIXELS] -r layout_image.py

import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
pixels = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Metal only: cell internals, pins and labels clutter a whole block
metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_layer in metals and node.source_datatype == 0
    view.set_layer_properties(layers, node)
    layers.next()

outline = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(outline)
height = int(pixels * outline.height() / outline.width())
view.save_image(image, pixels, height)
