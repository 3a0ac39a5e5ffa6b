# deliberate test bug: moves the clock pin of one spare flop in a DEF onto the clock net of the spare flop
# farthest from it, which is another leaf of the tree
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_on_other_leaf.py DEF SPARE_FLOP")
path, spare = sys.argv[1], sys.argv[2]
text = open(path).read()

places = {}
for match in re.finditer(r"^    - (spare_\S+) SDF\S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if spare not in places:
    sys.exit("spare_on_other_leaf.py: no placed spare flop %s in %s" % (spare, path))
x, y = places[spare]
other = max(sorted(places), key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))

nets = text.index("\nNETS ")


def clock_net(name):
    pin = text.find("( %s CLK )" % name, nets)
    if pin < 0:
        sys.exit("spare_on_other_leaf.py: the clock pin of %s is on no net in %s" % (name, path))
    start = text.rfind("\n    - ", nets, pin) + len("\n    - ")
    return pin, text[start:text.index(" ", start)]


pin, leaf = clock_net(spare)
other_pin, other_leaf = clock_net(other)
if leaf == other_leaf:
    sys.exit("spare_on_other_leaf.py: %s and %s are both on %s" % (spare, other, leaf))

# the later edit first, so that the earlier offset still holds
moved = "( %s CLK )" % spare
anchor = other_pin + len("( %s CLK )" % other)
edits = sorted([(pin - 1, pin + len(moved), ""), (anchor, anchor, " " + moved)], reverse=True)
for start, end, replacement in edits:
    text = text[:start] + replacement + text[end:]
open(path, "w").write(text)
print("%s: clock pin moved from %s to %s, the leaf of %s" % (spare, leaf, other_leaf, other))
