# Layout picture from placed boxes

import os

import klayout.db as db
import klayout.lay as lay

boxes_path = os.environ["PICTURE_BOXES"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# Build one layer for each kind of box
colors = {
    "die": "#000000",
    "blockage": "#d04040",
    "macro": "#4060c0",
    "cell": "#60a060",
    "flop": "#e0a020",
    "tap": "#b0b0b0",
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
            corners = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[kind]).insert(db.DPath(corners, 0.5))
        else:
            top.shapes(layers[kind]).insert(box)

# Draw the layers with solid fills, macros and blockages on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("picture")
for kind in ["tap", "cell", "flop", "macro", "blockage", "die"]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0"
    properties.fill_color = int(colors[kind][1:], 16)
    properties.frame_color = int(colors[kind][1:], 16)
    properties.dither_pattern = 0 if kind in ("cell", "flop", "tap") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(width * die.height() / die.width())
view.save_image(png_path, width, height)
print(f"picture: wrote {png_path}")
