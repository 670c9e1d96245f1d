# ============================================================================
# picture.py : a small PNG of a placed level, drawn by KLayout
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_routing = True
config.produce_pins = True
config.produce_obstructions = False
config.read_lef_with_def = False
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Cell outlines grey, macros and supply straps in colour
colours = {"OUTLINE": 0x808080, "M5": 0x3070ff, "M6": 0xc040c0, "M7": 0x20a020, "M4": 0xe08000}
layout = view.cellview(index).layout()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = info.name or str(info.layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}@1" if not info.name else f"{info.name}@1"
    properties.source_layer_index = layer
    properties.visible = name in colours
    colour = colours.get(name, 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(os.environ["OUT"], width, height)
