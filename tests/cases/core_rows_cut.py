import re
import sys

# the floorplan DEF with its top 6% of row height taken away, so that the core shrinks and the
# same cells fill it to about 56%
source, out = sys.argv[1:3]
lines = open(source).read().split("\n")
rows = [int(re.match(r"ROW \S+ \S+ \S+ (\S+)", line).group(1)) for line in lines if line.startswith("ROW ")]
low, high = min(rows), max(rows)
cut = high - (high - low) * 0.06
kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) > cut)]
open(out, "w").write("\n".join(kept))
print(f"{len(lines) - len(kept)} rows above y {cut:.0f} removed")
