import sys
import time

import klayout.db as db

merged_file, seal_file, gds_file = sys.argv[1:4]

layout = db.Layout()
layout.read(merged_file)
top = layout.top_cell()
um = 1 / layout.dbu


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatypes=(0, 2)):
    region = db.Region()
    for datatype in datatypes:
        region += db.Region(top.begin_shapes_rec(layer(number, datatype)))
    return region.merged()


# seal ring, as shapes of the top cell
seal = db.Layout()
seal.read(seal_file)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info)).insert(db.Region(seal.top_cell().begin_shapes_rec(index)))

# fill area, 2 um inside the seal ring
die = top.bbox()
centre = db.Region(db.Box(die.center(), die.center() + db.Vector(1, 1)))
inside = (db.Region(die) - shapes(39, (0,))).interacting(centre).sized(round(-2 * um))

# outlines of all cells, of the SRAMs and of the pad ring's cells
cells = db.Region()
macros = db.Region()
pads = db.Region()
bond_pads = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif "IOPad" in name or name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(instance.bbox())
    elif name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
cells.merge()
macros.merge()
pads.merge()
bond_pads = bond_pads.merged().sized(round(1.5 * um))
trans = shapes(26, (0,))
no_metal = shapes(160, (0,))


# Each tile is a fill cell whose footprint holds its shapes and half the spacing to the next
# tile. Tiles go into the area clear of each obstacle by its spacing, less what the footprint
# already keeps, and the parts left over take the next, smaller tile.
def fill(area, obstacles, tiles):
    for name, pitch, pieces in tiles:
        tile = layout.create_cell(f"fill_{name}")
        margin = pitch[0]
        for number, datatype, box in pieces:
            tile.shapes(layer(number, datatype)).insert(db.Box(*[round(value * um) for value in box]))
            margin = min(margin, box[0], box[1], pitch[0] - box[2], pitch[1] - box[3])
        free = area
        for region, spacing in obstacles:
            free = free - region.sized(round((spacing - margin) * um))
        footprint = db.Box(0, 0, round(pitch[0] * um), round(pitch[1] * um))
        left = db.Region()
        top.fill_region(free, tile.cell_index(), footprint, None, left, db.Vector(), None)
        area = area - (free - left)


def flatten_fill():
    tiles = [index for index in top.each_child_cell() if layout.cell(index).name.startswith("fill_")]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 22:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells(tiles)
        top.shapes(index).insert(db.Region(iterator))
    for index in tiles:
        layout.delete_cell(index)


# density over the whole die, as the kit's density rules take it
def density(number):
    return shapes(number, (0, 2, 22)).area() / top.bbox().area()


# Activ and GatPoly fill only outside every cell, so no device layer lies over one. A tile holds
# an Activ block and a GatPoly block, and the parts left over take Activ alone. The bond pads keep
# fill out of much of the band outside the pad ring, so the GatPoly block is as wide as its filler
# rule allows (5 um) and the blocks stand 0.8 um apart from row to row, the filler spacing, which
# keeps GatPoly above its 15% global density. No rule spaces the two fillers from each other.
fill(inside, [(cells, 1.5), (trans, 1.1)],
     [("feol", (9.4, 5.0), [(1, 22, (0.4, 0.4, 4.1, 4.6)), (5, 22, (4.4, 0.4, 9.4, 4.6))]),
      ("activ", (3.0, 3.0), [(1, 22, (0.5, 0.5, 2.5, 2.5))])])

# Metal fill keeps 0.45 um from drawn metal and 1 um from devices. Below Metal5 it stays out of
# the SRAMs, whose own metal leaves no room for it, and on every layer but Metal2 out of the pad
# cells. Metal2 misses its global density without them. No fill comes within 1.5 um of a bond
# pad, on any layer. The small squares go between the routes.
keep_out = {8: pads + macros, 10: macros, 30: pads + macros, 50: pads + macros, 67: pads}
keep_out = {number: region + bond_pads for number, region in keep_out.items()}
for number in (8, 10, 30, 50, 67):
    fill(inside - no_metal - shapes(number, (23,)) - keep_out[number], [(shapes(number), 0.45), (trans, 1.0)],
         [(f"m{number}_large", (4.8, 4.8), [(number, 22, (0.4, 0.4, 4.4, 4.4))]),
          (f"m{number}_small", (1.42, 1.42), [(number, 22, (0.21, 0.21, 1.21, 1.21))])])

# top metal fill, 3 um clear of drawn top metal
for number in (126, 134):
    fill(inside - no_metal - shapes(number, (23,)) - pads - bond_pads, [(shapes(number), 3.0), (trans, 4.9)],
         [(f"tm{number}", (9.0, 9.0), [(number, 22, (1.5, 1.5, 7.5, 7.5))])])

print(f"filled in {time.process_time():.0f} s")
flatten_fill()
for number, name in ((1, "Activ"), (5, "GatPoly"), (8, "Metal1"), (10, "Metal2"), (30, "Metal3"),
                     (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1"), (134, "TopMetal2")):
    print(f"{name} density {100 * density(number):.1f} %")
layout.write(gds_file)
