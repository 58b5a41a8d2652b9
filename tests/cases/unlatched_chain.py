#!/usr/bin/env python3
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# first lockup latch between two rising-edge core_clk flops, and the header of its chain
header = None
found = None
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] == "chain":
        header = number
    if found is None and words and words[0] == "lockup" and 0 < number < len(lines) - 1:
        before = lines[number - 1].split()
        after = lines[number + 1].split()
        if before[:1] == after[:1] == ["flop"] and before[2] == after[2] == "core_clk" \
                and before[3] == after[3] == "rise":
            found = (number, header)
if found is None:
    sys.exit("no lockup latch between two core_clk flops")

number, header = found
words = lines[header].split()
words[5] = str(int(words[5]) - 1)
lines[header] = " ".join(words)
print("removed %s from chain %s" % (lines[number].split()[1], words[1]))
del lines[number]
open(target, "w").write("\n".join(lines) + "\n")
