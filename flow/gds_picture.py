import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# GDS numbers of the platform's layer map: routing layers M2 to M9 and their vias. M1, the rails and the cells'
# inner layers are left out, so that the picture shows the wiring and the supply mesh.
SHOWN = {
    "M2": (20, "#4a78c4"), "M3": (30, "#4caf50"), "M4": (40, "#e0a030"), "M5": (50, "#c45ac4"),
    "M6": (60, "#40b0b0"), "M7": (70, "#d05050"), "M8": (80, "#707070"), "M9": (90, "#303030"),
}

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
for name, (number, color) in SHOWN.items():
    layer = layout.find_layer(number, 0)
    if layer is None:
        sys.exit(f"gds_picture: {gds} has no {name} ({number}/0)")
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 1200, 1200)
print(f"gds_picture: {png}")
