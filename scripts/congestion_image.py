import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit("usage: congestion_image.py DEF REPORT PNG LEF...")
def_file, report_file, png_file = sys.argv[1:4]
lef_files = sys.argv[4:]

# macros and cells by their LEF abstracts, without wires
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.produce_lef_labels = False
lefdef.produce_labels = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# each box of the report as a box on a layer of its own: the global router's overflowing gcells,
# or the detailed router's violation markers, which it writes in the same form
boxes = re.findall(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", open(report_file).read())
if not boxes:
    sys.exit(f"no congestion box in {report_file}")
congestion = layout.layer(db.LayerInfo(999, 0, "CONGESTION"))
for x0, y0, x1, y1 in boxes:
    top.shapes(congestion).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.add_missing_layers()
view.max_hier()

# macro outlines and the congestion only
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0]
    if name.startswith("CONGESTION"):
        node.fill_color = 0xD02020
        node.frame_color = 0xD02020
        node.dither_pattern = 0
    elif not name.startswith("M4"):
        node.visible = False
    layer.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
scale = 900 / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale) + 20, int(box.height() * scale) + 20)
print(f"{png_file}: {len(boxes)} boxes of {report_file}")
