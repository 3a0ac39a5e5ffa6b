# deliberate test bug: adds unplaced cells of one master to the components of a DEF, as a netlist that grew
# past the cell area that every die accepts would
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: grown_netlist.py DEF MASTER COUNT")
path, master, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(path).read()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header or count <= 0:
    sys.exit("grown_netlist.py: no COMPONENTS section in %s, or no cells to add" % path)
added = "".join("    - grown_%d %s ;\n" % (index, master) for index in range(count))
total = int(header.group(1)) + count
open(path, "w").write(text[:header.start()] + "COMPONENTS %d ;\n" % total + added + text[header.end():])
print("%d cells of %s added, %d components" % (count, master, total))
