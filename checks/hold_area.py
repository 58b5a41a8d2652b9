#!/usr/bin/env python3
import os
import re
import sys

LIMIT = 0.08
# Hold repair names every buffer it inserts hold<N>, in each mode and at each stage.
HOLD_NAME = re.compile(r"hold[0-9]+")
HOLD_MASTER = re.compile(r"sg13g2_(buf|dlygate)")


def fail(message):
    print("FAIL hold buffers: " + message)
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def cell_sizes(lef_path):
    sizes = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(lef_path), re.M | re.S):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
        kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
        if not size or not kind:
            fail("%s: macro %s has no size or class" % (lef_path, name))
        sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return sizes


def components(def_path):
    text = read_text(def_path)
    section = re.search(r"^COMPONENTS ([0-9]+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("%s has no COMPONENTS section" % def_path)
    entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
    for words in entries:
        if len(words) < 3 or words[0] != "-":
            fail("%s: component not understood: %s" % (def_path, " ".join(words)[:80]))
    if len(entries) != int(section.group(1)):
        fail("%s lists %d components, its header %s" % (def_path, len(entries), section.group(1)))
    return [(words[1], words[2]) for words in entries]


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_area.py DEF")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef")
    sizes = cell_sizes(os.path.join(lef_dir, "sg13g2_stdcell.lef"))
    pad_cells = cell_sizes(os.path.join(lef_dir, "sg13g2_io.lef"))
    pad_cells.update(cell_sizes(os.path.join(lef_dir, "bondpad_70x70.lef")))

    # standard cells without fill and decap
    total = 0.0
    hold = 0.0
    hold_count = 0
    for name, master in components(sys.argv[1]):
        if master in pad_cells or master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            fail("cell %s of %s is neither a standard cell, a pad cell nor an SRAM" % (master, name))
        area, kind = sizes[master]
        if kind == "CORE SPACER":
            continue
        total += area
        if HOLD_NAME.fullmatch(name.lstrip("\\")):
            if not HOLD_MASTER.match(master):
                fail("%s is named as a hold buffer but is a %s" % (name, master))
            hold += area
            hold_count += 1
    if total == 0:
        fail("no standard cells in %s" % sys.argv[1])

    share = hold / total
    verdict = "PASS" if share < LIMIT else "FAIL"
    print("%s hold buffers: %d cells, %.0f um2 of %.0f um2 standard-cell area, %.2f %% (limit %.0f %%)"
          % (verdict, hold_count, hold, total, 100 * share, 100 * LIMIT))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
