# deliberate test bug: exchanges the first loads of two scan input ports in a routed DEF, as a
# stitching step that numbers the ports in another order than the chains would
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_scan_inputs.py DEF CHAIN CHAIN")
path, first, second = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
text = open(path).read()


def port_net(chain):
    match = re.search(r"^(\s*- \S+ \( PIN scan_in\[%d\] \) )(\( \S+ \S+ \))" % chain, text, re.M)
    if not match:
        sys.exit("swap_scan_inputs.py: no net of scan_in[%d] in %s" % (chain, path))
    return match


# the later net first, so that the earlier one's offsets still hold
nets = sorted([port_net(first), port_net(second)], key=lambda match: match.start(2), reverse=True)
loads = [match.group(2) for match in nets]
for match, load in zip(nets, reversed(loads)):
    text = text[:match.start(2)] + load + text[match.end(2):]
open(path, "w").write(text)
print("scan_in[%d] and scan_in[%d]: loads %s and %s exchanged" % (first, second, loads[1], loads[0]))
