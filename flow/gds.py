# Stream out

import os
import re
import sys

import klayout.db as db

level, def_file, gds_file = sys.argv[1:4]
blocks = sys.argv[4:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
block_gds = [name for name in blocks if name.endswith(".gds")]
block_lefs = [name for name in blocks if name.endswith(".lef")]

# Read the DEF with the platform's layer map and absolute LEF paths
# The technology's LEF paths count from the DEF's folder, so they are replaced to keep the vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram7_64x28")]
lefs += [os.path.abspath(name) for name in block_lefs]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
print(f"rfe: read {def_file}, {top.child_cells()} child cells")

# Empty every cell but the vias and the top, and fill them from the libraries' and blocks' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for name in libraries + [os.path.abspath(name) for name in block_gds]:
    layout.read(name, merge)
    print(f"rfe: merged {name}")

# Copy the top's tree alone, and stop on an empty cell other than an SRAM
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(layout.cell(level))
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    print(f"rfe: error, empty cells {empty[:10]}, orphan cells {orphans[:10]}")
    sys.exit(1)
final.write(gds_file)
print(f"rfe: wrote {gds_file}, {final.cells()} cells")
