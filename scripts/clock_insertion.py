import re
import sys

print("# core clock at the slow corner, from scripts/clock_tree_check.tcl on the routed layout; in ps")
print("# mode      latest  earliest  skew  sinks")
for path in sys.argv[1:]:
    text = open(path).read()
    head = re.search(r"^mode (\w+): (\d+) sinks of clk, (\d+) of (\d+) macro clock pins$", text, re.M)
    latest = re.search(r"^  insertion ([\d.]+) ps at ", text, re.M)
    earliest = re.search(r"^  earliest  ([\d.]+) ps at ", text, re.M)
    skew = re.search(r"^  skew      ([\d.]+) ps$", text, re.M)
    if not (head and latest and earliest and skew) or "FAIL" in text:
        sys.exit("clock insertion: %s holds no passing measurement" % path)
    print("%-8s %8s %9s %5s %6s" % (head.group(1), latest.group(1), earliest.group(1), skew.group(1), head.group(2)))
