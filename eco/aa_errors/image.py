# Layout picture of the ECO chip with its new cells marked, run as:
# klayout -zz -r eco/aa_errors/image.py -rd def=... -rd png=... -rd lyp=... -rd lefs=... -rd cells=cells_added.txt
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.load_layer_props(lyp)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# A square of 40 um round each new cell, so that it shows at full-chip scale
marks = layout.layer(pya.LayerInfo(1000, 0, "eco_cells"))
half = int(20.0 / layout.dbu)
count = 0
with open(cells) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) != 4:
            raise RuntimeError(f"unparsed line in {cells}: {line.strip()}")
        x = int(round(int(fields[2]) * 0.001 / layout.dbu))
        y = int(round(int(fields[3]) * 0.001 / layout.dbu))
        top.shapes(marks).insert(pya.Box(x - half, y - half, x + half, y + half))
        count += 1
if count == 0:
    raise RuntimeError(f"no cells in {cells}")

properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xFF0000
properties.frame_color = 0xFF0000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 800)
print(f"{count} cells marked")
