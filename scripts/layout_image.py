# Draws the placement by unit from the boxes of scripts/layout_boxes.tcl.
# Usage: klayout -zz -r scripts/layout_image.py -rd box_file=BOXES -rd png_file=PNG
import pya

colors = {
    "u_unpack": "#1f77b4",
    "u_wgear": "#17becf",
    "u_qctl": "#2ca02c",
    "u_buffer": "#ff7f0e",
    "u_refill": "#d62728",
    "u_sched": "#9467bd",
    "u_ahb": "#8c564b",
    "u_clkgen": "#e377c2",
    "top": "#7f7f7f",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fsr")
layers = {}
for number, unit in enumerate(colors):
    layers[unit] = layout.layer(number + 1, 0)
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return pya.DBox(x1, y1, x2, y2)

with open(box_file) as handle:
    for line in handle:
        unit, kind, *values = line.split()
        if unit == "die":
            top.shapes(die_layer).insert(box(values))
        elif kind == "macro":
            top.shapes(macro_layer).insert(box(values))
        else:
            top.shapes(layers.get(unit, layers["top"])).insert(box(values))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fsr"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def show(layer, color, fill, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer.layer}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(color.lstrip("#"), 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

show(layout.get_info(die_layer), "#000000", "#ffffff", 1)
for unit, color in colors.items():
    show(layout.get_info(layers[unit]), color, color, 0)
show(layout.get_info(macro_layer), "#000000", "#c0c0c0", 0)

view.max_hier()
view.zoom_fit()
width = 400
view.save_image(png_file, width, 2 * width)
