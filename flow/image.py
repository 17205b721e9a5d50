# Layout picture

import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

definition, picture = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the placed layout with the kit's and the level's abstracts
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.lef_files = ([os.path.join(platform, "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_64x28.lef")]
                    + [os.path.abspath(name) for name in sys.argv[3:]])
config.read_lef_with_def = False
print(f"image: reading {definition}", flush=True)
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Draw cell outlines, signal pins and the keep-out
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.split()[0] in ("OUTLINE", "M4.PIN", "M5.PIN", "PLACEMENT_BLK")
    if name.startswith("OUTLINE"):
        layer.frame_color = 0x3050a0
        layer.fill_color = 0x90b0e0
        layer.dither_pattern = 1
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
view.save_image(picture, 800, int(800 * outline.height() / outline.width()))
print(f"image: wrote {picture}", flush=True)
