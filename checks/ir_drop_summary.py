#!/usr/bin/env python3
import os
import re
import sys

SUPPLY = 1.08
MARGIN = 1.25
LIMIT = 0.02


def fail(message):
    print("FAIL ir drop: " + message)
    sys.exit(1)


def dc_limits():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    limits = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        found = re.search(r"DCCURRENTDENSITY AVERAGE ([0-9.]+)", body)
        if found:
            limits[name] = float(found.group(1))
    return limits


def read_result(path):
    try:
        lines = [line.split() for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not lines or len(lines[0]) != 5:
        fail("%s not understood" % path)
    try:
        words = lines[0]
        result = (words[0], float(words[1]), float(words[2]), float(words[3]), int(words[4]))
        densities = {}
        for words in lines[1:]:
            if len(words) != 4 or words[0] != "density":
                raise ValueError(" ".join(words))
            densities[(words[1], words[2])] = float(words[3])
    except (IndexError, ValueError):
        fail("%s not understood" % path)
    if not densities:
        fail("%s has no current densities" % path)
    return result, densities


def main():
    if len(sys.argv) < 2:
        fail("usage: ir_drop_summary.py RESULT...")
    results = []
    densities = {}
    for path in sys.argv[1:]:
        result, found = read_result(path)
        results.append(result)
        densities[result[0]] = found

    for workload, power, vdd, vss, unjoined in results:
        print("  %-8s %7.1f mW   VDD %5.1f mV   VSS %5.1f mV" % (workload, power, 1000 * vdd, 1000 * vss))
    unjoined = max(result[4] for result in results)

    # The grid is a linear resistive network, so drop and current scale with the current drawn.
    worst = {}
    for index, rail in ((2, "VDD"), (3, "VSS")):
        top = max(results, key=lambda result: result[index])
        worst[rail] = (MARGIN * top[index] / SUPPLY, top[0])
    drop_ok = unjoined == 0 and all(share <= LIMIT for share, _ in worst.values())
    print("%s ir drop at %.2f times the worst workload: VDD %.2f %% (%s), VSS %.2f %% (%s) of %.2f V, limit %.0f %% a rail%s"
          % ("PASS" if drop_ok else "FAIL", MARGIN, 100 * worst["VDD"][0], worst["VDD"][1], 100 * worst["VSS"][0],
             worst["VSS"][1], SUPPLY, 100 * LIMIT, ", %d supply pads joined to no grid shape" % unjoined if unjoined else ""))

    # current density, wires in mA/um and vias in mA a cut
    limits = dc_limits()
    density_ok = True
    keys = sorted({key for found in densities.values() for key in found})
    for net, kind in keys:
        part, layer = kind.split("-")
        if layer not in limits:
            fail("no DC current limit for %s in the technology LEF" % layer)
        value, workload = max((MARGIN * found.get((net, kind), 0.0), workload) for workload, found in densities.items())
        unit = "mA a cut" if part == "via" else "mA/um"
        ok = value <= limits[layer]
        density_ok = density_ok and ok
        print("  %s %-3s %-5s %-9s %7.3f %s at 1.25 times %s, limit %g" % ("PASS" if ok else "FAIL", net, part,
              layer, value, unit, workload, limits[layer]))
    print("%s current density of ring, pad straps, mesh and top vias" % ("PASS" if density_ok else "FAIL"))
    sys.exit(0 if drop_ok and density_ok else 1)


if __name__ == "__main__":
    main()
