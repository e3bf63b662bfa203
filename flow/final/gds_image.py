# Layout picture of a GDS
#
# Run as: klayout -zz -r gds_image.py -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=PIXELS

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# Size the picture to the die's aspect
box = view.cellview(0).layout().top_cell().bbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
print(f"image: {png} {pixels} x {height}")
