# ============================================================================
# gds_picture.py -- routed layout picture from the final GDS
# ============================================================================
# $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]

import sys

import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: gds_picture.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]")
layout_file, layer_file, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2000

view = lay.LayoutView()
view.load_layout(layout_file, True)
view.load_layer_props(layer_file)
# Only the routing metals M2 to M7 are drawn; the implant and well layers
# of the cells would cover them. The numbers are the kit's GDS layers.
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    layer.next()

view.max_hier()
view.zoom_fit()

# The strip is four times as wide as it is tall
cell = view.active_cellview().cell
box = cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"gds_picture: {picture} {width} x {height} from {layout_file}")
