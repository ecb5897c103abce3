import os
import pya

# The routing layers are shown, one colour each from the lowest up. The base layers and fill are
# hidden, since at the size of the picture they cover the wiring.
view = pya.LayoutView()
view.load_layout(os.environ["FLOW_GDS"], True)
view.load_layer_props(os.environ["FLOW_LAYERS"])
shown = os.environ["FLOW_SHOWN"].split()
colours = [0x1f77b4, 0x2ca02c, 0xd62728, 0xff7f0e, 0x9467bd]
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    layer = f"{properties.source_layer}/{properties.source_datatype}"
    properties.visible = layer in shown
    if properties.visible:
        colour = 0xff000000 | colours[shown.index(layer) % len(colours)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = 600
view.save_image(os.environ["FLOW_PICTURE"], int(height * box.width() / box.height()), height)
