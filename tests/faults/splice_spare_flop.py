# deliberate test bug: takes the flop and inverter of one spare group into use in a DEF, as a change
# in the metal layers would. The spare flop goes on a chain between two flops of its own clock net,
# the first such pair in the net's order, with its scan enable on that of the flop before it, and the
# inverter drives its data input from the flop before. The edited nets lose their routing. With
# tied_clock, the spare flop's clock goes to the group's tie, as a change that forgot it would leave it.
import re
import sys

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["tied_clock"]):
    sys.exit("usage: splice_spare_flop.py DEF GROUP [tied_clock]")
path, group = sys.argv[1], int(sys.argv[2])
tied_clock = sys.argv[3:] == ["tied_clock"]
flop = "spare_%d_flop" % group
inverter = "spare_%d_inv" % group
tie = "spare_%d_tie_low" % group
text = open(path).read()


def fail(message):
    sys.exit("splice_spare_flop.py: " + message)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin(inst, name):
    return "( %s %s )" % (escape(inst), name)


section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail("no NETS section in %s" % path)
nets = re.split(r"(?m)^(?=    - )", section.group(2))


# a net's pins come before its first property
def pins_of(net):
    return net.split(" + ", 1)[0]


def net_with(reference):
    found = [index for index, net in enumerate(nets) if reference in pins_of(net)]
    if len(found) != 1:
        fail("%d nets hold %s" % (len(found), reference))
    return found[0]


def unrouted(net):
    head = net.split("\n      + ROUTED", 1)[0].rstrip()
    return head + ("\n" if head.endswith(";") else " ;\n")


for reference in (pin(flop, "QN"), pin(inverter, "Y")):
    if any(reference in pins_of(net) for net in nets):
        fail("%s is already connected" % reference)

# two flops of the spare's clock net, the one's output straight into the other's scan input
clock_net = net_with(pin(flop, "CLK"))
clocked = [name.replace("\\", "") for name in re.findall(r"\( (\S+) CLK \)", pins_of(nets[clock_net]))]
first = second = None
for candidate in clocked:
    if candidate.startswith("spare_") or not any(pin(candidate, "QN") in pins_of(net) for net in nets):
        continue
    loads = [name.replace("\\", "") for name in re.findall(r"\( (\S+) SI \)", pins_of(nets[net_with(pin(candidate, "QN"))]))]
    if len(loads) == 1 and loads[0] in clocked:
        first, second = candidate, loads[0]
        break
if first is None:
    fail("no two flops on the clock net of %s are neighbours on a chain" % flop)
scan_net = net_with(pin(first, "QN"))

# inputs off the tie
tie_net = net_with(pin(flop, "SI"))
if not nets[tie_net].startswith("    - %s " % tie):
    fail("%s/SI is not on %s" % (flop, tie))
for reference in (pin(flop, "D"), pin(flop, "SE"), pin(flop, "SI"), pin(inverter, "A")):
    if reference not in pins_of(nets[tie_net]):
        fail("%s is not on %s" % (reference, tie))
    nets[tie_net] = nets[tie_net].replace(" " + reference, "", 1)
nets[tie_net] = unrouted(nets[tie_net])


def add(index, references):
    head, rest = nets[index].split(" + ", 1)
    nets[index] = unrouted(head.rstrip() + " " + " ".join(references) + " + " + rest)


# scan input and inverter from the first flop, and its scan enable and clock
nets[scan_net] = nets[scan_net].replace(" " + pin(second, "SI"), "", 1)
add(scan_net, [pin(flop, "SI"), pin(inverter, "A")])
add(net_with(pin(first, "SE")), [pin(flop, "SE")])
target = tie_net if tied_clock else clock_net
if clock_net != target:
    nets[clock_net] = unrouted(nets[clock_net].replace(" " + pin(flop, "CLK"), "", 1))
    add(target, [pin(flop, "CLK")])

# new nets: the spare flop into the second flop, the inverter into the spare flop
nets.append("    - %s_qn %s %s + USE SIGNAL ;\n" % (flop, pin(flop, "QN"), pin(second, "SI")))
nets.append("    - %s_y %s %s + USE SIGNAL ;\n" % (inverter, pin(inverter, "Y"), pin(flop, "D")))
body = "".join(nets)
text = text[:section.start()] + "NETS %d ;\n" % (int(section.group(1)) + 2) + body + text[section.end(2):]
open(path, "w").write(text)
print("%s spliced between %s and %s, driven by %s%s" % (flop, first, second, inverter, ", clock tied" if tied_clock else ""))
