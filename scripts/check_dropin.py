#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

EDGES = ["west", "east", "south", "north"]
SUPPLY_USES = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(open(path), 1):
            for word in re.findall(r'"[^"]*"|[^\s"]+', line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def fail(self, message):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise ParseError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def next(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                self.fail("%s where %s was expected" % (found, word))


def number(tokens, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        tokens.fail("%s is no number" % text)


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            break
        words = tokens.statement(word)
        if word == "LAYER":
            if len(words) < 2:
                tokens.fail("LAYER without a name in pin %s" % pin)
            layer = " ".join(words[1:])
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail("%s before any LAYER in pin %s" % (word, pin))
            values = words[1:]
            mask = ""
            if values[:1] == ["MASK"]:
                mask, values = "MASK " + values[1], values[2:]
            if (word == "RECT" and len(values) != 4) or (word == "POLYGON" and (len(values) < 6 or len(values) % 2)):
                tokens.fail("%s with %d values in pin %s" % (word, len(values), pin))
            shapes.append((layer, word, mask, tuple(number(tokens, value) for value in values)))
        elif word == "CLASS":
            shapes.append(("CLASS", " ".join(words[1:]), "", ()))
        else:
            tokens.fail("%s in a PORT of pin %s is not read by this check" % (word, pin))
    if not shapes:
        tokens.fail("empty PORT in pin %s" % pin)
    return tuple(sorted(shapes))


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": 0}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            break
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(word)
        if word in ("DIRECTION", "USE", "SHAPE"):
            if pin[word] is not None:
                tokens.fail("second %s in pin %s" % (word, name))
            pin[word] = " ".join(words[1:])
        elif word.startswith("ANTENNA"):
            pin["antenna"] += 1
        else:
            tokens.fail("%s in pin %s is not read by this check" % (word, name))
    if not pin["ports"]:
        tokens.fail("pin %s has no PORT" % name)
    pin["ports"].sort()
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obstructions": 0}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            break
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail("pin %s given twice" % pin)
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while True:
                word = tokens.next()
                if word == "END":
                    break
                tokens.statement(word)
                macro["obstructions"] += 1
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            words = tokens.statement(word)
            if word in macro["statements"]:
                tokens.fail("second %s in macro %s" % (word, name))
            macro["statements"][word] = words[1:]
        else:
            tokens.fail("%s in macro %s is not read by this check" % (word, name))
    size = macro["statements"].get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        tokens.fail("macro %s has no SIZE W BY H" % name)
    origin = macro["statements"].get("ORIGIN", ["0", "0"])
    if len(origin) != 2:
        tokens.fail("ORIGIN of macro %s is not two numbers" % name)
    width, height = number(tokens, size[0]), number(tokens, size[2])
    origin_x, origin_y = number(tokens, origin[0]), number(tokens, origin[1])
    macro["size"] = (width, height)
    macro["origin"] = (origin_x, origin_y)
    macro["box"] = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    if not macro["pins"]:
        tokens.fail("macro %s has no pins" % name)
    return macro


def read_lef(path):
    tokens = Tokens(path)
    library = {"units": {}, "BUSBITCHARS": None, "DIVIDERCHAR": None, "macros": []}
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "END":
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
            break
        if word == "MACRO":
            library["macros"].append(read_macro(tokens, tokens.next()))
        elif word == "UNITS":
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.statement(word)
                library["units"][" ".join(words[:-1])] = number(tokens, words[-1])
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            library[word] = " ".join(tokens.statement(word)[1:])
        else:
            tokens.fail("%s is not read by this check" % word)
    else:
        tokens.fail("no END LIBRARY")
    if len(library["macros"]) != 1:
        tokens.fail("%d macros, one expected" % len(library["macros"]))
    library["macro"] = library["macros"][0]
    return library


def read_sources(path):
    try:
        data = tomllib.load(open(path, "rb"), parse_float=Decimal)
    except tomllib.TOMLDecodeError as error:
        raise ParseError("%s: %s" % (path, error))
    power = data.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise ParseError("%s: no [power] sources" % path)
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ParseError("%s: sources.%s is no list of feed points" % (path, net))
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (Decimal, int)) and not isinstance(value, bool) for value in entry[1:])):
                raise ParseError("%s: sources.%s holds %r, not [layer, x, y]" % (path, net, entry))
        points[net] = Counter((entry[0], Decimal(entry[1]), Decimal(entry[2])) for entry in entries)
    rest = {key: value for key, value in data.items() if key != "power"}
    rest.update({"power." + key: value for key, value in power.items() if key != "sources"})
    return points, rest


def text(values):
    return " ".join(str(value) for value in values)


