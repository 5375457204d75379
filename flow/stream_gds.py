import os
import re
import sys
import tempfile

import pya

VIA_PREFIX = "VIA_"

errors = []


def fail(message):
    print(f"ERROR {message}")
    errors.append(message)


def read_options(signal_only):
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # the technology file names its LEF relative to the DEF's folder, and a LEF that is not found
    # drops every via defined in it with only a warning, so the kit's LEFs are given by full path
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX

    # cells stay empty until their GDS is read
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False

    if signal_only:
        config.produce_fills = False
        config.produce_pins = False
        config.produce_labels = False
        config.produce_cell_outlines = False
    return options


def layers_named(layout, pattern):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.fullmatch(pattern, info.name):
            found[info.name] = index
    return found


def is_via(cell):
    return cell.name.startswith(VIA_PREFIX)


def wire_shapes(layout, top, layers):
    return {name: top.shapes(index).size() for name, index in layers.items()}


# the top cell's own shapes and its via cells, leaving out the standard cells' layout
def via_shapes(layout, top, layers):
    counts = wire_shapes(layout, top, layers)
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if not is_via(child):
            continue
        copies = instance.cell_inst.size()
        for name, index in layers.items():
            counts[name] += copies * child.shapes(index).size()
    return counts


def placed_cells(layout, top):
    count = 0
    for instance in top.each_inst():
        if not is_via(layout.cell(instance.cell_index)):
            count += instance.cell_inst.size()
    return count


def layer_number(name):
    return int(name[1:])


def signal_nets_only(path):
    copy = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            if not inside:
                copy.write(line)
            if line.startswith("END SPECIALNETS"):
                inside = False
    copy.close()
    return copy.name


if not lefs.split() or not cell_gds.split():
    fail("no LEF or no cell GDS given")
for path in lefs.split() + cell_gds.split() + [lyt, def_file]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
if errors:
    sys.exit(1)

# signal routing alone
# the reader places the supply vias even with special routing turned off, so a copy without the special
# nets is read
signal_def = signal_nets_only(def_file)
signal = pya.Layout()
signal.read(signal_def, read_options(True))
os.remove(signal_def)
top = signal.top_cell()
wires = wire_shapes(signal, top, layers_named(signal, r"M\d"))
signal_vias = via_shapes(signal, top, layers_named(signal, r"V\d"))
routed = [name for name, count in wires.items() if count]

if routed:
    highest = max(layer_number(name) for name in routed)
    print(f"signal wires reach M{highest}, so V1 to V{highest - 1} must hold vias")
    for level in range(1, highest):
        if not signal_vias.get(f"V{level}"):
            fail(f"no signal via on V{level}: a LEF that defines the vias was not read")
elif unrouted == "1":
    print(f"WARNING {def_file} has no signal routing, so no signal via is checked")
else:
    fail(f"{def_file} has no signal routing")

# full stream
layout = pya.Layout()
layout.read(def_file, read_options(False))
top = layout.top_cell()
design = top.name
via_layers = layers_named(layout, r"V\d")
def_vias = via_shapes(layout, top, via_layers)
def_cells = placed_cells(layout, top)

for path in cell_gds.split():
    layout.read(path)

# the libraries' unused cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = set(empty_cells.split())
for index in top.called_cells():
    cell = layout.cell(index)
    if is_via(cell) or not cell.is_empty():
        continue
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == index)
    if cell.name in allowed:
        print(f"WARNING {cell.name} has no layout in the kit and stays an empty cell ({copies} placed)")
        cell.ghost_cell = False
    else:
        fail(f"no GDS for {cell.name} ({copies} placed)")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
if not errors:
    layout.write(gds_file, options)

    # the written file read back
    written = pya.Layout()
    written.read(gds_file)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [design]:
        fail(f"the GDS has the top cells {tops}, expected {design} alone")
    written_top = written.cell(design)
    written_layers = {}
    for name, index in via_layers.items():
        info = layout.get_info(index)
        written_layers[name] = written.layer(info.layer, info.datatype)
    gds_vias = via_shapes(written, written_top, written_layers)
    gds_cells = placed_cells(written, written_top)

    print(f"{'layer':<6} {'signal vias':>12} {'all vias':>12} {'in GDS':>12}")
    for name in sorted(via_layers, key=layer_number):
        print(f"{name:<6} {signal_vias.get(name, 0):>12} {def_vias[name]:>12} {gds_vias[name]:>12}")
        if gds_vias[name] != def_vias[name]:
            fail(f"{name} has {gds_vias[name]} via shapes in the GDS and {def_vias[name]} in the DEF")
    print(f"placed cells: {def_cells} in the DEF, {gds_cells} in the GDS")
    if gds_cells != def_cells:
        fail("the GDS does not place every cell of the DEF")

if errors:
    print(f"stream failed with {len(errors)} errors")
    if os.path.exists(gds_file):
        os.remove(gds_file)
    sys.exit(1)
print(f"{gds_file} written")
