#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit("spares used: " + message)


def read_planned(path):
    planned = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"^(\d+) (\S+) (spare_\d+_(\w+)) \S+ \S+$", line)
        if not match:
            fail("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
        group, master, name, label = match.groups()
        planned[name] = (int(group), master.split("_")[0], label)
    if not planned:
        fail("%s lists no spare" % path)
    return planned


def read_used(path, planned):
    used = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        name = line.strip()
        if len(name.split()) != 1 or name not in planned:
            fail("%s:%d: %s is no planned spare" % (path, number, name))
        if name in used:
            fail("%s:%d: %s is listed twice" % (path, number, name))
        used.append(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="spare cells in use, one a line")
    parser.add_argument("--planned", required=True, help="spare cells as placement made them")
    arguments = parser.parse_args()
    planned = read_planned(arguments.planned)
    used = read_used(arguments.used, planned)

    kinds = []
    for group, cell, label in planned.values():
        if (label, cell) not in kinds:
            kinds.append((label, cell))
    groups = sorted({planned[name][0] for name in used})
    print("spares used: %d of %d, from %d of %d groups" % (
        len(used), len(planned), len(groups), len({group for group, _, _ in planned.values()})))
    print("%-6s %-8s %5s %5s %5s" % ("kind", "cell", "used", "left", "all"))
    for label, cell in kinds:
        total = sum(1 for _, _, other in planned.values() if other == label)
        taken = sum(1 for name in used if planned[name][2] == label)
        print("%-6s %-8s %5d %5d %5d" % (label, cell, taken, total - taken, total))
    print("%-6s %-8s %5d %5d %5d" % ("all", "", len(used), len(planned) - len(used), len(planned)))
    for group in groups:
        print("group %d: %s" % (group, " ".join(name for name in used if planned[name][0] == group)))


if __name__ == "__main__":
    main()
