"""The failing case of the kit antenna check: one inverter of the kit whose input pin A carries a
500 um Metal1 wire and nothing else, so the metal area over the gate area far exceeds the limit.

Usage: $PYTHON_EXE tests/cases/antenna_long_wire.py OUTPUT.gds
The inverter's layout is read from the kit at run time; the output goes to the build folder.
"""
import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)


def main(output):
    kit = db.Layout()
    kit.read(KIT_GDS)
    inverter = kit.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna case: no sg13g2_inv_1 in " + KIT_GDS)

    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_long_wire")
    copy = layout.create_cell("sg13g2_inv_1")
    copy.copy_tree(inverter)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))

    # the Metal1 pin shape under the label A
    label = [shape.text for shape in inverter.shapes(kit.layer(*METAL1_TEXT)).each() if shape.is_text()
             and shape.text.string == "A"]
    pins = [shape.box for shape in inverter.shapes(kit.layer(*METAL1_PIN)).each() if shape.is_box()
            and label and shape.box.contains(label[0].trans.disp.to_p())]
    if len(pins) != 1:
        sys.exit("antenna case: no single Metal1 pin shape under label A")
    pin = pins[0]

    # 500 um of Metal1 leftwards from the pin, at the pin's height, clear of the supply rails
    length = int(round(500.0 / layout.dbu))
    wire = db.Box(pin.left - length, pin.bottom, pin.left + 1, pin.top)
    top.shapes(layout.layer(*METAL1)).insert(wire)
    layout.write(output)
    print(f"antenna case: {output}, sg13g2_inv_1 with a {wire.width() * layout.dbu:.1f} x "
          f"{wire.height() * layout.dbu:.2f} um Metal1 wire on pin A")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
