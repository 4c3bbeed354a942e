import os

import pya

GROUPS = {
    "lane0": ("lane 0", 0xff5a5a), "lane1": ("lane 1", 0x5ad25a), "lane2": ("lane 2", 0x5a8cff),
    "lane3": ("lane 3", 0xc8b4ff), "lane4": ("lane 4", 0xb4ffb4), "u_normalizer": ("normalizer", 0xf0d23c),
    "u_fifo": ("cluster FIFO", 0x3cc8c8), "u_min_tree": ("minimum tree", 0xff9628),
    "u_decision": ("decision", 0xe664e6), "u_reg_port": ("register port", 0xc8a078),
    "u_reg_file": ("register file", 0x9b6eff),
    "clock_tree": ("clock tree", 0xffffff), "unattributed": ("unattributed", 0x808080), "macro": ("macros", 0x606078),
    "blockage": ("blockages", 0xb0b0b0), "port": ("pins", 0xffff80), "die": (None, 0x404040), "pin": (None, 0xffffff),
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
legend = [group for group, (label, color) in GROUPS.items() if group in layers and label]
for index, group in enumerate(legend):
    y = die.top - (index + 1) * step
    swatch = pya.DBox(die.right + step, y, die.right + 2 * step, y + 0.7 * step)
    top.shapes(layout.layer(layers[group], 0)).insert(swatch)
    label = pya.DText(GROUPS[group][0], pya.DTrans(die.right + 2.5 * step, y))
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
    color = GROUPS.get(group, (None, 0xffffff))[1]
    properties.name = group
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = {"die": 1, "blockage": 5}.get(group, 0)
    # Pins are a fraction of a micron, below one pixel at this scale; a wide frame keeps them in sight.
    properties.width = 3 if group == "port" else 1
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_box(pya.DBox(die.left - step, die.bottom - step, die.right + 10 * step, die.top + step))
view.save_image(os.environ["PICTURE"], 900, 900)
