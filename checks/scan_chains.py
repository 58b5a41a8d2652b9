#!/usr/bin/env python3
import sys

SCAN_INPUTS = ["rmii_a_crs_dv", "rmii_a_rxd[0]", "rmii_a_rxd[1]", "rmii_a_rx_er",
               "rmii_b_crs_dv", "rmii_b_rxd[0]", "rmii_b_rxd[1]", "rmii_b_rx_er"]
SCAN_OUTPUTS = ["host_data[%d]" % bit for bit in range(8)]
DOMAINS = ["core_clk", "rmii_a_ref_clk", "rmii_b_ref_clk", "tck"]
MODE_PINS = ["test_mode", "scan_en", "rst_n"]
BALANCE = 0.02


def fail(message):
    print("FAIL scan chains: " + message)
    sys.exit(1)


def read_definition(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    definition = {"design": None, "clock": None, "modes": {}, "chains": []}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "design" and len(words) == 2 and current is None:
            definition["design"] = words[1]
        elif kind == "clock" and len(words) == 3 and current is None:
            definition["clock"] = (words[1], float(words[2]))
        elif kind == "mode" and len(words) >= 3 and current is None and all("=" in word for word in words[2:]):
            definition["modes"][words[1]] = dict(word.split("=", 1) for word in words[2:])
        elif kind == "chain" and len(words) == 6 and current is None:
            index, scan_in, scan_out, cells, lockups = words[1:]
            current = {"index": int(index), "in": scan_in, "out": scan_out,
                       "cells": int(cells), "lockups": int(lockups), "elements": []}
        elif kind == "flop" and len(words) == 5 and current is not None \
                and words[2] in DOMAINS and words[3] in ("rise", "fall"):
            current["elements"].append(("flop", words[1], words[2], words[3], words[4]))
        elif kind == "lockup" and len(words) == 5 and current is not None \
                and words[2] in DOMAINS and words[3] in ("low", "high"):
            current["elements"].append(("lockup", words[1], words[2], words[3], words[4]))
        elif kind == "end" and len(words) == 1 and current is not None:
            definition["chains"].append(current)
            current = None
        else:
            fail("%s line %d not understood: %s" % (path, number, line.strip()))
    if current is not None:
        fail("%s ends inside chain %d" % (path, current["index"]))
    return definition


# Shift cycles of a chain, one a rising-edge flop. A falling-edge flop passes its data on within
# the cycle, but only straight behind a rising-edge flop, since a latch ahead of it opens just
# as it samples. Two rising-edge flops in a row need a lockup latch between them wherever their
# clocks leave the trunk on different top-level branches, whose arrivals may differ by more than
# a shift path's hold margin.
def shift_cycles(chain):
    cycles = 0
    previous = None
    for kind, name, domain, edge, branch in chain["elements"]:
        if kind == "flop" and edge == "rise":
            cycles += 1
        elif kind == "flop" and (previous is None or previous[0] != "flop" or previous[3] != "rise"):
            fail("chain %d: falling-edge flop %s does not follow a rising-edge flop" % (chain["index"], name))
        elif kind == "lockup" and edge != "low":
            fail("chain %d: lockup latch %s is open while its clock is high" % (chain["index"], name))
        if kind == "flop" and previous is not None and previous[0] == "flop" \
                and (previous[2], previous[4]) != (domain, branch) and previous[3] == edge == "rise":
            fail("chain %d: no lockup latch between %s (%s, branch %s) and %s (%s, branch %s)"
                 % (chain["index"], previous[1], previous[2], previous[4], name, domain, branch))
        previous = (kind, name, domain, edge, branch)
    if previous is None or previous[0] != "flop":
        fail("chain %d does not end on a flop" % chain["index"])
    return cycles


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py DEFINITION HEADER")
    definition = read_definition(sys.argv[1])
    chains = definition["chains"]

    # test setup
    if definition["design"] != "caisson_chip":
        fail("design %s, expected caisson_chip" % definition["design"])
    if definition["clock"] is None or definition["clock"][0] != "core_clk" or definition["clock"][1] < 40.0:
        fail("shift clock %s, expected core_clk at 40 ns or slower" % (definition["clock"],))
    expected_modes = {"shift": {"test_mode": "1", "scan_en": "1", "rst_n": "1"},
                      "capture": {"test_mode": "1", "scan_en": "0", "rst_n": "1"}}
    if definition["modes"] != expected_modes:
        fail("modes %s, expected %s" % (definition["modes"], expected_modes))

    # the chains against their headers and the pinout
    if [chain["index"] for chain in chains] != list(range(len(SCAN_INPUTS))):
        fail("chain indices %s, expected 0 to %d" % ([chain["index"] for chain in chains], len(SCAN_INPUTS) - 1))
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        latches = len(chain["elements"]) - flops
        if flops != chain["cells"] or latches != chain["lockups"]:
            fail("chain %d lists %d flops and %d lockups, its header %d and %d"
                 % (chain["index"], flops, latches, chain["cells"], chain["lockups"]))
        if chain["in"] not in SCAN_INPUTS or chain["out"] not in SCAN_OUTPUTS:
            fail("chain %d runs from %s to %s, not a scan input and output" % (chain["index"], chain["in"], chain["out"]))
        chain["shift"] = shift_cycles(chain)
    for key, ports in (("in", SCAN_INPUTS), ("out", SCAN_OUTPUTS)):
        if sorted(chain[key] for chain in chains) != sorted(ports):
            fail("scan %sputs %s" % (key, [chain[key] for chain in chains]))
    names = [element[1] for chain in chains for element in chain["elements"]]
    if len(set(names)) != len(names):
        fail("%d cells stand in more than one place" % (len(names) - len(set(names))))

    lengths = [chain["cells"] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest
    with open(sys.argv[2], "w") as header:
        header.write("localparam real SHIFT_PERIOD = %.3f;\n" % definition["clock"][1])
        for mode in ("shift", "capture"):
            for pin in MODE_PINS:
                header.write("localparam logic %s_%s = 1'b%s;\n"
                             % (mode.upper(), pin.upper(), definition["modes"][mode][pin]))
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                     % (len(chains), ", ".join(str(chain["shift"]) for chain in chains)))
        header.write("localparam int CHAIN_INPUT [%d] = '{%s};\n"
                     % (len(chains), ", ".join(str(SCAN_INPUTS.index(chain["in"])) for chain in chains)))
        header.write("localparam int CHAIN_OUTPUT [%d] = '{%s};\n"
                     % (len(chains), ", ".join(str(SCAN_OUTPUTS.index(chain["out"])) for chain in chains)))
    changes = 0
    for chain in chains:
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        changes += sum(1 for before, after in zip(flops, flops[1:])
                       if (before[2], before[4]) != (after[2], after[4]))
    verdict = "PASS" if spread <= BALANCE else "FAIL"
    print("%s scan chain balance: %d chains of %d to %d flops, %.2f %% apart (limit %.0f %%), %d lockup latches"
          " at %d changes of clock branch"
          % (verdict, len(chains), shortest, longest, 100 * spread, 100 * BALANCE,
             sum(chain["lockups"] for chain in chains), changes))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
