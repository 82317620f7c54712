# Layout picture

import pya

# Read the run's settings, given as -rd NAME=VALUE
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
def_file = globals()["def_file"]
shown = globals()["layers"].split()
output = globals()["output"]
width = int(globals().get("width", "960"))

# Read the DEF with its LEF views and each instance's outline
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
layout = pya.Layout()
layout.read(def_file, options)

# Move the outlines of macros and fillers to layers of their own, so that the cells stand apart
outline = layout.find_layer(pya.LayerInfo(236, 0, "OUTLINE"))
macro_outline = layout.layer(pya.LayerInfo(236, 1, "MACRO"))
die_outline = layout.layer(pya.LayerInfo(236, 2, "DIE"))
fill_outline = layout.layer(pya.LayerInfo(236, 3, "FILL"))
for cell in layout.each_cell():
    if not cell.parent_cells():
        cell.move(outline, die_outline)
    elif cell.dbbox().height() > 5.0:
        cell.move(outline, macro_outline)
    elif cell.name.startswith("FILLER"):
        cell.move(outline, fill_outline)

# Colour the outlines and the chosen metal layers
#   The layers are drawn in the order given, each over the ones before, so wires given first lie
#   beneath the cells and show between them.
colours = {
    "OUTLINE": 0x8fb0d8, "MACRO": 0x303a48, "M1": 0x3f6fd0, "M2": 0xd05050, "M3": 0x40b040, "M4": 0xd0a030,
    "M5": 0x40b0c0, "M6": 0xc060c0, "M7": 0xe08080,
}
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        properties = pya.LayerProperties()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = colours.get(name, 0xa0a0a0)
        properties.frame_color = 0xc0c8d0 if name in ("MACRO", "DIE") else properties.fill_color
        properties.dither_pattern = 1 if name == "DIE" else 0 if name in ("MACRO", "OUTLINE") else 3
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

# Draw every level of the hierarchy on a dark background, fitted to the die
view.set_config("background-color", "#101418")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(output, width, height)
print(f"Wrote {output}")
