"""Small picture of a placed or routed layout, drawn from its DEF and the kit's LEF views."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, 800, 800)
