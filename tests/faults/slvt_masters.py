# deliberate test bug: swaps RVT and LVT cells of a DEF for their SLVT twins, in the order of the
# COMPONENTS section, until SLVT takes the given share of cells, as a repair free to use SLVT everywhere would
import math
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

if len(sys.argv) != 3:
    sys.exit("usage: slvt_masters.py DEF SHARE")
path, share = sys.argv[1], float(sys.argv[2])
text = open(path).read()
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit("slvt_masters.py: no COMPONENTS section in %s" % path)

component = re.compile(r"^(\s*- \S+ )(\S+?_ASAP7_75t_)(R|L|SL)( )", re.M)
cells = [match for match in component.finditer(section.group(1)) if not match.group(2).startswith(PHYSICAL)]
slvt = sum(match.group(3) == "SL" for match in cells)
needed = math.ceil(share * len(cells)) - slvt
swaps = [match for match in cells if match.group(3) != "SL"][:max(needed, 0)]
if needed <= 0 or len(swaps) < needed:
    sys.exit("slvt_masters.py: %d of %d cells are SLVT, so %.0f%% cannot be planted" % (slvt, len(cells), 100 * share))

swapped = set(match.start() for match in swaps)
body = component.sub(lambda match: match.group(1) + match.group(2) + "SL" + match.group(4) if match.start() in swapped else match.group(0),
                     section.group(1))
open(path, "w").write(text[:section.start(1)] + body + text[section.end(1):])
print("%d cells swapped to SLVT, now %d of %d (%.1f%%)" % (len(swaps), slvt + len(swaps), len(cells), 100.0 * (slvt + len(swaps)) / len(cells)))
