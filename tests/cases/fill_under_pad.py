import sys

import klayout.db as db

# one Activ fill square at the centre of the first passivation opening, on a copy of the GDS
source_file, target_file = sys.argv[1:3]
layout = db.Layout()
layout.read(source_file)
top = layout.top_cell()
opening = next(iter(db.Region(top.begin_shapes_rec(layout.layer(9, 0))).merged().each()))
centre = opening.bbox().center()
half = round(1.0 / layout.dbu)
top.shapes(layout.layer(1, 22)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(target_file)
