#!/usr/bin/env python3
# Design files of the patched copy, one for each grade: sources, bench, model and specification
# from the copy, constraints and flow settings from the project's root, which the patch keeps.
import json
import os
import sys

source_dir, out_dir = sys.argv[1:3]
design = json.load(open(os.path.join(source_dir, "design.json")))


def patched(path):
    return os.path.normpath(os.path.join(source_dir, path))


design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["inc"] = [patched(path) for path in bench["inc"]]
bench["data"] = [patched(path) for path in bench["data"]]
design["spec"] = patched(design["spec"])
design["model"] = patched(design["model"])

grades = {"design.json": 8.511, "design_125.json": 8.0}
for name, period in grades.items():
    core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")
    core["period_ns"] = period
    core["target_ns"] = period
    with open(os.path.join(out_dir, name), "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")
    print(f"wrote {os.path.join(out_dir, name)} with core_clk at {period:.3f} ns")
