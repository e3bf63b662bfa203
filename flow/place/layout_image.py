# Placement picture
import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
kinds = ["blockage", "cell", "macro", "Metal5", "TopMetal1", "TopMetal2", "pin", "die"]
colors = {"blockage": 0xf0c080, "cell": 0x3050a0, "macro": 0xb0b0b0, "Metal5": 0x30a050,
          "TopMetal1": 0xc03030, "TopMetal2": 0x9040c0, "pin": 0x000000, "die": 0x000000}
layers = {kind: picture.layer(pya.LayerInfo(number, 0, kind)) for number, kind in enumerate(kinds)}

# Read the boxes, keeping the die as a frame
die = None
with open(boxes) as source:
    for line in source:
        kind, *values = line.split()
        box = pya.DBox(*map(float, values)).to_itype(picture.dbu)
        if kind == "die":
            die = box
            border = max(box.width(), box.height()) // 500
            canvas.shapes(layers[kind]).insert(pya.Region(box) - pya.Region(box.enlarged(-border, -border)))
        else:
            canvas.shapes(layers[kind]).insert(box)

# Draw them
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

width = 1600
height = int(width * die.height() / die.width())
view.zoom_box(die.to_dtype(picture.dbu))
view.max_hier()
view.save_image(png, width, height)
print(f"image: {png} {width} x {height}")
