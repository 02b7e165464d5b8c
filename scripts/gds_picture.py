import sys

import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()
view.zoom_fit()

# LAYERS
# Metals and the macros' outlines only, so the picture shows routing and floorplan.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (235, 0)}
colours = ["#1f77b4", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]
index = 0
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key in shown:
        layer.fill_color = int(colours[index % len(colours)][1:], 16)
        layer.frame_color = layer.fill_color
        layer.dither_pattern = 1
        index += 1
    view.set_layer_properties(iterator, layer)
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"gds_picture: {png_path} {width} x {height}")
