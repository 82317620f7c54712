# GDS merge

import re
import sys

import pya

# Read the run's settings, given as -rd NAME=VALUE
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
def_file = globals()["def_file"]
cell_gds_files = globals()["cell_gds"].split()
allow_empty = re.compile(globals()["allow_empty"])
output = globals()["output"]

# Read the routed DEF with the layer map of the platform's technology
#   The LEF files are named in full, because the technology file gives them relative to the DEF,
#   which would lose the vias of a DEF read from another folder. The layout takes the 0.25 nm
#   database unit of the cells' own layouts, so that they are copied without rounding.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.00025
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Read the cells' own layouts
cells = pya.Layout()
for path in cell_gds_files:
    cells.read(path)
    print(f"Read {path}")

# Find the LEF macros, whose cells the DEF reader drew from their LEF views
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))

# Replace each macro's LEF view by its layout, and keep the vias as read
#   A macro without a layout (the fakeram SRAMs) is left empty, as a black box.
replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is None:
        if allow_empty.match(cell.name):
            cell.clear()
            cell.ghost_cell = False
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.ghost_cell = False
    cell.copy_tree(source)
    replaced += 1
print(f"Replaced {replaced} cells by their layouts, left {len(emptied)} empty: {' '.join(sorted(emptied))}")
if missing:
    print(f"Error: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Keep only the design's own hierarchy
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(output)
print(f"Wrote {output}")
