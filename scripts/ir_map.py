# Static drop map

import csv
import math
import re
import struct
import sys
import tomllib
import zlib

import numpy
import pya

# Read the settings, given as -rd NAME=VALUE
ir_folder = globals()["ir_dir"]
net = globals()["net"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
config_files = globals()["configs"].split()
title = globals()["title"]
output = globals()["output"]
bin_um = float(globals().get("bin", "1.0"))
width = int(globals().get("width", "480"))
window = globals().get("window", "")


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


# Take the supply and the worst drop from the solver's report
#   The map must show the figure that the check judged, so a report without them stops the map.
report = open(f"{ir_folder}/{net}.log").read()
supply_match = re.search(r"Supply voltage\s*:\s*(\S+) V", report)
worst_match = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", report)
if not supply_match or not worst_match or "SCRIPT FINISHED" not in report:
    fail(f"{ir_folder}/{net}.log has no finished IR report")
supply = float(supply_match.group(1))
reported_worst = float(worst_match.group(1))

# Take the limit and the bump points of this net from the sign-off configuration
limit_pct = None
sources = []
for name in config_files:
    with open(name, "rb") as file:
        settings = tomllib.load(file)
    limit_pct = settings.get("limits", {}).get("ir_drop_pct", limit_pct)
    sources += settings.get("power", {}).get("sources", {}).get(net, [])
if limit_pct is None:
    fail("no ir_drop_pct in " + " ".join(config_files))
nominal = 0.7 if supply == 0.0 else supply
limit_mv = limit_pct / 100 * nominal * 1000

# Read the voltage at every terminal of the net
names, xs, ys, volts = [], [], [], []
with open(f"{ir_folder}/{net}.voltage.csv") as file:
    for row in csv.DictReader(file):
        names.append(row["Instance"])
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        volts.append(float(row["Voltage"]))
if not names:
    fail(f"{ir_folder}/{net}.voltage.csv holds no terminal")
drops = numpy.abs(supply - numpy.array(volts)) * 1000
xs = numpy.array(xs)
ys = numpy.array(ys)

# Name the worst terminal after a cell that draws current, where a filler shares its drop
worst = int(numpy.argmax(drops))
for index in numpy.flatnonzero(drops >= drops[worst] - 0.005):
    if not names[index].startswith(("FILLER", "TAP", "DECAP")):
        worst = int(index)
        break
print(f"{net}: {len(names)} terminals, worst {drops[worst]:.2f} mV ({drops[worst] / nominal / 10:.3f}%) "
      f"at {names[worst]} ({xs[worst]:.3f}, {ys[worst]:.3f}), limit {limit_mv:.1f} mV")
if abs(drops[worst] - reported_worst * 1000) > 0.05:
    fail(f"worst terminal drop {drops[worst]:.2f} mV differs from the report's {reported_worst * 1000:.2f} mV")

# Read the block sizes from the LEF views
block_sizes = {}
for name in lef_files:
    master = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            is_block = False
            size = None
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            is_block = True
        elif master and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["END", master]:
            if is_block and size:
                block_sizes[master] = size
            master = None

# Read the die and the placed blocks from the DEF
die = None
blocks = {}
straps = []
special_net = None
component = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("SPECIALNETS"):
            special_net = ""
        elif special_net is not None and line.lstrip().startswith("- "):
            special_net = line.split()[1]
        elif " M9 " in line and "STRIPE" in line and special_net == net:
            numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(numbers) == 2 and numbers[0][0] == numbers[1][0]:
                strap_x = float(numbers[0][0]) / dbu
                ends = sorted(float(value[1]) / dbu for value in numbers)
                straps.append((strap_x, ends[0], ends[1]))
        else:
            match = component.search(line)
            if match and match.group(2) in block_sizes:
                instance, master, x, y, orient = match.groups()
                block_width, block_height = block_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    block_width, block_height = block_height, block_width
                x = float(x) / dbu
                y = float(y) / dbu
                blocks[instance.replace("\\", "")] = (x, y, x + block_width, y + block_height)
        if line.startswith("END SPECIALNETS"):
            break
if die is None:
    fail(f"no DIEAREA in {def_file}")

# Choose the area drawn: the die, or a window around the given instances and bump points
if window:
    boxes = [blocks[name] for name in window.split(",")]
    boxes += [(x - 8, y - 8, x + 8, y + 8) for layer, x, y in sources]
    view_box = (min(box[0] for box in boxes) - 10, min(box[1] for box in boxes) - 10,
                max(box[2] for box in boxes) + 10, max(box[3] for box in boxes) + 10)
else:
    view_box = die

# Set the colour steps, a tenth of the limit each, and one colour past the limit
steps = 10
ramp = [(0.00, (40, 60, 160)), (0.35, (40, 170, 200)), (0.60, (80, 190, 80)), (0.80, (240, 210, 60)),
        (1.00, (220, 60, 40))]


def ramp_colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xd040d0


colours = [ramp_colour(step / (steps - 1)) for step in range(steps)] + [0xd040d0]


def step_of(drop):
    return min(int(drop / limit_mv * steps), steps)


# Build the picture as a layout, a layer for each colour step
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR_MAP")
step_layers = [layout.layer(pya.LayerInfo(100 + index, 0, f"STEP{index}")) for index in range(steps + 1)]
block_layer = layout.layer(pya.LayerInfo(1, 0, "BLOCK"))
die_layer = layout.layer(pya.LayerInfo(2, 0, "DIE"))
bump_layer = layout.layer(pya.LayerInfo(3, 0, "BUMP"))
grid_layer = layout.layer(pya.LayerInfo(4, 0, "GRID"))
mark_layer = layout.layer(pya.LayerInfo(5, 0, "MARK"))
text_layer = layout.layer(pya.LayerInfo(6, 0, "TEXT"))


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


top.shapes(die_layer).insert(box(*die))

# Fill each block that has one terminal of the net at that terminal's drop
in_block = numpy.zeros(len(names), dtype=bool)
for index, name in enumerate(names):
    if name in blocks:
        in_block[index] = True
        top.shapes(step_layers[step_of(drops[index])]).insert(box(*blocks[name]))
        print(f"  {name}: {drops[index]:.2f} mV at ({xs[index]:.3f}, {ys[index]:.3f})")
for name, outline in blocks.items():
    top.shapes(block_layer).insert(box(*outline))

# Draw the feed wires of a net that has no cell terminals
#   Such a net has no spread of terminal voltages, so its wires from the solver's segment list
#   show where the current runs instead.
if len(names) - int(in_block.sum()) == 0:
    with open(f"{ir_folder}/{net}.current.csv") as file:
        for row in csv.reader(file):
            if row[0] != row[3] or not row[1][0].isdigit():
                continue
            x1, y1, x2, y2 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            half = 0.4
            top.shapes(grid_layer).insert(box(min(x1, x2) - half, min(y1, y2) - half,
                                              max(x1, x2) + half, max(y1, y2) + half))

# Bin the cell terminals and keep the worst drop of each bin
cells = ~in_block
columns = int(math.ceil((die[2] - die[0]) / bin_um))
rows = int(math.ceil((die[3] - die[1]) / bin_um))
worst_bins = numpy.full((rows, columns), -1.0)
column_index = numpy.clip(((xs[cells] - die[0]) / bin_um).astype(int), 0, columns - 1)
row_index = numpy.clip(((ys[cells] - die[1]) / bin_um).astype(int), 0, rows - 1)
numpy.maximum.at(worst_bins, (row_index, column_index), drops[cells])
for row in range(rows):
    column = 0
    while column < columns:
        if worst_bins[row, column] < 0:
            column += 1
            continue
        step = step_of(worst_bins[row, column])
        end = column + 1
        while end < columns and worst_bins[row, end] >= 0 and step_of(worst_bins[row, end]) == step:
            end += 1
        top.shapes(step_layers[step]).insert(box(die[0] + column * bin_um, die[1] + row * bin_um,
                                                 die[0] + end * bin_um, die[1] + (row + 1) * bin_um))
        column = end

# Sum the current that leaves each bump, over the segments with one end in its source boxes
#   Each source point becomes a 2 um box on its M9 strap, centred on the point but kept within the
#   strap's ends, as the check draws it.
if sources:
    bumps = []
    for layer, x, y in sorted(sources, key=lambda point: (point[2], point[1])):
        if bumps and bumps[-1][1] == y and x - bumps[-1][0][-1] < 16:
            bumps[-1][0].append(x)
        else:
            bumps.append(([x], y))
    source_boxes = []
    for index, (columns_x, y) in enumerate(bumps):
        for x in columns_x:
            low, high = y - 1.0, y + 1.0
            for strap_x, strap_low, strap_high in straps:
                if abs(strap_x - x) < 0.01 and strap_low <= y <= strap_high:
                    low = min(max(low, strap_low), strap_high - 2.0)
                    high = low + 2.0
            source_boxes.append((x - 1.0, low, x + 1.0, high, index))

    def bump_of(x, y):
        for x1, y1, x2, y2, index in source_boxes:
            if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                return index
        return None

    bump_current = [0.0] * len(bumps)
    with open(f"{ir_folder}/{net}.current.csv") as file:
        for row in csv.reader(file):
            if not row[1][0].isdigit():
                continue
            first = bump_of(float(row[1]), float(row[2])) if row[0] == "M9" else None
            second = bump_of(float(row[4]), float(row[5])) if row[3] == "M9" else None
            if (first is None) != (second is None):
                bump_current[first if first is not None else second] += float(row[6])
    power = re.search(r"Total power\s*:\s*(\S+) W", report)
    print(f"  {len(bumps)} bumps deliver {sum(bump_current) * 1000:.1f} mA"
          + (f" of the {float(power.group(1)) / nominal * 1000:.1f} mA that the report's power draws" if power else ""))
    for (columns_x, y), current in zip(bumps, bump_current):
        print(f"  bump at ({sum(columns_x) / len(columns_x):.1f}, {y:.1f}): {current * 1000:.2f} mA")

# Mark the bump points and the worst terminal
for layer, x, y in sources:
    top.shapes(bump_layer).insert(box(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
size = (view_box[2] - view_box[0]) / 60
top.shapes(mark_layer).insert(box(xs[worst] - size, ys[worst] - size / 6, xs[worst] + size, ys[worst] + size / 6))
top.shapes(mark_layer).insert(box(xs[worst] - size / 6, ys[worst] - size, xs[worst] + size / 6, ys[worst] + size))

# Draw the colour bar beside the area, with the limit at its top
bar_x = view_box[2] + (view_box[2] - view_box[0]) * 0.04
bar_width = (view_box[2] - view_box[0]) * 0.04
bar_height = (view_box[3] - view_box[1]) * 0.8 / (steps + 1)
for step in range(steps + 1):
    y = view_box[1] + step * bar_height
    top.shapes(step_layers[step]).insert(box(bar_x, y, bar_x + bar_width, y + bar_height))
label_x = bar_x + bar_width * 1.3
top.shapes(text_layer).insert(pya.DText("0 mV", label_x, view_box[1]))
limit_label = f"{limit_mv:.0f} mV ({limit_pct:g}%)"
top.shapes(text_layer).insert(pya.DText(limit_label, label_x, view_box[1] + steps * bar_height))
top.shapes(text_layer).insert(pya.DText("over", label_x, view_box[1] + (steps + 0.6) * bar_height))
top.shapes(text_layer).insert(pya.DText(
    f"{title}: worst {drops[worst]:.2f} mV ({drops[worst] / nominal / 10:.2f}%) at {names[worst]}",
    view_box[0], view_box[3] + (view_box[3] - view_box[1]) * 0.05))

# Show the layers, filled solid, and save the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, dither, name, width=1):
    properties = pya.LayerProperties()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)


show(die_layer, 0x1c2228, 0x808890, 0, "DIE")
for step, layer in enumerate(step_layers):
    show(layer, colours[step], colours[step], 0, f"STEP{step}")
show(grid_layer, 0xb0b8c0, 0xb0b8c0, 0, "GRID")
show(block_layer, 0x000000, 0xe0e4e8, 1, "BLOCK")
show(bump_layer, 0xffffff, 0x000000, 0, "BUMP")
show(mark_layer, 0xff40ff, 0xffffff, 0, "MARK")
show(text_layer, 0xffffff, 0xffffff, 0, "TEXT")
view.set_config("background-color", "#101418")
view.set_config("text-visible", "true")
view.set_config("text-color", "#e0e4e8")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "0.1")
view.max_hier()
margin_x = (view_box[2] - view_box[0]) * 0.02
margin_y = (view_box[3] - view_box[1]) * 0.06
picture = pya.DBox(view_box[0] - margin_x, view_box[1] - margin_y, label_x + (view_box[2] - view_box[0]) * 0.22,
                   view_box[3] + 2.5 * margin_y)
view.zoom_box(picture)
height = int(width * picture.height() / picture.width())
view.save_image(output, width, height)

# Mark the picture as generated, in a text chunk ahead of its end
note = b"Comment\0" + f"Generated by make ir-maps from the IR check of {net}; do not edit".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
picture_bytes = open(output, "rb").read()
end = picture_bytes.rindex(b"IEND") - 4
open(output, "wb").write(picture_bytes[:end] + chunk + picture_bytes[end:])
print(f"Wrote {output}")
