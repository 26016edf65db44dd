import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
run_dir = os.path.dirname(def_path)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(
    os.path.abspath(os.path.join(run_dir, "kit", name))
    for name in os.listdir(os.path.join(run_dir, "kit"))
    if name.endswith(".lef")
)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    if any(name in layers.current().source for name in ("met4", "met5")):
        layers.current().visible = False
    layers.next()
view.zoom_fit()
view.save_image(png_path, 900, 660)
