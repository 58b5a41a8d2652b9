#!/usr/bin/env python3
import re
import sys

SCAN_INPUTS = ["rmii_a_crs_dv", "rmii_a_rxd[0]", "rmii_a_rxd[1]", "rmii_a_rx_er",
               "rmii_b_crs_dv", "rmii_b_rxd[0]", "rmii_b_rxd[1]", "rmii_b_rx_er"]
SCAN_OUTPUTS = ["host_data[%d]" % bit for bit in range(8)]
BALANCE = 0.02


def fail(message):
    print("FAIL scan chains: " + message)
    sys.exit(1)


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    chains = []
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6 and current is None:
            index, scan_in, scan_out, cells, lockups = words[1:]
            current = {"index": int(index), "in": scan_in, "out": scan_out,
                       "cells": int(cells), "lockups": int(lockups), "flops": 0, "latches": 0}
        elif words[0] == "flop" and len(words) == 3 and current is not None:
            current["flops"] += 1
        elif words[0] == "lockup" and len(words) == 3 and current is not None:
            current["latches"] += 1
        elif words[0] == "end" and len(words) == 1 and current is not None:
            chains.append(current)
            current = None
        else:
            fail("%s line %d not understood: %s" % (path, number, line.strip()))
    if current is not None:
        fail("%s ends inside chain %d" % (path, current["index"]))
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py CHAIN_FILE HEADER")
    chains = read_chains(sys.argv[1])

    # the file against itself and the pinout
    if [chain["index"] for chain in chains] != list(range(len(SCAN_INPUTS))):
        fail("chain indices %s, expected 0 to %d" % ([chain["index"] for chain in chains], len(SCAN_INPUTS) - 1))
    for chain in chains:
        if chain["flops"] != chain["cells"] or chain["latches"] != chain["lockups"]:
            fail("chain %d lists %d flops and %d lockups, its header %d and %d"
                 % (chain["index"], chain["flops"], chain["latches"], chain["cells"], chain["lockups"]))
        if chain["in"] not in SCAN_INPUTS or chain["out"] not in SCAN_OUTPUTS:
            fail("chain %d runs from %s to %s, not a scan input and output" % (chain["index"], chain["in"], chain["out"]))
    for key, ports in (("in", SCAN_INPUTS), ("out", SCAN_OUTPUTS)):
        if sorted(chain[key] for chain in chains) != sorted(ports):
            fail("scan %sputs %s" % (key, [chain[key] for chain in chains]))

    lengths = [chain["flops"] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest
    with open(sys.argv[2], "w") as header:
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (len(chains), ", ".join(map(str, lengths))))
        header.write("localparam int CHAIN_INPUT [%d] = '{%s};\n"
                     % (len(chains), ", ".join(str(SCAN_INPUTS.index(chain["in"])) for chain in chains)))
        header.write("localparam int CHAIN_OUTPUT [%d] = '{%s};\n"
                     % (len(chains), ", ".join(str(SCAN_OUTPUTS.index(chain["out"])) for chain in chains)))
    verdict = "PASS" if spread <= BALANCE else "FAIL"
    print("%s scan chain balance: %d chains of %d to %d flops, %.2f %% apart (limit %.0f %%), %d lockup latches"
          % (verdict, len(chains), shortest, longest, 100 * spread, 100 * BALANCE, sum(c["latches"] for c in chains)))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
