import os
import pya

build = os.environ["FLOW_BUILD"]
colours = {
    "other": 0x909090, "u_front": 0x1f77b4, "u_tail": 0xff7f0e, "u_base": 0x2ca02c,
    "u_filter": 0xd62728, "u_xtalk": 0x9467bd, "u_regs": 0x8c564b, "u_port": 0xe377c2,
    "u_weights": 0x17becf, "pin": 0x000000, "die": 0x000000,
}

layout = pya.Layout()
top = layout.create_cell("frec")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}
with open(os.path.join(build, "picture.txt")) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            layout.dbu = 1.0 / int(fields[5])
            die = pya.Box(*map(int, fields[1:5]))
            edge = die.width() // 200
            for frame in (pya.Box(die.left, die.bottom, die.right, die.bottom + edge),
                          pya.Box(die.left, die.top - edge, die.right, die.top),
                          pya.Box(die.left, die.bottom, die.left + edge, die.top),
                          pya.Box(die.right - edge, die.bottom, die.right, die.top)):
                top.shapes(layers["die"]).insert(frame)
        else:
            top.shapes(layers[fields[0]]).insert(pya.Box(*map(int, fields[1:5])))

# rendering
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("frec"), index)
view.add_missing_layers()
names = list(colours)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = names[properties.source_layer]
    properties.fill_color = 0xff000000 | colours[name]
    properties.frame_color = 0xff000000 | colours[name]
    properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = 600
view.save_image(os.environ["FLOW_PICTURE"], int(height * box.width() / box.height()), height)
