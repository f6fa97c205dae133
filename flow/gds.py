import os
import sys

import klayout.db as db

# Run as: python3 flow/gds.py FINAL.def OUT.gds
def_path, gds_path = sys.argv[1:3]
pdk_refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]

# LAYOUT FROM THE DEF
# The map file gives pins datatype 2 and their labels datatype 25, as the kit's decks read them.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(pdk_refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk_refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk_refs, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# CELL AND MACRO LAYOUTS
# Cells whose layout is given come from the GDS, not from their LEF abstracts.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(pdk_refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk_refs, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# EMPTY CELLS
# A placed cell left empty has no layout in the kit, and the GDS would pass without it.
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    sys.exit("no layout for " + ", ".join(empty))

# No time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_path, save)
print(f"{gds_path}: top cell {top.name}, {layout.cells()} cells")
