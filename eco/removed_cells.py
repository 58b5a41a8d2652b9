#!/usr/bin/env python3
# Names of the start cells that an ECO patch removes, as the TOML list of a [frozen] exception.
import sys

names = []
for line in open(sys.argv[1]):
    words = line.split(None, 1)
    if words and words[0] == "eco_remove":
        names.append(words[1].strip().strip("{}"))
if not names:
    sys.exit("no removed cells in " + sys.argv[1])
print("except = [" + ", ".join('"%s"' % name for name in sorted(names)) + "]")
