#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py
# Small PNG of a placed or routed DEF
# ------------------------------------------------------------------

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x32.lef", "fakeram7_64x256.lef")]

# Cell outlines and pins only, so the picture shows the floorplan
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.max_hier()
view.zoom_fit()
height = int(args.width * 0.7)
view.save_image(args.png_file, args.width, height)
