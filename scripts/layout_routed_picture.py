import pya

# SIGNAL LAYERS AND COLOURS
# The supply straps of M5 and above would hide the rest, so only the signal
# layers M2 to M4 and the banks are drawn.
LAYERS = [
    (20, 0, 0x3050c0),
    (30, 0, 0x30a040),
    (40, 0, 0xd08020),
]
SIZE = int(globals().get("size", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

for layer, datatype, colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer, datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# BANKS
outline = layout.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram7"):
        top.shapes(outline).insert(instance.bbox())
node = pya.LayerPropertiesNode()
node.source = "1000/0@1"
node.fill_color = 0x404040
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(top.dbbox())
view.save_image(png, SIZE, SIZE)
