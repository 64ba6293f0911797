# Layout picture of a GDS
import os
import sys

import pya

gds = os.environ["GDS"]
image = os.environ["IMAGE"]
layers = os.environ["LAYER_PROPERTIES"]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# Load the stream with the kit's colours
print(f"gds_image: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Show the routing layers alone, since the cells' implant and well layers cover the whole core
shown = {int(layer) for layer in os.environ.get("IMAGE_LAYERS", "20 30 40 50 60 70 80 90").split()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    properties.dither_pattern = 0
    layer.next()
view.set_config("background-color", "#000000")

# Size the picture to the die's aspect
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"gds_image: wrote {image} ({width} x {height})")
if not os.path.exists(image):
    sys.exit("gds_image: no picture written")
