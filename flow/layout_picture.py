import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("picture")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
arguments = parser.parse_args()


# placement only: every cell becomes its LEF outline, and no wire, pin or via is kept
def read(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lefs]
    config.macro_resolution_mode = 1
    for shapes in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "labels", "obstructions",
                   "blockages", "placement_blockages", "regions", "net_names"):
        setattr(config, "produce_" + shapes, False)
    config.produce_inst_names = True
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    config.via_cellname_prefix = "VIA_"
    layout = db.Layout()
    layout.read(path, options)

    # the supply vias are placed even without their geometry
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")])
    return layout


layout = read(arguments.design)
top = layout.top_cell()

# hardened blocks: the abstract from the LEF is replaced by the block's own placement
blocks = set()
for path in arguments.blocks:
    block = read(path)
    cell = layout.cell(block.top_cell().name)
    if cell is None:
        raise SystemExit(f"layout_picture: {block.top_cell().name} is not used in {arguments.design}")
    cell.clear()
    cell.copy_tree(block.top_cell())
    blocks.add(cell.cell_index())

# one layer for each kind of outline; fill, decap and tap cells would hide the density
outline = layout.layer(1, 0)
die, partition, memory, logic, label = (layout.layer(number, 0) for number in range(2, 7))
kinds = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        kinds[cell.cell_index()] = die
    elif cell.cell_index() in blocks:
        kinds[cell.cell_index()] = partition
    elif cell.is_leaf() and cell.shapes(outline).is_empty():
        raise SystemExit(f"layout_picture: no LEF outline for {cell.name}")
    elif cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        kinds[cell.cell_index()] = None
    elif cell.dbbox().height() > 5:
        kinds[cell.cell_index()] = memory
    else:
        kinds[cell.cell_index()] = logic

# bounding boxes are worked out again after every change, so all cells are sorted before the first move
for index, kind in kinds.items():
    if kind is None:
        layout.cell(index).shapes(outline).clear()
    else:
        layout.cell(index).move(outline, kind)

for instance in top.each_inst():
    if instance.cell_index in blocks:
        box = instance.dbbox()
        text = db.DText(instance.property("name"), box.left + 2, box.top - 2)
        text.valign = db.VAlign.VAlignTop
        top.shapes(label).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(layer, fill, frame, width, hollow=False):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


# drawn in this order, each over the one before
show(partition, 0xe4ebf6, 0xe4ebf6, 0)
show(logic, 0xa8a8a8, 0xa8a8a8, 1)
show(memory, 0xf3c79b, 0xb85a14, 2)
show(partition, 0, 0x1f4e9a, 3, hollow=True)
show(die, 0, 0x000000, 2, hollow=True)
show(label, 0, 0x000000, 1, hollow=True)

area = top.dbbox().enlarged(2, 2)
view.zoom_box(area)
view.save_image(arguments.picture, arguments.width, round(arguments.width * area.height() / area.width()))
