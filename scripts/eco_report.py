"""The wires that an ECO changed: nets rerouted, the metal and via layers they lie on before and after,
and the longest new net, from the base layout's DEF and the ECO's.

A layer is changed when a rerouted net had or has a wire, via or patch on it, so these are the masks
that the change needs. Every net that is not listed as rerouted must be equal in the two layouts.
"""
import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"eco report: {path} has no NETS section")
    found = {}
    for entry in re.split(r"\n(?=\s*- )", match.group(1).strip("\n")):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            sys.exit(f"eco report: {path}: unparsed entry: {entry[:80]}")
        found[head.group(1)] = entry
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"eco report: {path} has no UNITS")
    return found, int(units.group(1))


def wiring(entry):
    """Layers (metal and via) and the length of the routed wire of one net."""
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set(), 0
    layers = set()
    length = 0
    for segment in re.split(r"\bNEW\b", routing[1]):
        layer = re.match(r"\s*(M\d+)", segment)
        if not layer:
            continue
        layers.add(layer.group(1))
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        x0 = y0 = None
        for x, y in points:
            x = x0 if x == "*" else int(x)
            y = y0 if y == "*" else int(y)
            if x0 is not None:
                length += abs(x - x0) + abs(y - y0)
            x0, y0 = x, y
        for via in re.findall(r"\b(VIA\d\d|V\d\S*)\b", segment):
            cut = re.match(r"VIA(\d)(\d)", via)
            if cut:
                layers.add(f"V{min(int(cut.group(1)), int(cut.group(2)))}")
            else:
                layers.add(re.match(r"(V\d)", via).group(1))
    return layers, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the ECO rerouted, one a line")
    args = parser.parse_args()

    base, dbu = nets(args.base)
    eco, _ = nets(args.eco)
    rerouted = [line.strip() for line in open(args.nets) if line.strip()]
    listed = set(rerouted)

    failures = []
    for name, entry in base.items():
        if name not in listed and eco.get(name) != entry:
            failures.append(f"{name} differs but is not listed as rerouted")
    added = sorted(set(eco) - set(base))
    for name in added:
        if name not in listed:
            failures.append(f"{name} is new but is not listed as rerouted")

    before = set()
    after = set()
    lengths = []
    for name in rerouted:
        if name not in eco:
            failures.append(f"{name} is not in {args.eco}")
            continue
        old_layers, old_length = wiring(base[name]) if name in base else (set(), 0)
        new_layers, new_length = wiring(eco[name])
        before |= old_layers
        after |= new_layers
        lengths.append((new_length - old_length, new_length, name))
    if failures:
        sys.exit("eco report: " + "\n eco report: ".join(failures))

    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    changed = sorted(before | after, key=order)
    print(f"nets rerouted: {len(rerouted)} ({len(added)} new, {len(rerouted) - len(added)} of the base)")
    print(f"layers with wires removed: {' '.join(sorted(before, key=order))}")
    print(f"layers with wires added: {' '.join(sorted(after, key=order))}")
    print(f"layers changed: {' '.join(changed)} ({len(changed)})")
    lengths.sort(reverse=True)
    total = sum(item[0] for item in lengths)
    print(f"wire added: {total / dbu:.1f} um in all")
    for grown, length, name in lengths[:5]:
        print(f"  {name}: {length / dbu:.1f} um routed, {grown / dbu:+.1f} um against the base")


if __name__ == "__main__":
    main()
