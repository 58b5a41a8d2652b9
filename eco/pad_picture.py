import os
import sys

import klayout.db as db
import klayout.lay as lay

# A close-up of one bond pad, its bridge and the outer end of its I/O cell, centred on X and Y in
# um, with Activ, Metal3, TopMetal2, the opening and the seal ring shown.
gds_file, x, y, image_file = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
shown = {(1, 0), (30, 0), (134, 0), (9, 0), (39, 0)}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                   "sg13g2.lyp"))
for node in view.each_layer():
    node.visible = (node.source_layer, node.source_datatype) in shown
view.max_hier()
view.zoom_box(db.DBox(x - 75, y - 75, x + 75, y + 75))
view.save_image(image_file, 800, 800)
print(f"wrote {image_file}")
