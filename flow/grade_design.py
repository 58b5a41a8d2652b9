#!/usr/bin/env python3
# Writes the design file of one speed grade: the project's design file with the core clock's
# period and target set to the grade's.
import json
import sys

source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")
core["period_ns"] = period
core["target_ns"] = period
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"wrote {out} with core_clk at {period:.3f} ns")
