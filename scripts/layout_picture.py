import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py SHAPES PNG WIDTH
shapes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# LAYERS
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
styles = {
    "die":       (0x000000, 0xffffff, 0),
    "cells_low": (0x9fc5e8, 0x9fc5e8, 0),
    "cells_mid": (0x3d85c6, 0x3d85c6, 0),
    "cells_high": (0x073763, 0x073763, 0),
    "bank":      (0x38761d, 0xb6d7a8, 0),
    "sram":      (0xb45f06, 0xf9cb9c, 0),
    "blockage":  (0xcc0000, 0xea9999, 0),
    "pin":       (0x990000, 0x990000, 0),
}
for index, name in enumerate(styles):
    layers[name] = layout.layer(index + 1, 0, name)

# SHAPES
with open(shapes_path) as shapes:
    for line in shapes:
        words = line.split()
        kind = words[0]
        box = db.DBox(*map(float, words[1:5]))
        if kind == "die":
            layer = "die"
        elif kind.startswith("macro:"):
            layer = "bank" if kind == "macro:tag_bank" else "sram"
        elif kind == "cells":
            fill = float(words[5])
            layer = "cells_high" if fill > 0.6 else "cells_mid" if fill > 0.3 else "cells_low"
        else:
            layer = kind
        top.shapes(layers[layer]).insert(box)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
order = list(styles)
for layer_view in view.each_layer():
    name = layout.get_info(layer_view.layer_index()).name
    frame, fill, _ = styles[name]
    layer_view.frame_color = frame
    layer_view.fill_color = fill
    layer_view.dither_pattern = 1 if name == "die" else 0
    layer_view.width = 2 if name in ("die", "bank", "sram", "blockage") else 0
view.zoom_fit()
bbox = top.dbbox()
height = max(1, round(width * bbox.height() / bbox.width()))
view.save_image(png_path, width, height)
print(f"layout_picture: {png_path} {width} x {height}")
