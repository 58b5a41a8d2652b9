#!/usr/bin/env python3
import sys

import klayout.db as db

FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PASSIV = 9
OPENINGS = 65


def fail(message):
    print("FAIL fill under bond pads: " + message)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: fill_under_pads.py GDS")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail("cannot read %s (%s)" % (sys.argv[1], error))
top = layout.top_cell()

# passivation openings inside the bond pads (the seal ring has its own), and fill shapes of each layer
bond_pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
openings = db.Region(top.begin_shapes_rec(layout.layer(PASSIV, 0))).merged().inside(bond_pads)
if openings.count() != OPENINGS:
    fail("%d passivation openings, expected %d" % (openings.count(), OPENINGS))
counts = {}
for name, number in FILL_LAYERS.items():
    fill = db.Region(top.begin_shapes_rec(layout.layer(number, 22)))
    if fill.is_empty():
        fail("no %s fill in %s" % (name, sys.argv[1]))
    counts[name] = fill.interacting(openings).count()

under = sum(counts.values())
print("%s fill under bond pads: %s fill shapes under the %d openings (%s)"
      % ("PASS" if under == 0 else "FAIL", under, openings.count(),
         ", ".join("%s %d" % item for item in counts.items())))
sys.exit(0 if under == 0 else 1)
