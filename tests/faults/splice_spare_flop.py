# deliberate test bug: takes the flop and inverter of one spare group into use in a routed DEF, as a
# change in the metal layers would. The spare flop goes on a chain between a flop and its successor,
# with its scan enable and clock on those of the flop before it, and the inverter drives its data
# input from the flop before. The edited nets lose their routing. With tied_clock, the spare flop's
# clock goes to the group's tie instead, as a change that forgot it would leave it.
import re
import sys

if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ["tied_clock"]):
    sys.exit("usage: splice_spare_flop.py DEF GROUP FLOP [tied_clock]")
path, group, first = sys.argv[1], int(sys.argv[2]), sys.argv[3]
tied_clock = sys.argv[4:] == ["tied_clock"]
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

# the flop after the first one on its chain
scan_net = net_with(pin(first, "QN"))
loads = re.findall(r"\( (\S+) SI \)", pins_of(nets[scan_net]))
if len(loads) != 1:
    fail("the output of %s reaches %d scan inputs" % (first, len(loads)))
second = loads[0].replace("\\", "")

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
clock_net = net_with(pin(flop, "CLK"))
target = tie_net if tied_clock else net_with(pin(first, "CLK"))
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
