import sys
import time

import klayout.db as db

start_merged_file, start_file, merged_file, seal_file, gds_file = sys.argv[1:6]

# Fill of an ECO: release 1.3's fill stays shape for shape, except within a window around what the
# ECO changed on each layer, where it is taken out and drawn again by the rules of the main fill.
WINDOW = 3.0

layout = db.Layout()
layout.read(merged_file)
top = layout.top_cell()
um = 1 / layout.dbu

start_merged = db.Layout()
start_merged.read(start_merged_file)
start = db.Layout()
start.read(start_file)


def drawn(target, number, datatypes=(0, 2)):
    cell = top if target is layout else target.top_cell()
    region = db.Region()
    for datatype in datatypes:
        index = target.find_layer(number, datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()


def instance_boxes(target):
    boxes = set()
    for instance in target.top_cell().each_inst():
        box = instance.bbox()
        boxes.add((instance.cell.name, box.left, box.bottom, box.right, box.top))
    return boxes


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# cells that came, went or changed master
changed_cells = db.Region()
for name, left, bottom, right, top_edge in instance_boxes(layout) ^ instance_boxes(start_merged):
    changed_cells.insert(db.Box(left, bottom, right, top_edge))
changed_cells.merge()
print(f"cell outlines changed: {changed_cells.count()} areas")

die = top.bbox()
centre = db.Region(db.Box(die.center(), die.center() + db.Vector(1, 1)))
seal = db.Layout()
seal.read(seal_file)
inside = (db.Region(die) - drawn(seal, 39, (0,))).interacting(centre).sized(round(-2 * um))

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
trans = drawn(layout, 26, (0,))
no_metal = drawn(layout, 160, (0,))


def window(numbers, with_cells):
    changed = db.Region()
    for number in numbers:
        changed += drawn(layout, number) ^ drawn(start_merged, number)
    if with_cells:
        changed += changed_cells
    return changed.merged().sized(round(WINDOW * um)) & inside


# windows of every layer, taken before the seal ring joins the layout
windows = {"feol": window((1, 5), True)}
for number in (8, 10, 30, 50, 67, 126, 134):
    windows[number] = window((number,), False)

# seal ring, as in the main fill
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info)).insert(db.Region(seal.top_cell().begin_shapes_rec(index)))


# release 1.3's fill outside the window
def keep_fill(numbers, area):
    kept = {}
    for number in numbers:
        index = start.find_layer(number, 22)
        old = db.Region(start.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
        kept[number] = old.not_interacting(area)
        top.shapes(layer(number, 22)).insert(kept[number])
        print(f"layer {number}: {old.count()} fill shapes, {old.count() - kept[number].count()} taken out")
    return kept


def fill(area, obstacles, tiles):
    for name, pitch, pieces in tiles:
        tile = layout.create_cell(f"eco_fill_{name}")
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


# Activ and GatPoly, outside every cell as in the main fill, clear of the fill that stays
feol_area = windows["feol"]
kept = keep_fill((1, 5), feol_area)
fill(feol_area, [(cells, 1.5), (trans, 1.1), (kept[1], 1.0), (kept[5], 1.0)],
     [("feol", (9.4, 5.0), [(1, 22, (0.4, 0.4, 4.1, 4.6)), (5, 22, (4.4, 0.4, 9.4, 4.6))]),
      ("activ", (3.0, 3.0), [(1, 22, (0.5, 0.5, 2.5, 2.5))])])

# metals, each in its own window
keep_out = {8: pads + macros, 10: macros, 30: pads + macros, 50: pads + macros, 67: pads}
for number in (8, 10, 30, 50, 67):
    area = windows[number]
    kept = keep_fill((number,), area)
    fill(area - no_metal - drawn(layout, number, (23,)) - keep_out[number] - bond_pads,
         [(drawn(layout, number), 0.45), (trans, 1.0), (kept[number], 0.45)],
         [(f"m{number}_large", (4.8, 4.8), [(number, 22, (0.4, 0.4, 4.4, 4.4))]),
          (f"m{number}_small", (1.42, 1.42), [(number, 22, (0.21, 0.21, 1.21, 1.21))])])

# The top metals carry only the grid, which the ECO leaves alone: their fill stays whole.
for number in (126, 134):
    area = windows[number]
    if not area.is_empty():
        sys.exit(f"layer {number} changed, and this fill keeps the top metals' fill whole")
    keep_fill((number,), area)

print(f"filled in {time.process_time():.0f} s")
# every tile cell, also one that no window took and so never became a child of the top
tiles = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("eco_fill_")]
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
for number, name in ((1, "Activ"), (5, "GatPoly"), (8, "Metal1"), (10, "Metal2"), (30, "Metal3"),
                     (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1"), (134, "TopMetal2")):
    density = drawn(layout, number, (0, 2, 22)).area() / top.bbox().area()
    print(f"{name} density {100 * density:.1f} %")
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"the layout has {len(tops)} top cells: {', '.join(tops)}")
layout.write(gds_file)
