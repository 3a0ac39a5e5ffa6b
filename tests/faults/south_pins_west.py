# deliberate test bug: moves every pin of a DEF's south edge west by a distance, rounded to whole pin
# pitches, as a pin stage that placed the south groups without regard to the feature macros' pin channels would
import re
import sys
from decimal import Decimal

# three tracks of the pin layer
PIN_PITCH = Decimal("0.144")

if len(sys.argv) != 3:
    sys.exit("usage: south_pins_west.py DEF MICRONS")
path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = int(int(Decimal(sys.argv[2]) / PIN_PITCH) * PIN_PITCH * units)
section = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.M | re.S)
if not section or shift <= 0:
    sys.exit("south_pins_west.py: no PINS section in %s, or a distance under one pin pitch" % path)

moved = []


def move(match):
    x, y = int(match.group(3)), int(match.group(4))
    if y > units // 2:
        return match.group(0)
    moved.append(match.group(2))
    return "%s( %d %d )" % (match.group(1), x - shift, y)


pins = re.sub(r"^(\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", move, section.group(0), flags=re.M)
if not moved:
    sys.exit("south_pins_west.py: no pin on the south edge of %s" % path)
open(path, "w").write(text[:section.start()] + pins + text[section.end():])
print("%d south pins moved west by %.3f um" % (len(moved), shift / units))
