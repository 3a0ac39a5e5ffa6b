# instance count, area and leakage at SS of each threshold-voltage flavour in a placed or routed DEF
import argparse
import gzip
import re
import sys

# the share counts every instance but macros (LEF class BLOCK) and these physical cells, as the routed
# layout's scan check does, so that both give the same SLVT figure
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL"))
TO_MICROWATT = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}
SOURCE_TEXT = {"cell_leakage_power": "cell_leakage_power",
               "leakage_power": "the state-independent leakage_power groups, summed over supply pins"}


class InputError(Exception):
    pass


def flavour_of(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


# liberty, read in full so that a line it cannot place stops the run; only the library's own attributes,
# its cells' attributes and the cells' leakage_power groups are kept
READ = ("leakage_power_unit", "nom_voltage", "nom_temperature", "cell_leakage_power", "value", "when", "related_pg_pin")
TOKEN = re.compile(r'[ \t\r\f]+|\\[ \t]*\r?\n|(\n)|("(?:[^"\\\n]|\\.)*")|(/\*.*?\*/)|(//[^\n]*)|([(){}:;,])|([^\s(){}:;,"\\/]+|/)', re.S)


def liberty_tokens(path, text):
    line = 1
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            raise InputError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        position = match.end()
        newline, string, comment, _, punctuation, word = match.groups()
        if newline:
            yield "newline", None, line
            line += 1
        elif string is not None:
            yield "value", string[1:-1], line
            line += string.count("\n")
        elif comment is not None:
            line += comment.count("\n")
        elif punctuation is not None:
            yield punctuation, punctuation, line
        elif word is not None:
            yield "value", word, line
        else:
            line += match.group(0).count("\n")
    yield "end", None, line


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens = liberty_tokens(path, text)
    root = {"kind": None, "attributes": {}, "groups": [], "keep": True}
    stack = [root]

    kind, value, line = next(tokens)
    while kind != "end":
        if kind == "newline" or kind == ";":
            kind, value, line = next(tokens)
            continue
        if kind == "}":
            if len(stack) == 1:
                raise InputError("%s:%d: '}' closes no group" % (path, line))
            stack.pop()
            kind, value, line = next(tokens)
            continue
        if kind != "value":
            raise InputError("%s:%d: a name was expected, not %r" % (path, line, value))
        name, start = value, line
        kind, value, line = next(tokens)
        if kind == ":":
            words = []
            kind, value, line = next(tokens)
            while kind == "value":
                words.append(value)
                kind, value, line = next(tokens)
            if not words or kind not in (";", "newline", "}", "end"):
                raise InputError("%s:%d: attribute %s has no value it can read" % (path, start, name))
            if stack[-1]["keep"]:
                if name in READ and name in stack[-1]["attributes"]:
                    raise InputError("%s:%d: %s is given again, after line %d" % (path, start, name, stack[-1]["attributes"][name][1]))
                stack[-1]["attributes"][name] = (" ".join(words), start)
            continue
        if kind != "(":
            raise InputError("%s:%d: %s is followed by neither ':' nor '('" % (path, start, name))
        arguments = []
        kind, value, line = next(tokens)
        while kind in ("value", ",", "newline"):
            if kind == "value":
                arguments.append(value)
            kind, value, line = next(tokens)
        if kind != ")":
            raise InputError("%s:%d: the arguments of %s are not closed" % (path, start, name))
        kind, value, line = next(tokens)
        if kind == "{":
            parent = stack[-1]
            keep = (parent["kind"] is None and name == "library") or \
                   (parent["kind"] == "library" and name == "cell") or \
                   (parent["kind"] == "cell" and name == "leakage_power")
            group = {"kind": name, "arguments": arguments, "attributes": {}, "groups": [], "keep": keep and parent["keep"], "line": start}
            if group["keep"]:
                parent["groups"].append(group)
            stack.append(group)
            kind, value, line = next(tokens)
        elif kind not in (";", "newline", "}", "end"):
            raise InputError("%s:%d: %s (...) is followed by neither '{' nor ';'" % (path, start, name))
    if len(stack) != 1:
        raise InputError("%s: group %s opened at line %d is not closed" % (path, stack[-1]["kind"], stack[-1]["line"]))
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise InputError("%s: %d library groups, one expected" % (path, len(libraries)))
    return libraries[0]


def number(path, attributes, name):
    text, line = attributes[name]
    try:
        return float(text)
    except ValueError:
        raise InputError("%s:%d: %s is %r, not a number" % (path, line, name, text))


def power_unit(path, library):
    if "leakage_power_unit" not in library["attributes"]:
        raise InputError("%s: no leakage_power_unit" % path)
    text, line = library["attributes"]["leakage_power_unit"]
    match = re.fullmatch(r"\s*([0-9.]+)\s*([munpf]?W)\s*", text)
    if not match:
        raise InputError("%s:%d: leakage_power_unit %r is no power unit" % (path, line, text))
    return text.strip(), float(match.group(1)) * TO_MICROWATT[match.group(2)]


# a cell's leakage is its cell_leakage_power where given, else the sum of its state-independent
# leakage_power groups over the supply pins, which in this kit are the mean over the listed states; the
# library's default_cell_leakage_power is never used
def cell_leakage(path, cell):
    attributes = cell["attributes"]
    if "cell_leakage_power" in attributes:
        return number(path, attributes, "cell_leakage_power"), "cell_leakage_power"
    total = None
    pins = set()
    for group in cell["groups"]:
        if "when" in group["attributes"]:
            continue
        if "value" not in group["attributes"]:
            raise InputError("%s:%d: leakage_power with no value" % (path, group["line"]))
        pin = group["attributes"].get("related_pg_pin", ("", 0))[0]
        if pin in pins:
            raise InputError("%s:%d: two state-independent leakage_power groups for %s" % (path, group["line"], pin or "the cell"))
        pins.add(pin)
        total = (total or 0.0) + number(path, group["attributes"], "value")
    if total is None:
        raise InputError("%s:%d: cell %s has neither cell_leakage_power nor a state-independent leakage_power" % (path, cell["line"], cell["arguments"][0]))
    return total, "leakage_power"


def read_libraries(paths):
    cells = {}
    units = set()
    corners = set()
    for path in paths:
        library = read_liberty(path)
        unit, scale = power_unit(path, library)
        units.add(unit)
        corners.add(tuple(library["attributes"].get(name, ("?", 0))[0] for name in ("nom_voltage", "nom_temperature")))
        found = 0
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            if len(cell["arguments"]) != 1:
                raise InputError("%s:%d: a cell group with %d names" % (path, cell["line"], len(cell["arguments"])))
            name = cell["arguments"][0]
            if name in cells:
                raise InputError("%s: %s is also in %s" % (path, name, cells[name]["path"]))
            entry = {"path": path, "leakage": None}
            try:
                leakage, entry["source"] = cell_leakage(path, cell)
                entry["leakage"] = leakage * scale
            except InputError as error:
                entry["error"] = str(error)
            cells[name] = entry
            found += 1
        if not found:
            raise InputError("%s: no cells" % path)
    return cells, units, corners


def read_lefs(paths):
    macros = {}
    for path in paths:
        current = None
        for number_, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                current = {"name": words[1], "class": None, "size": None, "in_pin": False}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] in ("PIN", "OBS"):
                current["in_pin"] = True
            elif words[0] == "CLASS" and not current["in_pin"] and current["class"] is None:
                current["class"] = words[1].rstrip(";") if len(words) > 1 else None
            elif words[0] == "SIZE" and not current["in_pin"]:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError("%s:%d: SIZE it cannot read" % (path, number_))
                current["size"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
                if current["class"] is None or current["size"] is None:
                    raise InputError("%s: macro %s has no CLASS or no SIZE" % (path, current["name"]))
                current = None
    if not macros:
        raise InputError("no macro in the LEF files")
    return macros


# components of the DEF, as instance and master; the declared count must match
def read_components(path):
    declared = None
    statements = []
    words = []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            fields = line.split()
            if declared is None:
                if fields[:1] == ["COMPONENTS"]:
                    if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
                        raise InputError("%s:%d: COMPONENTS line it cannot read" % (path, number_))
                    declared = int(fields[1])
                    start = number_
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                if words:
                    raise InputError("%s:%d: component statement with no ';'" % (path, number_))
                break
            for field in fields:
                if field == ";":
                    if len(words) < 3 or words[0] != "-" or words[2] in ("+", "(", ";"):
                        raise InputError("%s:%d: component statement it cannot read: %s" % (path, number_, " ".join(words[:4])))
                    statements.append((words[1], words[2]))
                    words = []
                else:
                    words.append(field)
        else:
            if declared is not None:
                raise InputError("%s: COMPONENTS from line %d has no END COMPONENTS" % (path, start))
    if declared is None:
        raise InputError("%s: no COMPONENTS section" % path)
    if not statements or declared == 0:
        raise InputError("%s: no components" % path)
    if len(statements) != declared:
        raise InputError("%s: COMPONENTS %d, but %d components read" % (path, declared, len(statements)))
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of cells")
    options = parser.parse_args()

    components = read_components(options.def_file)
    lefs = read_lefs(options.lefs)
    cell_libs, cell_units, corners = read_libraries(options.cell_libs)
    macro_libs, macro_units, macro_corners = read_libraries(options.macro_libs)
    if len(corners) != 1:
        raise InputError("the cell libraries are at more than one corner: %s" % sorted(corners))

    # every instance into a flavour's cells, the macros or the physical cells
    rows = {name: [0, 0.0, 0.0] for name, _ in FLAVOURS}
    macros = [0, 0.0, 0.0]
    physical = [0, 0.0]
    sources = {}
    missing = {}
    for instance, master in components:
        lef = lefs.get(master)
        if lef is None:
            missing.setdefault(master, "no LEF macro")
            continue
        if lef["class"] == "BLOCK":
            views, row = macro_libs, macros
        elif master.startswith(PHYSICAL):
            physical[0] += 1
            physical[1] += lef["size"]
            continue
        elif flavour_of(master) is None:
            missing.setdefault(master, "no flavour suffix (_R, _L or _SL)")
            continue
        else:
            views, row = cell_libs, rows[flavour_of(master)]
        entry = views.get(master)
        if entry is None:
            missing.setdefault(master, "no Liberty cell in the %s libraries" % ("macro" if views is macro_libs else "cell"))
            continue
        if entry["leakage"] is None:
            missing.setdefault(master, entry["error"])
            continue
        row[0] += 1
        row[1] += lef["size"]
        row[2] += entry["leakage"]
        if views is cell_libs:
            sources[entry["source"]] = sources.get(entry["source"], 0) + 1
    if missing:
        for master in sorted(missing):
            print("FAIL: %s: %s" % (master, missing[master]))
        raise InputError("%d masters of %s cannot be counted" % (len(missing), options.def_file))

    cells = sum(row[0] for row in rows.values())
    if cells == 0:
        raise InputError("%s: no standard cells" % options.def_file)
    voltage, temperature = corners.pop()
    print("layout: %s, %d components" % (options.def_file, len(components)))
    print("cells: every instance but macros (LEF class BLOCK) and physical cells (%s)" % ", ".join(PHYSICAL))
    print("cell leakage: Liberty at %s V, %s C in %s, shown in uW; %s" % (voltage, temperature, ", ".join(sorted(cell_units)), ", ".join(
        "%d cells from %s" % (count, SOURCE_TEXT[source]) for source, count in sorted(sources.items()))))
    print("macro leakage: cell_leakage_power in %s of views at %s, an estimate" %
          (", ".join(sorted(macro_units)), ", ".join("%s V, %s C" % corner for corner in sorted(macro_corners))))
    print("")
    print("%-10s %8s %7s %11s %12s" % ("", "cells", "share", "area um2", "leakage uW"))
    for name, _ in FLAVOURS:
        count, area, leakage = rows[name]
        print("%-10s %8d %6.1f%% %11.1f %12.3f" % (name, count, 100.0 * count / cells, area, leakage))
    cell_area = sum(row[1] for row in rows.values())
    cell_leakage_total = sum(row[2] for row in rows.values())
    print("%-10s %8d %6.1f%% %11.1f %12.3f" % ("cells", cells, 100.0, cell_area, cell_leakage_total))
    print("%-10s %8d %7s %11.1f %12.3f" % ("macros", macros[0], "", macros[1], macros[2]))
    print("%-10s %8d %7s %11.1f %12.3f" % ("total", cells + macros[0], "", cell_area + macros[1], cell_leakage_total + macros[2]))
    print("%-10s %8d %7s %11.1f %12s" % ("physical", physical[0], "", physical[1], "no view"))
    print("")

    slvt = rows["SLVT"][0]
    print("SLVT cells: %d of %d, %.1f%% (limit %.0f%%)" % (slvt, cells, 100.0 * slvt / cells, options.slvt_limit))
    if slvt > options.slvt_limit / 100.0 * cells:
        print("FAIL: SLVT cells are %.1f%% of cells" % (100.0 * slvt / cells))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, UnicodeDecodeError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
