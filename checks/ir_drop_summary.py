#!/usr/bin/env python3
import sys

SUPPLY = 1.08
MARGIN = 1.25
LIMIT = 0.02


def fail(message):
    print("FAIL ir drop: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: ir_drop_summary.py RESULT...")
    results = []
    for path in sys.argv[1:]:
        try:
            words = open(path).read().split()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        try:
            results.append((words[0], float(words[1]), float(words[2]), float(words[3]), int(words[4])))
        except (IndexError, ValueError):
            fail("%s not understood" % path)
        if len(words) != 5:
            fail("%s not understood" % path)

    for workload, power, vdd, vss, unjoined in results:
        print("  %-8s %7.1f mW   VDD %5.1f mV   VSS %5.1f mV" % (workload, power, 1000 * vdd, 1000 * vss))
    unjoined = max(result[4] for result in results)

    # The grid is a linear resistive network, so the drop scales with the current drawn.
    worst = {}
    for index, rail in ((2, "VDD"), (3, "VSS")):
        top = max(results, key=lambda result: result[index])
        worst[rail] = (MARGIN * top[index] / SUPPLY, top[0])
    verdict = "PASS" if unjoined == 0 and all(share <= LIMIT for share, _ in worst.values()) else "FAIL"
    print("%s ir drop at %.2f times the worst workload: VDD %.2f %% (%s), VSS %.2f %% (%s) of %.2f V, limit %.0f %% a rail%s"
          % (verdict, MARGIN, 100 * worst["VDD"][0], worst["VDD"][1], 100 * worst["VSS"][0], worst["VSS"][1],
             SUPPLY, 100 * LIMIT, ", %d supply pads joined to no grid shape" % unjoined if unjoined else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
