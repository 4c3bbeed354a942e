import os

import pya

COLORS = {
    "die": 0x404040, "blockage": 0xff40ff, "macro": 0x8080c0, "unattributed": 0xa0a0a0,
    "u_fifo": 0x40c040, "u_normalizer": 0xe0c020, "u_min_tree": 0xe06020, "u_decision": 0xc02020,
    "u_reg_port": 0x20c0c0, "u_reg_file": 0x2080e0, "lane0": 0xff8080, "lane1": 0x80ff80,
    "lane2": 0x8080ff, "lane3": 0xffff80, "lane4": 0xff80ff, "pin": 0xffffff, "label": 0xffffff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        if group not in layers:
            layers[group] = len(layers) + 1
        top.shapes(layout.layer(layers[group], 0)).insert(pya.DBox(*map(float, corners)))

# LEGEND
die = top.bbox(layout.layer(layers["die"], 0)).to_dtype(layout.dbu) if "die" in layers else pya.DBox(0, 0, 100, 100)
step = die.height() / 30
legend = [group for group in COLORS if group in layers and group not in ("die", "pin")]
for index, group in enumerate(legend):
    y = die.top - (index + 1) * step
    swatch = pya.DBox(die.right + step, y, die.right + 2 * step, y + 0.7 * step)
    top.shapes(layout.layer(layers[group], 0)).insert(swatch)
    label = pya.DText(group, pya.DTrans(die.right + 2.5 * step, y))
    label.size = 0.7 * step
    top.shapes(layout.layer(layers.setdefault("label", len(layers) + 1), 0)).insert(label)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.add_missing_layers()
names = {number: group for group, number in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    group = names[properties.source_layer]
    color = COLORS.get(group, 0xffffff)
    properties.name = group
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if group in ("die", "blockage") else 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_box(pya.DBox(die.left - step, die.bottom - step, die.right + 10 * step, die.top + step))
view.save_image(os.environ["PICTURE"], 900, 900)
