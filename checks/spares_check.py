#!/usr/bin/env python3
import math
import os
import re
import sys

REACH_UM = 200.0
TIE_FANOUT = 8
TIE_MASTER = "sg13g2_tielo"
FILL = re.compile(r"sg13g2_(fill_|decap_|antennanp)")
SPARE = re.compile(r"(spare_c[0-9]+r[0-9]+)_")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL spares: " + message)


def stop(message):
    fail(message)
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error.strerror))


def section(text, name, path):
    found = re.search(r"^%s ([0-9]+) ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        stop("%s has no %s section" % (path, name))
    return found.group(2)


# sizes and input pins of every macro in a LEF
def read_lef(path, cells):
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
        inputs = []
        outputs = []
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", pin_body):
                continue
            if re.search(r"DIRECTION INPUT", pin_body):
                inputs.append(pin)
            elif re.search(r"DIRECTION OUTPUT", pin_body):
                outputs.append(pin)
        cells[name] = (float(size.group(1)), float(size.group(2)), inputs, outputs)


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS ([0-9]+) ;", text, re.M).group(1))
    parts = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)", entry)
        parts[words[1]] = {
            "master": words[2],
            "place": placed.groups() if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0),
        }
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ ([0-9]+) ([0-9]+) (\S+) DO ([0-9]+) BY 1 STEP ([0-9]+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        head = entry.split(" + ")[0].split()
        if len(head) < 2:
            continue
        nets[head[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
    return units, parts, rows, nets


def read_record(path):
    groups = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "group":
            name = words[1]
            groups[name] = {"centre": (float(words[2]), float(words[3])), "cells": {}}
        elif words and words[0] == "cell" and name:
            groups[name]["cells"][words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
    return groups


def check_layout(prefix, units, parts, rows, nets, cells, recorded):
    """Each recorded spare in one layout: on a row's site at its recorded place, clear of every
    other cell and halo, its inputs on its own group's tie nets and its outputs open."""
    # each spare on a row's site, in its orientation, clear of every other cell and halo
    kit_lef_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for master in sorted({part["master"] for part in parts.values() if part["halo"] != (0, 0, 0, 0)}):
        lef = os.path.join(LEF_DIR, master + ".lef")
        read_lef(lef if os.path.exists(lef) else os.path.join(kit_lef_dir, master + ".lef"), cells)
    boxes = []
    keepouts = []
    for name, part in parts.items():
        if not part["place"] or name in recorded or part["master"] not in cells:
            continue
        _, x, y, orient = part["place"]
        width, height = cells[part["master"]][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        boxes.append((name,) + box)
        left, bottom, right, top = part["halo"]
        if part["halo"] != (0, 0, 0, 0):
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
            boxes.append((name + " with its halo",) + keepouts[-1])
    placed = []
    for name, (master, x_um, y_um, orient) in recorded.items():
        part = parts.get(name)
        if not part or part["master"] != master or not part["place"]:
            fail(prefix + "%s is not placed as %s" % (name, master))
            continue
        status, x, y, def_orient = part["place"]
        x, y = int(x), int(y)
        if (round(x_um * units), round(y_um * units)) != (x, y):
            fail(prefix + "%s lies at (%d %d), the record says (%.2f %.2f)" % (name, x, y, x_um, y_um))
        width, height = cells[master][:2]
        right = x + round(width * units)
        row = [r for r in rows if r[1] == y and r[0] <= x and right <= r[0] + r[3] * r[4] and (x - r[0]) % r[4] == 0]
        if not row:
            fail(prefix + "%s at (%d %d) is on no row's site" % (name, x, y))
        elif row[0][2] != def_orient:
            fail(prefix + "%s is %s on a row of %s" % (name, def_orient, row[0][2]))
        placed.append((name, x, y, right, y + round(height * units)))
    for name, x0, y0, x1, y1 in placed:
        for other, ox0, oy0, ox1, oy1 in boxes + [box for box in placed if box[0] != name]:
            if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                fail(prefix + "%s overlaps %s" % (name, other))
                break

    # inputs on the own group's tie nets, outputs open
    driver = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in recorded:
                loads.setdefault(net, 0)
                if recorded[inst][0] == TIE_MASTER:
                    driver[net] = inst
                else:
                    loads[net] += 1
    pin_net = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
    for name, (master, _, _, _) in recorded.items():
        group = SPARE.match(name)
        for pin in cells[master][2]:
            net = pin_net.get((name, pin))
            tie = driver.get(net)
            if not tie or not group or SPARE.match(tie).group(1) != group.group(1):
                fail(prefix + "%s %s is not on a tie net of its group (net %s)" % (name, pin, net))
            elif len(nets[net]) - 1 > TIE_FANOUT:
                fail(prefix + "tie net %s drives %d pins, more than %d" % (net, len(nets[net]) - 1, TIE_FANOUT))
        if master == TIE_MASTER:
            continue
        for pin in cells[master][3]:
            net = pin_net.get((name, pin))
            if net and len(nets[net]) > 1:
                fail(prefix + "%s %s drives net %s" % (name, pin, net))
    return keepouts


def main():
    if len(sys.argv) not in (4, 5):
        stop("usage: spares_check.py START_DEF SPARES_DEF RECORD [FINAL_DEF]")
    start_path, spares_path, record_path = sys.argv[1:4]
    final_path = sys.argv[4] if len(sys.argv) == 5 else None
    cells = {}
    read_lef(os.path.join(LEF_DIR, "sg13g2_stdcell.lef"), cells)
    _, start, _, _ = read_def(start_path)
    units, parts, rows, nets = read_def(spares_path)
    groups = read_record(record_path)
    recorded = {name: cell for group in groups.values() for name, cell in group["cells"].items()}
    if not groups:
        stop("%s names no group" % record_path)

    # start cells in the same place, fill and antenna cells aside, which the router may redo
    moved = [name for name, part in start.items()
             if not FILL.match(part["master"]) and (name not in parts or parts[name] != part)]
    if moved:
        fail("%d start cells moved, changed or lost, first %s" % (len(moved), moved[0]))
    added = sorted(name for name, part in parts.items() if name not in start and not FILL.match(part["master"]))
    unlisted = [name for name in added if name not in recorded]
    if unlisted or len(added) != len(recorded):
        fail("%d cells added, %d in the record, first not listed %s"
             % (len(added), len(recorded), unlisted[0] if unlisted else "none"))

    keepouts = check_layout("", units, parts, rows, nets, cells, recorded)
    # The repairs after the spares may size and buffer the patch's cells, but no spare may move,
    # change, lose its ties or drive a net in the final layout.
    if final_path:
        final_units, final_parts, final_rows, final_nets = read_def(final_path)
        check_layout("final layout: ", final_units, final_parts, final_rows, final_nets, cells, recorded)

    # reach, on points 5 um apart along the middle of every row outside the macros' halos
    centres = [group["centre"] for group in groups.values()]
    farthest = 0.0
    row_height = round(cells[TIE_MASTER][1] * units)
    for x0, y, _, count, step in rows:
        middle = y + row_height / 2
        for x in range(x0 + round(2.5 * units), x0 + count * step, round(5 * units)):
            if any(kx0 <= x <= kx1 and ky0 <= middle <= ky1 for kx0, ky0, kx1, ky1 in keepouts):
                continue
            nearest = min(math.hypot(x / units - cx, middle / units - cy) for cx, cy in centres)
            farthest = max(farthest, nearest)
    if farthest > REACH_UM:
        fail("a point of the rows lies %.0f um from the nearest group, more than %.0f" % (farthest, REACH_UM))

    if failures:
        sys.exit(1)
    print("PASS spares: %d groups, %d cells on free sites with their inputs tied, farthest point of the rows "
          "%.0f um from a group, %d start cells unchanged" % (len(groups), len(recorded), farthest, len(start) - sum(
              1 for part in start.values() if FILL.match(part["master"]))))


if __name__ == "__main__":
    main()
