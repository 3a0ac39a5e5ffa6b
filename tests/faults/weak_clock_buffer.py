# deliberate test bug: swaps one branch buffer of the core clock tree in a routed DEF for a weak one,
# as a resize that picks from the whole buffer list would
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: weak_clock_buffer.py DEF MASTER")
path, weak = sys.argv[1:]
text = open(path).read()

# the branch buffer nearest the root, below the root buffer itself; the tree's names follow its levels
pattern = re.compile(r"^(\s*- )(clkbuf_(\d+)_\d+_(?:\d+|_f)_clk)( )(BUF\w+?)(_ASAP7_75t_\w+)( )", re.M)
branches = sorted((int(match.group(3)), match.group(2)) for match in pattern.finditer(text) if int(match.group(3)) > 0)
if not branches:
    sys.exit("weak_clock_buffer.py: no branch buffer of the core clock tree in %s" % path)
instance = branches[0][1]

swap = re.compile(r"^(\s*- %s )(BUF\w+?)(_ASAP7_75t_\w+)( )" % re.escape(instance), re.M)
found = swap.findall(text)
if len(found) != 1:
    sys.exit("weak_clock_buffer.py: %s is not a buffer of %s" % (instance, path))
text = swap.sub(lambda match: match.group(1) + weak + match.group(3) + match.group(4), text)
open(path, "w").write(text)
print("%s: %s%s now %s%s" % (instance, found[0][1], found[0][2], weak, found[0][2]))
