import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_image.py DEF PNG LEF...")
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# cells and macros by their LEF abstracts; the supply straps would cover them
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
# a routed layout (LAYOUT_ROUTED=1) shows its signal wires
routed = os.environ.get("LAYOUT_ROUTED") == "1"
lefdef.produce_routing = routed
lefdef.produce_lef_labels = False
lefdef.produce_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# M1 to M3 only, where macro obstructions fill the outline, or M4 to M7 when routed, since the
# lower layers cover everything; pins, implants and upper metal hidden
hidden = r"^([MV][0-3]|[MV][89]|OUTLINE)" if routed else r"^[MV][4-9]"
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0]
    if re.match(hidden, name) or name.endswith(".PIN") or "VT" in name:
        node.visible = False
    layer.next()

view.zoom_fit()

# 900 pixels on the long side keeps the file under 300 kB
box = view.active_cellview().cell.dbbox()
scale = 900 / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale) + 20, int(box.height() * scale) + 20)
