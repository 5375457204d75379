import os
import re
import tempfile

import pya


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                raise RuntimeError(f"{path}:{number}: expected {columns} tab-separated columns")
            rows.append(fields)
    return rows


def load_options(outlines, routing):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = outlines
    config.produce_special_routing = False
    config.produce_regular_routing = routing
    config.produce_via_geometry = routing
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    return options


# placements and net entries of the final DEF
placements = {}
net_entries = {}
section = None
entry = None
with open(def_file) as handle:
    for index, line in enumerate(handle):
        words = line.split()
        if not words:
            continue
        if section is None and len(words) >= 2 and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            entry = None
            continue
        if section is not None and words[:2] == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orientation = match.groups()
                placements[plain(name)] = (master, int(x), int(y), orientation)
        elif section == "NETS":
            if words[0] == "-":
                entry = {"first": index, "last": index, "routed": False}
                net_entries[words[1]] = entry
            if entry is not None:
                entry["last"] = index
                entry["routed"] = entry["routed"] or "ROUTED" in words

# nets of the ECO, matched as written or with the DEF's escapes dropped
by_plain = {plain(name): name for name in net_entries}
eco_nets = []
for row in read_table(nets, 1):
    name = row[0].strip()
    found = name if name in net_entries else by_plain.get(plain(name))
    if found is None:
        raise RuntimeError(f"net {name} of {nets} is not in {def_file}")
    if found not in eco_nets:
        eco_nets.append(found)

unrouted = [name for name in eco_nets if not net_entries[name]["routed"]]
if unrouted:
    print(f"eco1_image: no wiring in {def_file} for {' '.join(unrouted)}")

# used spares of the lane
if str(lane) not in ("0", "1", "2", "3"):
    raise RuntimeError(f"lane {lane} is not one of 0 to 3")
lane_spares = [row for row in read_table(spares, 7) if row[4].strip() == str(lane)]
if not lane_spares:
    raise RuntimeError(f"{spares} has no spare for lane {lane}")
for row in lane_spares:
    if plain(row[0]) not in placements:
        raise RuntimeError(f"spare {row[0]} of lane {lane} is not placed in {def_file}")

# extrinsic registers of the lane, with or without the suffix that synthesis gives a flop name
registers = {}
pattern = re.compile(r"g_engine\[" + str(lane) + r"\]\.u_llr_lane\.extrinsic\[(\d+)\](\$\S*)?$")
for name in placements:
    match = pattern.match(name)
    if match:
        bit = int(match.group(1))
        if bit in registers:
            raise RuntimeError(f"two registers for extrinsic bit {bit} of lane {lane}: {registers[bit]} and {name}")
        registers[bit] = name
# a box of "x0 y0 x1 y1" in um (-rd box=...) replaces the lane's box and the register lookup, for testing on other designs
test_box = globals().get("box")
if test_box is None:
    missing = [bit for bit in range(12) if bit not in registers]
    if missing:
        raise RuntimeError(f"lane {lane} has no extrinsic register for bits {missing} in {def_file}")
    registers = {bit: registers[bit] for bit in range(12)}
else:
    registers = {}

# full layout and the ECO's nets alone
layout = pya.Layout()
layout.read(def_file, load_options(True, True))
top = layout.top_cell()

with tempfile.TemporaryDirectory() as scratch:
    eco_def = os.path.join(scratch, "eco_nets.def")
    keep = set()
    for name in eco_nets:
        keep.update(range(net_entries[name]["first"], net_entries[name]["last"] + 1))
    with open(def_file) as source, open(eco_def, "w") as handle:
        section = None
        for index, line in enumerate(source):
            words = line.split()
            if section is None and words[:1] == ["SPECIALNETS"]:
                section = "SPECIALNETS"
                continue
            if section is None and words[:1] == ["NETS"]:
                section = "NETS"
                handle.write(f"NETS {len(eco_nets)} ;\n")
                continue
            if section is not None and words[:2] == ["END", section]:
                if section == "NETS":
                    handle.write(line)
                section = None
                continue
            if section is None or index in keep:
                handle.write(line)
    eco_layout = pya.Layout()
    eco_layout.read(eco_def, load_options(False, True))

scale = pya.ICplxTrans(eco_layout.dbu / layout.dbu)
eco_layers = {}
for index in eco_layout.layer_indexes():
    name = eco_layout.get_info(index).name
    target = layout.layer(pya.LayerInfo(name + ".ECO"))
    region = pya.Region(eco_layout.top_cell().begin_shapes_rec(index))
    top.shapes(target).insert(region.transformed(scale))
    eco_layers[target] = name


# instance boxes from the placement and the macro outline, in um
def instance_box(name):
    master, x, y, orientation = placements[name]
    cell = layout.cell(master)
    if cell is None:
        raise RuntimeError(f"no LEF macro {master} for {name}")
    outline = cell.dbbox()
    width, height = outline.width(), outline.height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = x * layout.dbu
    bottom = y * layout.dbu
    return pya.DBox(left, bottom, left + width, bottom + height)


# markers, and labels about 16 px high
marks = [(plain(row[0]), instance_box(plain(row[0])), "SPARE") for row in lane_spares]
marks += [(f"extrinsic[{bit}]", instance_box(name), "REGISTER") for bit, name in registers.items()]
view_box = pya.DBox()
for label, outline, kind in marks:
    view_box += outline
view_box = view_box.enlarged(3.0, 3.0)
if test_box is not None:
    x0, y0, x1, y1 = (float(value) for value in test_box.split())
    view_box = pya.DBox(x0, y0, x1, y1)

text_size = 16 * view_box.width() / 1200
marker_layers = {kind: layout.layer(pya.LayerInfo(kind)) for kind in ("SPARE", "REGISTER")}
for label, outline, kind in marks:
    shapes = top.shapes(marker_layers[kind])
    shapes.insert(outline)
    text = pya.DText(label, pya.DTrans(outline.left, outline.top if kind == "SPARE" else outline.bottom))
    text.size = text_size
    shapes.insert(text)

# the rest dim, the ECO's nets bright
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()

bright = {"M1": "#3d8bff", "M2": "#ff3b3b", "M3": "#3bff5a", "M4": "#ffb020",
          "M5": "#ff4dff", "M6": "#3bf0ff", "M7": "#ffff40"}


def add_layer(index, colour, dither, width):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if index in eco_layers or name in marker_layers:
        continue
    if name == "OUTLINE":
        add_layer(index, "#3a3a3a", 1, 1)
    elif name.startswith("V"):
        add_layer(index, "#5a5a5a", 1, 1)
    else:
        add_layer(index, "#4a4a4a", 1, 1)
for index, name in eco_layers.items():
    if name.startswith("V"):
        add_layer(index, "#ffffff", 0, 1)
    else:
        add_layer(index, bright.get(name, "#ffffff"), 0, 3)
add_layer(marker_layers["SPARE"], "#ff8c00", 1, 3)
add_layer(marker_layers["REGISTER"], "#c58cff", 1, 3)

view.max_hier()
view.zoom_box(view_box)
height = max(300, min(1800, round(1200 * view_box.height() / view_box.width())))
view.save_image(image, 1200, height)
