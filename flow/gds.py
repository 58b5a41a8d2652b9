import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def view(folder, name, kind):
    path = os.path.join(platform, folder, f"{name}.{kind}")
    if os.path.exists(path):
        return path
    return os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


# The platform's technology carries the layer map. Its LEF paths would count from the DEF's
# folder, so every file is named in full.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
                   [view("lef", name, "lef") for name in srams]
lefdef.macro_layout_files = [os.path.join(platform, "gds", name) for name in
                             ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")] + \
                            [view("gds", name, "gds") for name in srams]
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed master must come with its drawn layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {' '.join(sorted(missing))}")

# layers of the map only
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        print(f"dropping layer {info}")
        layout.delete_layer(index)

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.each_child_cell()))} masters")
