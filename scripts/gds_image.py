# Draws the routed metal of the final GDS from M3 up, one colour a layer, with the macros shaded.
# Usage: klayout -zz -r scripts/gds_image.py -rd gds_file=GDS -rd png_file=PNG
import pya

# ASAP7 GDS layer numbers of M3 to M7 and the macro boundary
metals = [
    (30, "#2e8b57"),
    (40, "#daa520"),
    (50, "#c71585"),
    (60, "#20b2aa"),
    (70, "#8b4513"),
]
boundary = 235

view = pya.LayoutView()
index = view.load_layout(gds_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

for number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color.lstrip("#"), 16)
    properties.frame_color = int(color.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

properties = pya.LayerPropertiesNode()
properties.source = f"{boundary}/*@1"
properties.frame_color = 0x808080
properties.fill_color = 0xdddddd
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 1180)
