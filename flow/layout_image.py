import re

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_regular_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)

# the M9 supply pins would cover the cells
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source.startswith("M9") or ".LABEL" in properties.source:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

# spare cells filled, each island framed
show_spares = globals().get("spares", "0")
if show_spares not in ("0", "1"):
    raise RuntimeError(f"spares={show_spares}, expected 0 or 1")
if show_spares == "1":
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    cell_layer = layout.layer(pya.LayerInfo("SPARE"))
    island_layer = layout.layer(pya.LayerInfo("SPARE.ISLAND"))
    islands = {}
    with open(def_file) as handle:
        section = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (spare_\S*) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if not section or not match:
                continue
            name, master, x, y, orientation = match.groups()
            if layout.cell(master) is None:
                raise RuntimeError(f"no LEF macro {master} for {name}")
            outline = layout.cell(master).dbbox()
            width, height = outline.width(), outline.height()
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = int(x) * layout.dbu
            bottom = int(y) * layout.dbu
            box = pya.DBox(left, bottom, left + width, bottom + height)
            top.shapes(cell_layer).insert(box)
            island = re.match(r"spare_(\d+)_", name)
            key = island.group(1) if island else name
            islands[key] = islands.get(key, pya.DBox()) + box
    if not islands:
        raise RuntimeError(f"{def_file} has no instance named spare_*")
    # a margin of 1.5 um makes an island of two rows about 20 px high at 1200 px
    for box in islands.values():
        top.shapes(island_layer).insert(box.enlarged(1.5, 1.5))
    for index, colour, dither, width in ((island_layer, 0xff2020, 1, 3), (cell_layer, 0xffff00, 0, 1)):
        node = pya.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    print(f"layout_image: {top.shapes(cell_layer).size()} spare cells in {len(islands)} islands")

view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, int(1200 / 1.3))
