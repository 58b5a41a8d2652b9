import sys

import klayout.db as db

# one 2 x 2 um Activ square at the die centre, on top of a copy of the given GDS
source_file, target_file = sys.argv[1:3]
layout = db.Layout()
layout.read(source_file)
top = layout.top_cell()
centre = top.bbox().center()
half = round(1.0 / layout.dbu)
top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(target_file)
