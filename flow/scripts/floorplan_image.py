import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["IMAGE_DEF"]
png_file = os.environ["IMAGE_PNG"]
lef_files = os.environ["IMAGE_LEFS"].split()

# unit of each register, by its name's first part
units = [
    ("site banks", ("u_bank0", "u_bank1"), "#1f77b4"),
    ("pixel front end and tags", ("u_front", "g_lane", "u_tags"), "#2ca02c"),
    ("contribution merge", ("u_merge",), "#17becf"),
    ("fit scan", ("g_scan",), "#9467bd"),
    ("fit solver", ("u_solver",), "#d62728"),
    ("tile capture", ("u_tile",), "#8c564b"),
    ("tile FFT", ("u_fft",), "#ff7f0e"),
    ("peak search", ("u_peak",), "#e377c2"),
    ("registers, AHB and bridge", ("u_regs", "u_ahb", "u_cdc"), "#bcbd22"),
]

# cell and macro sizes
sizes = {}
for lef in lef_files:
    name = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# placed components
with open(def_file) as text:
    design = text.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {label: layout.layer(index + 10, 0) for index, (label, prefixes, colour) in enumerate(units)}
logic_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(4, 0)

spare_layer = layout.layer(5, 0)
top.shapes(outline_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
counts = dict.fromkeys(layers, 0)
spare_groups = {}
for match in placement.finditer(components):
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
    if not master.startswith("sg13g2_"):
        top.shapes(macro_layer).insert(box)
        continue
    spare = re.match(r"spare_(.+)_[^_]+$", name)
    if spare:
        group = spare_groups.setdefault(spare.group(1), db.DBox())
        spare_groups[spare.group(1)] = group + box
        continue
    head = name.lstrip("\\").split(".")[0].split("[")[0].split("\\")[0]
    layer = logic_layer
    for label, prefixes, colour in units:
        if head in prefixes:
            layer = layers[label]
            counts[label] += 1
            break
    top.shapes(layer).insert(box)

# spare groups, drawn larger than their single row so that they show at this scale
for group in spare_groups.values():
    centre = group.center()
    half = max(group.width(), 30.0) / 2
    top.shapes(spare_layer).insert(db.DBox(centre.x - half, centre.y - 15.0, centre.x + half, centre.y + 15.0))

# legend beside the die
text_height = (die[3] - die[1]) / 22
for row, (label, prefixes, colour) in enumerate(units):
    y = die[3] - (row + 1) * text_height * 1.6
    x = die[2] + text_height
    top.shapes(layers[label]).insert(db.DBox(x, y, x + text_height, y + text_height))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + text_height * 1.4, y)))
row = len(units)
y = die[3] - (row + 1) * text_height * 1.6
top.shapes(macro_layer).insert(db.DBox(die[2] + text_height, y, die[2] + 2 * text_height, y + text_height))
top.shapes(text_layer).insert(db.DText("SRAM macros", db.DTrans(die[2] + 2.4 * text_height, y)))
y -= text_height * 1.6
top.shapes(logic_layer).insert(db.DBox(die[2] + text_height, y, die[2] + 2 * text_height, y + text_height))
top.shapes(text_layer).insert(db.DText("other cells", db.DTrans(die[2] + 2.4 * text_height, y)))
y -= text_height * 1.6
top.shapes(spare_layer).insert(db.DBox(die[2] + text_height, y, die[2] + 2 * text_height, y + text_height))
top.shapes(text_layer).insert(db.DText("spare cell groups", db.DTrans(die[2] + 2.4 * text_height, y)))

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(text_height * 0.9))
view.set_config("text-font", "0")
index = view.show_layout(layout, False)


def add_layer(layer, fill, frame, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(outline_layer, "#ffffff", "#000000", 1)
add_layer(logic_layer, "#d0d0d0", "#d0d0d0", 0)
for label, prefixes, colour in units:
    add_layer(layers[label], colour, colour, 0)
add_layer(macro_layer, "#404040", "#000000", 2)
add_layer(spare_layer, "#000000", "#000000", 0)
add_layer(text_layer, "#000000", "#000000", 0)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + text_height * 16, die[3] + 20))
view.save_image(png_file, 1000, 400)
print("floorplan image:", png_file, {label: count for label, count in counts.items()}, "spare groups", len(spare_groups))
