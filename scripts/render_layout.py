"""Layout picture of a DEF for the README and runs/ (usage: render_layout.py DEF PNG)."""

import glob
import sys

import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_DFF*.lef"))
lefs += [platform + "/lef/fakeram7_%s.lef" % size for size in ("64x256", "128x64", "256x32")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 900, 720)
