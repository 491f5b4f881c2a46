import sys

import klayout.lay as lay

gds, layer_properties, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
shown = {int(layer) for layer in sys.argv[5].split(":")}

view = lay.LayoutView()
view.load_layout(gds, layer_properties, True)
view.max_hier()

# only the routing layers: the cells are far below a pixel at this width, and fill would cover the wires
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
bbox = view.active_cellview().layout().top_cell().dbbox()
view.save_image(picture, width, int(width * bbox.height() / bbox.width()))
