# deliberate test bug: moves one pin of an abstract along its die edge by a number of routing tracks, as a
# pin placement that rounds to another track or starts a group elsewhere would
import re
import sys
from decimal import Decimal

# M4 and M5 track pitch of the kit
TRACK = Decimal("0.048")

if len(sys.argv) != 4:
    sys.exit("usage: move_pin.py LEF PIN TRACKS")
path, pin, tracks = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(path).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
block = re.search(r"^  PIN %s\n.*?^  END %s$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
if not size or not block:
    sys.exit("move_pin.py: no SIZE or no pin %s in %s" % (pin, path))
width = Decimal(size.group(1))
shift = tracks * TRACK


def move(match):
    left, bottom, right, top = (Decimal(value) for value in match.group(2, 3, 4, 5))
    if left == 0 or right == width:
        bottom, top = bottom + shift, top + shift
    else:
        left, right = left + shift, right + shift
    return "%s%s %s %s %s ;" % (match.group(1), left, bottom, right, top)


body, count = re.subn(r"(RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", move, block.group(0))
if count == 0:
    sys.exit("move_pin.py: pin %s has no RECT" % pin)
open(path, "w").write(text[:block.start()] + body + text[block.end():])
print("%s moved by %d tracks (%s um) in %d rectangles" % (pin, tracks, shift, count))
