#!/usr/bin/env python3
"""Summary of the class tables that timing_classes.tcl writes, one row per side and class."""
import csv
import sys
from collections import defaultdict


def main(paths):
    worst = {}
    misses = defaultdict(int)
    endpoints = defaultdict(int)
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["side"], row["class"])
                slack = float(row["slack"])
                endpoints[key] += 1
                if slack < 0:
                    misses[key] += 1
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row)
    if not worst:
        print("FAIL timing classes: no paths in " + " ".join(paths))
        return 1
    print("| side | class | worst slack (ns) | missing endpoints | endpoints | worst path (mode, corner) |")
    print("|---|---|---|---|---|---|")
    for key in sorted(worst, key=lambda key: (key[0], worst[key][0])):
        slack, row = worst[key]
        print(f"| {key[0]} | {key[1]} | {slack:+.3f} | {misses[key]} | {endpoints[key]} | "
              f"{row['start']} to {row['end']} ({row['mode']}, {row['corner']}) |")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
