# GDS merge: routed DEF with the kit's cell and SRAM layouts
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"),
]

# read the DEF, taking every cell's layout from the kit's GDS instead of its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"merge: read {source}, top cell {top.name}, {top.child_instances()} instances")

# check that every placed cell has a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"merge: cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

layout.write(target)
print(f"merge: wrote {target}")
