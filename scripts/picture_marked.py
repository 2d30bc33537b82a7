# Layout from a DEF with marker boxes drawn over it (scripts/picture_marked.sh)
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Marker layers, filled and outlined so that a cell a few sites wide still shows
colors = {"new": 0xE00000, "spare": 0x0050FF}
layers = {}
for number, kind in enumerate(colors):
    layers[kind] = layout.layer(1000 + number, 0, "marker_" + kind)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (1000 + number)
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)

# Boxes grown to 1.5 um at least
grow = 0.75
for line in open(markers):
    kind, x1, y1, x2, y2 = line.split()
    x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    box = pya.DBox(min(x1, cx - grow), min(y1, cy - grow), max(x2, cx + grow), max(y2, cy + grow))
    top.shapes(layers[kind]).insert(box)

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
outline = top.dbbox()
width = int(width)
view.save_image(out, width, int(width * outline.height() / outline.width()))
