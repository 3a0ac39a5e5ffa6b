"""Put the routed nets of an ECO's scratch session into the layout that they were taken from.

Every other line of the layout stays as it is, so the wires of the untouched nets are the base's own.
"""
import argparse
import re
import sys


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS") and start is not None:
            end = index
            break
    if start is None or end is None:
        sys.exit(f"def splice: {path} has no NETS section")
    return start, end


def entries(lines, start, end, path):
    found = {}
    order = []
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"def splice: {path}:{index + 1}: unparsed line in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = lines[first:index + 1]
        order.append(match.group(1))
        index += 1
    return found, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    text = re.split(r"\+ (ROUTED|USE|NONDEFAULTRULE)", text)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the changed netlist, its other wires untouched")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit(f"def splice: {args.nets} lists no net")

    start, end = nets_section(layout, args.layout)
    layout_nets, order = entries(layout, start, end, args.layout)
    routed_start, routed_end = nets_section(routed, args.routed)
    routed_nets, _ = entries(routed, routed_start, routed_end, args.routed)

    # the scratch session escapes names as the layout does, so the names match as written
    failures = []
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in layout_nets else name
        if key not in layout_nets:
            failures.append(f"{name} is not in {args.layout}")
            continue
        if key not in routed_nets:
            failures.append(f"{name} is not routed in {args.routed}")
            continue
        if connections(layout_nets[key]) != connections(routed_nets[key]):
            failures.append(f"{name} has other pins in {args.routed}")
            continue
        if len(connections(routed_nets[key])) > 1 and not any("ROUTED" in line for line in routed_nets[key]):
            failures.append(f"{name} has no wires in {args.routed}")
            continue
        layout_nets[key] = routed_nets[key]
    if failures:
        sys.exit("def splice: " + "\n def splice: ".join(failures))

    body = [line for name in order for line in layout_nets[name]]
    with open(args.out, "w") as out:
        out.writelines(layout[:start + 1] + body + layout[end:])
    print(f"def splice: {len(changed)} nets from {args.routed}, {len(order) - len(changed)} nets as in {args.layout}")


if __name__ == "__main__":
    main()
