# ECO picture

import pya

# Read the run's settings, given as -rd NAME=VALUE
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
def_file = globals()["def_file"]
added_file = globals()["added"]
output = globals()["output"]
width = int(globals().get("width", "960"))
margin = float(globals().get("margin", "15"))

# Read the DEF with each instance's outline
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
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Copy the outlines of the added cells to a layer of their own
with open(added_file) as handle:
    added = {line.strip().replace("\\", "") for line in handle if line.strip()}
outline = layout.find_layer(pya.LayerInfo(236, 0, "OUTLINE"))
new_layer = layout.layer(pya.LayerInfo(236, 5, "ADDED"))
fill_layer = layout.layer(pya.LayerInfo(236, 3, "FILL"))
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        cell.move(outline, fill_layer)
window = pya.DBox()
found = 0
for instance in top.each_inst():
    name = instance.property("name") or ""
    if not name:
        continue
    if name.replace("\\", "") in added:
        box = instance.dbbox()
        top.shapes(new_layer).insert(box)
        window += box
        found += 1
if found == 0:
    raise RuntimeError("none of the added cells is in the layout")
print(f"{found} added cells drawn")

# Draw the cells, the M2 to M4 wires and the added cells over them, round the added cells
colours = {"M2": 0x703030, "M3": 0x306030, "M4": 0x705a20, "OUTLINE": 0x8fb0d8, "ADDED": 0xffe040}
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in ("M2", "M3", "M4", "OUTLINE", "ADDED"):
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        properties = pya.LayerProperties()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name == "ADDED" else 1 if name == "OUTLINE" else 3
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#101418")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
window = window.enlarged(margin, margin)
view.zoom_box(window)
height = int(width * window.height() / window.width())
view.save_image(output, width, height)
print(f"Wrote {output}")
