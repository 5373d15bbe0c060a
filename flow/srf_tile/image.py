import os
import re

import klayout.db as db
import klayout.lay as lay

# LAYOUT
# Straps and pins come through the LEF/DEF reader. Its cells have no outlines, so the cell boxes
# are taken from the DEF placement and the LEF sizes.
lefs = os.environ["TILE_LEFS"].split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(os.environ["TILE_DEF"], options)
top = layout.top_cell()

sizes = {}
for lef in lefs:
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# CELLS BY HOP
with open(os.environ["TILE_DEF"]) as text:
    definition = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
components = definition[definition.index("\nCOMPONENTS"):definition.index("\nEND COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
hop_name = re.compile(r"^gen_hop\\?\[(\d+)\\?\]")
cell_layers = {"other": layout.layer(1000, 0)}
for name, master, x, y, orientation in placement.findall(components):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    match = hop_name.match(name)
    key = int(match.group(1)) if match else "other"
    if key not in cell_layers:
        cell_layers[key] = layout.layer(1001 + key, 0)
    left = float(x) / units
    bottom = float(y) / units
    top.shapes(cell_layers[key]).insert(db.DBox(left, bottom, left + width, bottom + height))

# VIEW
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, colour, dither):
    info = layout.get_info(layer_index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = 0xFF000000 | colour
    properties.frame_color = 0xFF000000 | colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


hop_colours = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e]
show(cell_layers["other"], 0xb0b0b0, 0)
for hop in sorted(key for key in cell_layers if key != "other"):
    show(cell_layers[hop], hop_colours[hop % len(hop_colours)], 0)
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if name in ("M5", "M6"):
        show(layer_index, 0x303030, 1)
    elif name.endswith(".PIN") or name == "OUTLINE":
        show(layer_index, 0x000000, 1)
view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()

width = int(os.environ["TILE_IMAGE_WIDTH"])
box = top.dbbox()
view.save_image(os.environ["TILE_IMAGE"], width, int(width * box.height() / box.width()))
