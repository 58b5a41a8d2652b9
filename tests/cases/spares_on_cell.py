import re
import sys

# the first spare, in whatever placement state, onto the first placed standard cell of the same
# orientation, and that cell one site to the right, on a copy of the DEF
source_file, target_file = sys.argv[1:3]
text = open(source_file).read()
spare = re.search(r"^    - (spare_\S+) (\S+) \+ (PLACED|FIRM|FIXED) \( ([0-9]+) ([0-9]+) \) (\S+) ;$", text, re.M)
cell = re.search(r"^    - (u_core\S+) (sg13g2_\S+) \+ PLACED \( ([0-9]+) ([0-9]+) \) %s ;$" % spare.group(6), text, re.M)
name, master, x, y = cell.groups()
orient = spare.group(6)
text = text.replace(spare.group(0), "    - %s %s + %s ( %s %s ) %s ;" % (spare.group(1), spare.group(2), spare.group(3), x, y, orient))
text = text.replace(cell.group(0), "    - %s %s + PLACED ( %d %s ) %s ;" % (name, master, int(x) + 480, y, orient))
open(target_file, "w").write(text)
print("moved %s onto %s, and %s by one site" % (spare.group(1), name, name))
