import pya

WIDTH = 640

# Cells show as grey instance boxes, under these layers.
STYLE = {
    "M6.BLK": (0x60a0ff, 5),
    "M5": (0x40c040, 0),
    "M6": (0xff8020, 0),
    "M3.PIN": (0xe00000, 0),
    "M5.PIN": (0xe00000, 0),
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.add_missing_layers()
layout = view.cellview(0).layout()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.visible = name in STYLE
    if properties.visible:
        color, pattern = STYLE[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("inst-color", "#c0c0d0")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
