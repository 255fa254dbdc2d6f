import os
import sys

import pya

build_dir = os.environ["BUILD_DIR"]
block = os.environ["BLOCK"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
partition = os.path.normpath(os.path.join(build_dir, "..", "enc_part"))

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]
if block == "enc_top":
    lefs.append(os.path.join(partition, "abstract", "enc_part.lef"))
    layouts.insert(0, os.path.join(partition, "final.gds"))

# LEF paths are given in full, since the technology file would look for them
# beside the DEF and drop the vias without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.top_cell()

# cells' own layouts fill the empty macros; a cell that is already there stays
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, cell_options)

placed = set(instance.cell_index for instance in top.each_inst())
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.cell_index() in placed and cell.is_empty())]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(os.path.join(build_dir, "final.gds"))
print("gds: %s written with %d cells" % (top.name, layout.cells()))
