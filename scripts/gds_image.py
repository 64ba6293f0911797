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

# Size the picture to the die's aspect
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"gds_image: wrote {image} ({width} x {height})")
if not os.path.exists(image):
    sys.exit("gds_image: no picture written")