def shape_text(shape):
    layer, kind, mask, values = shape
    if layer == "CLASS":
        return "CLASS " + kind
    return "%s %s%s %s" % (layer, kind, " " + mask if mask else "", text(values))


def edge_of(macro, pin):
    shapes = [shape for port in pin["ports"] for shape in port if shape[1] in ("RECT", "POLYGON")]
    xs = [value for shape in shapes for value in shape[3][0::2]]
    ys = [value for shape in shapes for value in shape[3][1::2]]
    if not shapes:
        return "no edge", 0
    left, bottom, right, top = macro["box"]
    touching = {"west": min(xs) == left, "east": max(xs) == right, "south": min(ys) == bottom, "north": max(ys) == top}
    edges = [edge for edge in EDGES if touching[edge]]
    if len(edges) != 1:
        return ("a corner" if edges else "no edge"), 0
    position = (min(xs) + max(xs)) / 2 if edges[0] in ("south", "north") else (min(ys) + max(ys)) / 2
    return edges[0], position


# signal pins in order along each edge, south to north on the west and east edges and west to east on the others
def pin_order(macro, names):
    places = {}
    for name in names:
        pin = macro["pins"][name]
        if pin["USE"] in SUPPLY_USES:
            continue
        edge, position = edge_of(macro, pin)
        places.setdefault(edge, []).append((position, name))
    return {edge: [name for position, name in sorted(pins)] for edge, pins in places.items()}


def compare_pin(name, reference, new, differences):
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != new[key]:
            differences.append("pin %s: %s %s, reference %s" % (name, key, new[key] or "not given", reference[key] or "not given"))
    if reference["ports"] == new["ports"]:
        return
    old_shapes = [shape for port in reference["ports"] for shape in port]
    new_shapes = [shape for port in new["ports"] for shape in port]
    if len(old_shapes) == len(new_shapes) == 1 and old_shapes[0][:3] == new_shapes[0][:3] and old_shapes[0][1] == "RECT":
        old, moved = old_shapes[0], new_shapes[0]
        shift_x, shift_y = moved[3][0] - old[3][0], moved[3][1] - old[3][1]
        differences.append("pin %s moved on %s: RECT %s, reference RECT %s (shift %s %s um)"
                           % (name, old[0], text(moved[3]), text(old[3]), shift_x, shift_y))
        return
    if Counter(old_shapes) == Counter(new_shapes):
        differences.append("pin %s: the same shapes in %d ports, reference %d ports" % (name, len(new["ports"]), len(reference["ports"])))
        return
    for shape in sorted((Counter(old_shapes) - Counter(new_shapes)).elements()):
        differences.append("pin %s: %s missing" % (name, shape_text(shape)))
    for shape in sorted((Counter(new_shapes) - Counter(old_shapes)).elements()):
        differences.append("pin %s: %s added" % (name, shape_text(shape)))


def compare_order(reference, new, names, differences):
    old_order = pin_order(reference, names)
    new_order = pin_order(new, names)
    old_edges = {name: edge for edge, pins in old_order.items() for name in pins}
    new_edges = {name: edge for edge, pins in new_order.items() for name in pins}
    moves = {}
    for edge in EDGES + ["no edge", "a corner"]:
        for name in old_order.get(edge, []):
            if new_edges[name] != edge:
                moves.setdefault((edge, new_edges[name]), []).append(name)
    for (old_edge, new_edge), pins in moves.items():
        differences.append("pins moved from %s to %s: %s" % (place_name(old_edge), place_name(new_edge), " ".join(pins)))

    for edge in EDGES:
        old_pins = [name for name in old_order.get(edge, []) if new_edges[name] == edge]
        new_pins = [name for name in new_order.get(edge, []) if old_edges[name] == edge]
        for place, (old_name, new_name) in enumerate(zip(old_pins, new_pins)):
            if old_name != new_name:
                window = slice(max(place - 1, 0), place + 3)
                differences.append("pin order on the %s edge differs from place %d: %s, reference %s"
                                   % (edge, place + 1, " ".join(new_pins[window]), " ".join(old_pins[window])))
                break
    return {edge: len(old_order[edge]) for edge in EDGES if edge in old_order}


def place_name(edge):
    return "the %s edge" % edge if edge in EDGES else edge


