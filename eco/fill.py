import sys

import klayout.db as db

merged_file, seal_file, release_file, gds_file = sys.argv[1:5]

layout = db.Layout()
layout.read(merged_file)
top = layout.top_cell()
um = 1 / layout.dbu

# seal ring, as shapes of the top cell, as in the release
seal = db.Layout()
seal.read(seal_file)
for index in seal.layer_indexes():
    top.shapes(layout.layer(seal.get_info(index))).insert(db.Region(seal.top_cell().begin_shapes_rec(index)))

# The fill is the release's, shape for shape, so that no base layer changes. Metal fill that
# the moved bond pads and their bridges now reach is taken out, keeping the release's spacings
# from drawn metal (0.45 um, top metals 3 um).
release = db.Layout()
release.read(release_file)
if abs(release.dbu - layout.dbu) > 1e-9:
    sys.exit("the release GDS has another database unit")
spacing = {10: 0.45, 30: 0.45, 50: 0.45, 67: 0.45, 126: 3.0, 134: 3.0}
kept = 0
removed = 0
for index in release.layer_indexes():
    info = release.get_info(index)
    if info.datatype != 22:
        continue
    fill = db.Region(release.top_cell().shapes(index))
    if info.layer in spacing:
        drawn = db.Region()
        for datatype in (0, 2):
            drawn += db.Region(top.begin_shapes_rec(layout.layer(info.layer, datatype)))
        clash = fill.interacting(drawn.merged().sized(round(spacing[info.layer] * um) - 1))
        if not clash.is_empty():
            print(f"layer {info.layer}/22: {clash.count()} fill shapes removed beside the moved bond pads")
        removed += clash.count()
        fill = fill - clash
    kept += fill.count()
    top.shapes(layout.layer(info)).insert(fill)

print(f"fill: {kept} shapes of the release kept, {removed} removed")
layout.write(gds_file)
