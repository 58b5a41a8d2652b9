#!/usr/bin/env python3
import re
import sys
from collections import Counter

# no bytecode cache beside the checks
sys.dont_write_bytecode = True
from scan_chains import read_definition

# Unknowns come from SRAM words that no pattern has written, and the read data registers of all
# eight SRAMs hold 352 bits, 4.3% of the captured bits. A load that went wrong would also read
# as unknowns, so more than 5% fails the run.
UNKNOWN_LIMIT = 0.05
SHOWN = 10


def fail(label, message):
    print("FAIL %s: %s" % (label, message))
    sys.exit(1)


def read_result(label, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(label, "cannot read %s (%s)" % (path, error.strerror))
    result = {"seed": None, "period": None, "load": {}, "inputs": {}, "outputs": {}, "unload": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 2 and words[0] == "seed" and words[1].isdigit():
            result["seed"] = int(words[1])
        elif len(words) == 2 and words[0] == "capture_period" and re.fullmatch(r"[0-9]+\.[0-9]+", words[1]):
            result["period"] = float(words[1])
        elif len(words) == 3 and words[0] == "load" and words[1].isdigit() and re.fullmatch(r"[01]+", words[2]):
            result["load"][int(words[1])] = words[2]
        elif len(words) == 3 and words[0] == "input" and words[2] in ("0", "1"):
            result["inputs"][words[1]] = words[2]
        elif len(words) == 4 and words[0] == "output" and all(bit in ("0", "1", "x") for bit in words[2:]):
            result["outputs"][words[1]] = (words[2], words[3])
        elif len(words) == 3 and words[0] == "unload" and words[1].isdigit() and re.fullmatch(r"[01x]+", words[2]):
            result["unload"][int(words[1])] = words[2]
        else:
            fail(label, "%s line %d not understood: %s" % (path, number, line.strip()[:80]))
    if result["seed"] is None or result["period"] is None or not result["unload"]:
        fail(label, "%s is incomplete" % path)
    return result


# register name without its bit and the suffix that synthesis gives it
def register(flop):
    return re.sub(r"(\[[0-9]+\])?\$.*$", "", flop)


def main():
    if len(sys.argv) != 5:
        print("FAIL capture: usage: capture_compare.py LABEL DEFINITION EXPECTED OBSERVED")
        sys.exit(1)
    label, definition_path, expected_path, observed_path = sys.argv[1:]
    chains = read_definition(definition_path)["chains"]
    expected = read_result(label, expected_path)
    observed = read_result(label, observed_path)

    # same pattern on both sides
    for key in ("seed", "load", "inputs"):
        if expected[key] != observed[key]:
            fail(label, "the runs differ in their %s, so they did not apply the same pattern" % key)
    if set(expected["outputs"]) != set(observed["outputs"]) or not expected["outputs"]:
        fail(label, "the runs strobe different outputs")
    indices = sorted(chain["index"] for chain in chains)
    for side, result in (("expected", expected), ("observed", observed)):
        if sorted(result["unload"]) != indices or sorted(result["load"]) != indices:
            fail(label, "the %s run does not hold chains %s" % (side, indices))

    # Unload bit k of a chain is the flop k places ahead of its scan output, and load bit k lands
    # in the flop (longest - 1 - k) places behind its scan input.
    longest = max(len(bits) for bits in expected["load"].values())
    mismatches = []
    unknown = Counter()
    compared = 0
    changed = 0
    for chain in chains:
        index = chain["index"]
        flops = [element[1] for element in chain["elements"] if element[0] == "flop"]
        if any(element[0] == "flop" and element[3] != "rise" for element in chain["elements"]):
            fail(label, "chain %d holds falling-edge flops, which the unload order does not place" % index)
        for side, result in (("expected", expected), ("observed", observed)):
            if len(result["unload"][index]) != len(flops):
                fail(label, "chain %d: %s unload of %d bits, the chain has %d flops"
                     % (index, side, len(result["unload"][index]), len(flops)))
            if len(result["load"][index]) != longest:
                fail(label, "chain %d: %s load of %d bits, expected %d" % (index, side, len(result["load"][index]), longest))
        for position in range(len(flops)):
            flop = flops[len(flops) - 1 - position]
            want = expected["unload"][index][position]
            got = observed["unload"][index][position]
            if want == "x":
                unknown[register(flop)] += 1
                continue
            compared += 1
            changed += want != expected["load"][index][position + longest - len(flops)]
            if got != want:
                mismatches.append("chain %d %s captured %s, expected %s" % (index, flop, got, want))

    outputs_compared = 0
    outputs_unknown = 0
    for name, wanted in sorted(expected["outputs"].items()):
        for strobe, want, got in zip(("before", "after"), wanted, observed["outputs"][name]):
            if want == "x":
                outputs_unknown += 1
                continue
            outputs_compared += 1
            if got != want:
                mismatches.append("output %s %s the capture edge %s, expected %s" % (name, strobe, got, want))

    captured = compared + sum(unknown.values())
    registers = sorted(unknown.items())
    left_out = ", ".join("%s %d" % (name, count) for name, count in registers[:SHOWN]) or "none"
    if len(registers) > SHOWN:
        left_out += " and %d more registers" % (len(registers) - SHOWN)
    print("%s: %d captured bits, %d compared (%d of them changed at the capture edge), %d left out as"
          " unknown in the reference run (%s)" % (label, captured, compared, changed, sum(unknown.values()), left_out))
    print("%s: %d output strobes compared, %d left out as unknown in the reference run"
          % (label, outputs_compared, outputs_unknown))
    for line in mismatches[:SHOWN]:
        print("%s: %s" % (label, line))
    if len(mismatches) > SHOWN:
        print("%s: %d more mismatches" % (label, len(mismatches) - SHOWN))

    if sum(unknown.values()) > UNKNOWN_LIMIT * captured:
        fail(label, "%d of %d captured bits unknown in the reference run, more than %.0f %%"
             % (sum(unknown.values()), captured, 100 * UNKNOWN_LIMIT))
    if mismatches:
        fail(label, "%d mismatches against the reference run" % len(mismatches))
    print("PASS %s: %d bits and %d output strobes as in the reference run, seed %d, capture period %.3f ns"
          % (label, compared, outputs_compared, observed["seed"], observed["period"]))


if __name__ == "__main__":
    main()