def compare_lef(reference, new, differences, supply_lef=None):
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if reference[key] != new[key]:
            differences.append("%s %s, reference %s" % (key, new[key], reference[key]))
    if reference["units"] != new["units"]:
        differences.append("UNITS %s, reference %s" % (sorted(new["units"].items()), sorted(reference["units"].items())))

    old_macro, new_macro = reference["macro"], new["macro"]
    if old_macro["name"] != new_macro["name"]:
        differences.append("MACRO %s, reference %s" % (new_macro["name"], old_macro["name"]))
    for key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        old, moved = old_macro["statements"].get(key), new_macro["statements"].get(key)
        if old != moved:
            differences.append("%s %s, reference %s" % (key, text(moved) if moved else "not given", text(old) if old else "not given"))
    if old_macro["size"] != new_macro["size"]:
        differences.append("SIZE %s BY %s, reference %s BY %s" % (new_macro["size"] + old_macro["size"]))
    if old_macro["origin"] != new_macro["origin"]:
        differences.append("ORIGIN %s %s, reference %s %s" % (new_macro["origin"] + old_macro["origin"]))

    old_pins, new_pins = old_macro["pins"], new_macro["pins"]
    for name in old_pins:
        if name not in new_pins:
            differences.append("pin %s missing" % name)
    for name in new_pins:
        if name not in old_pins:
            differences.append("pin %s added" % name)
    common = [name for name in old_pins if name in new_pins]
    for name in common:
        if supply_lef is not None and old_pins[name]["USE"] in SUPPLY_USES:
            supply_pins = supply_lef["macro"]["pins"]
            if name not in supply_pins:
                differences.append("pin %s missing from the supply reference" % name)
            else:
                compare_pin(name, supply_pins[name], new_pins[name], differences)
            continue
        compare_pin(name, old_pins[name], new_pins[name], differences)
    return compare_order(old_macro, new_macro, common, differences)


def compare_sources(reference, new, differences):
    old_points, old_rest = reference
    new_points, new_rest = new
    for net in sorted(set(old_points) | set(new_points)):
        old, moved = old_points.get(net, Counter()), new_points.get(net, Counter())
        for point in sorted((old - moved).elements()):
            differences.append("bump feed point %s %s missing" % (net, text(point)))
        for point in sorted((moved - old).elements()):
            differences.append("bump feed point %s %s added" % (net, text(point)))
    for key in sorted(set(old_rest) | set(new_rest)):
        if old_rest.get(key) != new_rest.get(key):
            differences.append("power sources %s: %r, reference %r" % (key, new_rest.get(key), old_rest.get(key)))
    return {net: sum(points.values()) for net, points in old_points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-sources", required=True)
    parser.add_argument("--supply-lef", help="abstract whose supply pins stand for the reference's, when the bump map has moved")
    arguments = parser.parse_args()
    print("new        %s, %s" % (arguments.lef, arguments.sources))
    print("reference  %s, %s" % (arguments.reference_lef, arguments.reference_sources))
    if arguments.supply_lef:
        print("supply     pins from %s" % arguments.supply_lef)

    try:
        reference_lef, new_lef = read_lef(arguments.reference_lef), read_lef(arguments.lef)
        supply_lef = read_lef(arguments.supply_lef) if arguments.supply_lef else None
        reference_sources, new_sources = read_sources(arguments.reference_sources), read_sources(arguments.sources)
    except OSError as error:
        print("drop-in check FAILED: cannot read %s: %s" % (error.filename, error.strerror))
        return 2
    except (ParseError, UnicodeDecodeError) as error:
        print("drop-in check FAILED: cannot read %s" % error)
        return 2

    differences = []
    edges = compare_lef(reference_lef, new_lef, differences, supply_lef)
    nets = compare_sources(reference_sources, new_sources, differences)
    for difference in differences:
        print("differs    " + difference)

    # the obstructions follow the routing inside the block and the antenna figures its wires
    new_macro, old_macro = new_lef["macro"], reference_lef["macro"]
    antenna = sum(pin["antenna"] for pin in new_macro["pins"].values()), sum(pin["antenna"] for pin in old_macro["pins"].values())
    print("not compared: obstructions (OBS, %d statements here, %d in the reference), antenna statements (%d here, %d in the reference), "
          "the order of pins in the file" % ((new_macro["obstructions"], old_macro["obstructions"]) + antenna))

    if differences:
        print("drop-in check FAILED: %d difference%s from the reference" % (len(differences), "" if len(differences) == 1 else "s"))
        return 1
    sides = ["%s (%d)" % item for item in edges.items()]
    sides = ", ".join(sides[:-1]) + " and " + sides[-1] if len(sides) > 1 else sides[0]
    feeds = " and ".join("%d %s" % (count, net) for net, count in nets.items())
    print("drop-in check passed: outline %s BY %s, %d pins with their order along the %s edges, and %s bump feed points equal the reference"
          % (old_macro["size"] + (len(old_macro["pins"]), sides, feeds)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
