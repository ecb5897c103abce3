import os
import pya

# The routing layers are shown in the kit's colours. The base layers and fill are hidden, since
# at the size of the picture they cover the wiring.
view = pya.LayoutView()
view.load_layout(os.environ["FLOW_GDS"], True)
view.load_layer_props(os.environ["FLOW_LAYERS"])
shown = os.environ["FLOW_SHOWN"].split()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = 600
view.save_image(os.environ["FLOW_PICTURE"], int(height * box.width() / box.height()), height)
