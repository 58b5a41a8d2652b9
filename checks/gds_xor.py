import argparse
import sys
import time

import klayout.db as db

# metal, via and pad-opening layers, which a metal-only change may touch in the pad band
METAL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1",
                134: "TopMetal2", 19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1",
                133: "TopVia2", 9: "Passiv", 41: "dfpad"}
BASE_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 39: "EdgeSeal",
              44: "ThickGateOx", 46: "PWell", 189: "prBoundary"}
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=300.0)
arguments = parser.parse_args()

before = db.Layout()
before.read(arguments.before)
after = db.Layout()
after.read(arguments.after)
if abs(before.dbu - after.dbu) > 1e-9:
    sys.exit("FAIL gds xor: the two files have different database units")
um = 1 / after.dbu

# The pad band lies between the pad row's outer edge and the die edge: the die less the box
# that the pad ring's cells span.
ring = db.Box()
for instance in after.top_cell().each_inst():
    if instance.cell.name.startswith(PAD_CELLS):
        ring += instance.bbox()
if ring.empty():
    sys.exit("FAIL gds xor: no pad ring cells in the top cell")
die = after.top_cell().bbox() + before.top_cell().bbox()
band = db.Region(die) - db.Region(ring)


def layer_name(info):
    number = info.layer
    name = METAL_LAYERS.get(number) or BASE_NAMES.get(number) or f"layer {number}"
    return f"{name} {number}/{info.datatype}"


infos = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

start = time.time()
faults = []
changed = []
for key in sorted(infos):
    info = infos[key]
    processor = db.TilingProcessor()
    processor.dbu = after.dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.frame = die.to_dtype(after.dbu)
    for name, layout in (("a", before), ("b", after)):
        index = layout.find_layer(info)
        if index is None:
            index = layout.layer(info)
        processor.input(name, layout.begin_shapes(layout.top_cell(), index))
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, (a ^ b) & _tile)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()
    if difference.is_empty():
        continue
    area = difference.area() / um / um
    outside = (difference - band).area() / um / um
    box = difference.bbox().to_dtype(after.dbu)
    metal = info.layer in METAL_LAYERS
    changed.append(f"{layer_name(info)}: {area:.3f} um2 changed, {outside:.3f} um2 of it outside the pad band, "
                   f"within ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
    if not metal:
        faults.append(f"base layer {layer_name(info)} changed by {area:.3f} um2")
    elif outside > 0:
        faults.append(f"{layer_name(info)} changed by {outside:.3f} um2 outside the pad band")

print(f"gds xor: {len(infos)} layers compared in {time.time() - start:.0f} s, {len(changed)} changed")
for line in changed:
    print(f"  {line}")
if faults:
    for fault in faults:
        print(f"FAIL gds xor: {fault}")
    sys.exit(1)
print("PASS gds xor: no base layer changed, and metal changed only in the pad band")
