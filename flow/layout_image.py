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

view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, int(1200 / 1.3))
