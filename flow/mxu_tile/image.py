# LAYOUT PICTURE
# klayout -zz -r flow/mxu_tile/image.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG
# LEF paths count from the DEF's folder, so they are given absolute.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (999/0)"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# SRAMs drawn solid on a layer of their own, from their placement in the DEF
# and their size in the LEF
import re
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (fake\w+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
definition = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
sram_layer = layout.layer(998, 0, "SRAM")
for master, x, y, orient in re.findall(r"- \S+ (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", definition):
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    top.shapes(sram_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))
view.add_missing_layers()

# cell outlines, SRAMs and keep-outs
styles = {"OUTLINE": (0x203060, 1), "SRAM": (0x909090, 0), "PLACEMENT_BLK": (0xc03030, 5)}
for layer in view.each_layer():
    name = layer.source.split()[0]
    if name.startswith("SRAM"):
        name = "SRAM"
    layer.visible = name in styles
    if name in styles:
        layer.fill_color, layer.dither_pattern = styles[name]
        layer.frame_color = styles[name][0]
view.zoom_fit()
view.save_image(png, 1600, 1100)
