#!/usr/bin/env python3
"""Count the markers of a KLayout report database written by one of the kit's rule decks.

Usage: drc_report.py NAME REPORT [MIN_RULES] [--kit-cell RULE --def DEF]

Prints one line starting PASS or FAIL. It fails on any marker, on a report that cannot be read,
and on one that lists fewer than MIN_RULES rules (default 1), which means the deck stopped early.
With --kit-cell, the markers of RULE that the deck reports inside the kit's bond pad cell, or in
the top cell wholly inside a bond pad of the DEF, belong to the kit's bond pad cell itself: they
are listed apart and not counted. Any other marker of RULE counts.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?"


def bond_pads(path):
    """The design's name, and the boxes in um of its bond pads, which are square, so orientation
    does not matter."""
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = []
    for side, x, y in re.findall(r"^\s+- IO_BOND_\S+ bondpad_(\d+)x\d+ \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)",
                                 text, re.M):
        left, bottom = int(x) / units, int(y) / units
        boxes.append((left, bottom, left + int(side), bottom + int(side)))
    return design, boxes


def marker_box(item):
    """Bounding box in um of every coordinate in a marker's values."""
    points = []
    for value in item.iter("value"):
        points += [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", value.text or "")]
    if not points:
        return None
    return (min(x for x, _ in points), min(y for _, y in points),
            max(x for x, _ in points), max(y for _, y in points))


def inside(box, boxes):
    return any(box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
               for left, bottom, right, top in boxes)


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("name")
    parser.add_argument("report")
    parser.add_argument("min_rules", nargs="?", type=int, default=1)
    parser.add_argument("--kit-cell")
    parser.add_argument("--def", dest="def_file")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        print("FAIL drc report: usage: drc_report.py NAME REPORT [MIN_RULES] [--kit-cell RULE --def DEF]")
        return 1
    name, path = arguments.name, arguments.report
    design, pads = "", []
    if arguments.kit_cell:
        try:
            design, pads = bond_pads(arguments.def_file)
        except (OSError, TypeError, AttributeError) as error:
            print(f"FAIL {name}: cannot read the bond pads of {arguments.def_file} ({error})")
            return 1
        if not pads:
            print(f"FAIL {name}: no bond pads in {arguments.def_file}")
            return 1
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {name}: cannot read {path} ({error})")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL {name}: {path} has no categories or no items section")
        return 1
    rules = [category.findtext("name", "").strip("'") for category in categories.findall("category")]
    counts = {}
    kit_cell = 0
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            print(f"FAIL {name}: marker of an unknown rule '{rule}' in {path}")
            return 1
        if rule == arguments.kit_cell:
            cell = item.findtext("cell", "").strip("'").split(":")[0]
            if cell.startswith("bondpad"):
                kit_cell += 1
                continue
            box = marker_box(item)
            if box is None:
                print(f"FAIL {name}: a marker of {rule} has no coordinates")
                return 1
            if cell == design and inside(box, pads):
                kit_cell += 1
                continue
        counts[rule] = counts.get(rule, 0) + 1
    if len(rules) < arguments.min_rules:
        print(f"FAIL {name}: {len(rules)} rules in {path}, fewer than the {arguments.min_rules} of a whole run")
        return 1
    if arguments.kit_cell:
        print(f"{name}: {kit_cell} markers of {arguments.kit_cell} lie inside the {len(pads)} bond pads, "
              f"in the kit's bond pad cell as drawn, and are not counted")
    total = sum(counts.values())
    if total:
        detail = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"FAIL {name}: {total} markers over {len(rules)} rules ({detail})")
        return 1
    print(f"PASS {name}: no marker over {len(rules)} rules" +
          (f" but the {kit_cell} of the kit's bond pad cell" if kit_cell else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
