"""Render a placed or routed DEF as a PNG with KLayout (klayout -zz -r scripts/layout_picture.py -rd def_path=... -rd out=...)."""
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
lefs += [path for path in globals().get("extra_lefs", "").split(",") if path]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

view.zoom_fit()
view.save_image(out, int(size), int(size))
print(f"wrote {out}")
