import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
views = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
for size in ("256x64", "256x16", "512x64"):
    views.append(kit + f"/sg13g2_sram/lef/RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
views += [os.path.abspath(path) for path in sys.argv[4:]]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = views

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(200, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
