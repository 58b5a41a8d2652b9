#!/usr/bin/env python3
"""Release 1.3 against release 1.4 in both grades, as reStructuredText tables.

Reads the sign-off's report.json of the four configurations and the own checks' logs of the
frozen design and of the ECO (make signoff writes them as own_checks.log and eco_checks.log),
and prints one table of slack by mode and corner for each grade and one table of the other
figures. Stops on a missing report, figure or log line rather than printing a blank.

    release_table.py SIGNOFF_DIR OWN_CHECKS_LOG ECO_CHECKS_LOG
"""
import json
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist", "tap"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
GRADES = [("117.5 MHz", "caisson", "caisson_eco"), ("125 MHz", "caisson_125", "caisson_125_eco")]


def stop(message):
    sys.exit("release_table: " + message)


def report(folder, name):
    path = os.path.join(folder, name, "report.json")
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        stop("cannot read %s (%s)" % (path, error))


def figure(data, name):
    if name not in data["figures"]:
        stop("%s has no figure %s" % (data["name"], name))
    return data["figures"][name]


def check_figure(data, check, name):
    try:
        return data["checks"][check]["figures"][name]["value"]
    except KeyError:
        stop("%s has no figure %s in its check %s" % (data["name"], name, check))


def item_text(data, check, item):
    for entry in data["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    stop("%s has no item %s in its check %s" % (data["name"], item, check))


def log_line(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error.strerror))
    found = re.search(pattern, text, re.M)
    if not found:
        stop("%s has no line matching %s" % (path, pattern))
    return found


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        stop("usage: release_table.py SIGNOFF_DIR OWN_CHECKS_LOG ECO_CHECKS_LOG")
    folder, own_log, eco_log = sys.argv[1:]
    out = []
    for label, base_name, eco_name in GRADES:
        base, eco = report(folder, base_name), report(folder, eco_name)
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                cells = [mode + ", " + corner]
                for data in (base, eco):
                    for kind in ("setup", "hold"):
                        cells.append("%+.3f" % figure(data, "%s_slack_%s_%s_ns" % (kind, mode, corner)))
                rows.append(cells)
        out.append("Slack at %s (ns), ``%s`` against ``%s``:\n" % (label, base_name, eco_name))
        out.append(table(["Mode, corner", "1.3 setup", "1.3 hold", "1.4 setup", "1.4 hold"], rows))

    rows = []
    reports = {name: report(folder, name) for _, base_name, eco_name in GRADES for name in (base_name, eco_name)}
    for label, name, scale in (("synthesized cells (sign-off ``size``)", "synth_cells", "%d"),
                               ("cell area (um2)", "cell_area_um2", "%.0f"),
                               ("wire length (um)", "wire_length_um", "%.0f")):
        rows.append([label] + [scale % figure(reports[n], name) for n in ("caisson", "caisson_eco",
                                                                          "caisson_125", "caisson_125_eco")])
    rows.append(["power, sign-off ``power`` (mW)"] + ["%.2f on %s" % (
        check_figure(reports[n], "power", "power_mw"),
        re.search(r"on the run (.+?), mode", item_text(reports[n], "power", "total")).group(1))
        for n in ("caisson", "caisson_eco", "caisson_125", "caisson_125_eco")])
    rows.append(["IR drop, sign-off ``ir``, VDD and VSS"] + ["%s%%, %s%%" % tuple(
        "%.2f" % float(re.match(r"([0-9.]+) %", item_text(reports[n], "ir", "drop/" + rail)).group(1))
        for rail in ("VDD", "VSS")) for n in ("caisson", "caisson_eco", "caisson_125", "caisson_125_eco")])
    own = {}
    for release, path in (("1.3", own_log), ("1.4", eco_log)):
        for grade in ("caisson", "caisson_125"):
            for part in ("window", "whole run"):
                found = log_line(path, r"^PASS power %s %s: ([0-9.]+) mW" % (grade, part))
                own[(release, grade, part)] = found.group(1)
        clock = log_line(path, r"^PASS clock tree: core_clk insertion ([0-9.]+) to ([0-9.]+) ns .*?skew ([0-9.]+) ns"
                         r".*?host output group skew ([0-9.]+) ns")
        own[(release, "clock")] = "%s to %s ns, skew %s ns; host group %s ns" % clock.groups()
        hold = log_line(path, r"^PASS hold buffers: (\d+) cells, .*?, ([0-9.]+) %")
        own[(release, "hold")] = "%s cells, %s%%" % hold.groups()
        drop = log_line(path, r"^PASS ir drop at 1.25 times the worst workload: VDD ([0-9.]+) % \((\w+)\), "
                        r"VSS ([0-9.]+) % \((\w+)\)")
        own[(release, "drop")] = "VDD %s%% (%s), VSS %s%% (%s)" % drop.groups()
    for part in ("window", "whole run"):
        rows.append(["power, own check, %s (mW)" % part] + [own[(r, g, part)] for g in ("caisson", "caisson_125")
                                                            for r in ("1.3", "1.4")])
    for key, label in (("clock", "core clock insertion and skew, own check"),
                       ("hold", "hold buffers, own check"),
                       ("drop", "IR drop at 1.25 times the worst workload, own check")):
        rows.append([label, own[("1.3", key)], own[("1.4", key)], "the same layout", "the same layout"])
    out.append("Other figures:\n")
    out.append(table(["Figure", "1.3 at 117.5 MHz", "1.4 at 117.5 MHz", "1.3 at 125 MHz", "1.4 at 125 MHz"], rows))
    print("\n".join(out), end="")


if __name__ == "__main__":
    main()
