# deliberate test bug: swaps one branch buffer of the core clock tree in a routed DEF for a weak one,
# as a resize that picks from the whole buffer list would
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: weak_clock_buffer.py DEF INSTANCE MASTER")
path, instance, weak = sys.argv[1:]
text = open(path).read()

# same flavour as the buffer it replaces
pattern = re.compile(r"^(\s*- %s )(BUF\w+?)(_ASAP7_75t_\w+)( )" % re.escape(instance), re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("weak_clock_buffer.py: %s is not a buffer of %s" % (instance, path))
text = pattern.sub(lambda match: match.group(1) + weak + match.group(3) + match.group(4), text)
open(path, "w").write(text)
print("%s: %s%s now %s%s" % (instance, found[0][1], found[0][2], weak, found[0][2]))
