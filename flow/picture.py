# ======================================================================
# picture.py    Layout picture of a tme database, from its DEF
# ======================================================================
# Usage: $PYTHON_EXE flow/picture.py DEF PNG [WIDTH]

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Technology and cell views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128")]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

shown = ("M4", "M7", "OUTLINE", "BOUNDARY")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source.split("@")[0].split("(")[0].strip()
    props.visible = any(name.startswith(prefix) for prefix in shown) or "OUTLINE" in name.upper()
    view.set_layer_properties(layer, props)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / max(box.width(), 1e-3))
view.zoom_box(box)
view.save_image(png_path, width, height)
