# deliberate test bug: turns the first hold buffer that drives a scan input in a routed netlist into an
# inverter of the same drive, as a hold repair given inverters among its cells would leave it
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: invert_scan_buffer.py NETLIST")
path = sys.argv[1]
text = open(path).read()
instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))

scan_inputs = set()
for match in instances:
    if match.group(1).startswith("SDF"):
        scan_inputs.update(re.findall(r"\.SI\(([^()]*?)\)", match.group(3)))
for match in instances:
    cell, name, body = match.groups()
    output = re.search(r"\.Y\(([^()]*?)\)", body)
    if name.startswith("hold") and re.match(r"BUFx\d+_", cell) and output and output.group(1) in scan_inputs:
        inverter = cell.replace("BUF", "INV", 1)
        text = text[:match.start(1)] + inverter + text[match.end(1):]
        open(path, "w").write(text)
        print("%s: %s now %s, driving %s" % (name, cell, inverter, output.group(1)))
        sys.exit(0)
sys.exit("invert_scan_buffer.py: no hold buffer drives a scan input in %s" % path)
