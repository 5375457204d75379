import pya

# the monitor's keep-out and the foot of its corridor, with the supply and signal wires of M5 to M9
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_lef_pins = False
config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)

shown = ("M5", "M6", "M7", "M8", "M9", "V7", "V8")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split(".")[0].split(" ")[0]
    properties.visible = name in shown and ".LABEL" not in properties.source and ".PIN" not in properties.source
    view.set_layer_properties(layers, properties)
    layers.next()

x0, y0, x1, y1 = [float(value) for value in box.split()]
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, 1000, int(1000 * (y1 - y0) / (x1 - x0)))
