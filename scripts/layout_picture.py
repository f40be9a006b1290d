import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 0

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 900)
