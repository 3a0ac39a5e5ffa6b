#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.01


def read_settings(path):
    if not os.path.isfile(path):
        sys.exit("%s: no settings file" % path)
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r"^\s*-\s", match.group(1), flags=re.M) if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x) if int(step_x) else 0
        rows.append((int(x) / units, int(y) / units, (int(x) + width) / units, int(y) / units + 0.27))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1)) if place else None
        components[unescape(words[0])] = (words[1], location)
    pins = {}
    unplaced = []
    for item in statements(text, "PINS"):
        name = unescape(item.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        if "+ SPECIAL" in item or "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            unplaced.append(name)
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        if rect:
            blockages.append((item.split()[0], "SOFT" in item, [int(value) / units for value in rect.groups()]))
    nets = {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "unplaced": unplaced, "tracks": tracks, "units": units,
            "blockages": blockages, "nets": nets}


# the pin plan's interfaces, each one group on its side with every bus in ascending bit order along the edge
INTERFACES = [
    ("input stream", "west", "s_axis_*"),
    ("output stream", "east", "m_axis_*"),
    ("core clock and reset", "south", "clk rst_n"),
    ("register port", "south", "reg_*"),
    ("TAP", "south", "tap_*"),
    ("scan", "south", "scan_*"),
]
HEADING = {"west": "northwards", "east": "northwards", "south": "eastwards", "north": "eastwards"}


def along(side, x, y):
    return x if side in ("south", "north") else y


def check_pin_plan(check, design, sides, pitch):
    units = design["units"]
    for side, names in sides.items():
        ordered = sorted(names, key=lambda name: along(side, *design["pins"][name][1:]))
        for label, wanted_side, patterns in INTERFACES:
            if wanted_side != side:
                continue
            members = [index for index, name in enumerate(ordered) if any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split())]
            if not members:
                check.expect(False, "%s: no pins on the %s edge" % (label, side))
                continue
            intruders = [name for name in ordered[members[0]:members[-1] + 1] if ordered.index(name) not in members]
            buses = {}
            for index in members:
                match = re.match(r"(\w+)\[(\d+)\]$", ordered[index])
                if match:
                    buses.setdefault(match.group(1), []).append(int(match.group(2)))
            scrambled = ["%s (%s)" % (bus, " ".join(str(bit) for bit in bits)) for bus, bits in sorted(buses.items())
                         if bits != sorted(bits) or bits != list(range(len(bits)))]
            first = along(side, *design["pins"][ordered[members[0]]][1:])
            last = along(side, *design["pins"][ordered[members[-1]]][1:])
            message = "%s: %d pins in one group on the %s edge, %.3f to %.3f um" % (label, len(members), side, first, last)
            if intruders:
                message = "%s: %d pins on the %s edge, split by %d others (%s%s)" % (
                    label, len(members), side, len(intruders), " ".join(intruders[:6]), " ..." if len(intruders) > 6 else "")
            if scrambled:
                message += ", out of bit order %s: %s" % (HEADING[side], ", ".join(scrambled))
            elif buses:
                names = sorted(buses)
                message += ", %s in bit order %s" % (" and ".join([", ".join(names[:-1]), names[-1]] if len(names) > 1 else names), HEADING[side])
            check.expect(not intruders and not scrambled, message)

        # on the tracks of the pin's layer across the edge, and apart by the pin pitch
        axis = "X" if side in ("south", "north") else "Y"
        off_track = []
        for name in ordered:
            layer, x, y = design["pins"][name]
            position = round(along(side, x, y) * units)
            grids = design["tracks"].get((layer, axis), [])
            if not any((position - start) % step == 0 and 0 <= (position - start) // step < count for start, count, step in grids):
                off_track.append(name)
        gaps = [along(side, *design["pins"][b][1:]) - along(side, *design["pins"][a][1:]) for a, b in zip(ordered, ordered[1:])]
        closest = min(gaps) if gaps else pitch
        if ordered:
            check.expect(not off_track and closest >= pitch - 0.0005,
                         "%d pins of the %s edge on their layer's tracks, %d off them, closest %.3f um apart (at least %.3f)"
                         % (len(ordered), side, len(off_track), closest, pitch))


# cells that a die's starting utilization accepts beside the macros
def cell_area_window(settings, macro_area):
    core_area = float(settings["core_width"]) * float(settings["core_height"])
    target = float(settings["core_utilization"])
    return (core_area * (target - UTILIZATION_TOLERANCE) - macro_area, core_area * (target + UTILIZATION_TOLERANCE) - macro_area)


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok      " if condition else "FAILED  ") + message)
        if not condition:
            self.failures += 1


def read_used_spares(path, masters):
    used = set()
    for line in open(path):
        name = line.strip()
        if not name or line.startswith("#"):
            continue
        if len(name.split()) != 1 or not name.startswith("spare_") or name not in masters:
            sys.exit("%s: %s is no spare cell of the placed design" % (path, name))
        if name in used:
            sys.exit("%s: %s is listed twice" % (path, name))
        used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--die-settings", default="", help="a die's own settings, read after --settings; empty for the standard die")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--used-spares", required=True, help="spare cells in use, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if arguments.die_settings:
        settings.update(read_settings(arguments.die_settings))
    sizes = read_lef_sizes(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    check = Checker()

    # outline and starting utilization
    left, bottom, right, top = placed["die"]
    die_width, die_height = right - left, top - bottom
    aspect = max(die_width, die_height) / min(die_width, die_height)
    check.expect(aspect <= float(settings["core_aspect_max"]), "die %.2f x %.2f um, aspect %.3f" % (die_width, die_height, aspect))
    core = [min(row[0] for row in floorplan["rows"]), min(row[1] for row in floorplan["rows"]),
            max(row[2] for row in floorplan["rows"]), max(row[3] for row in floorplan["rows"])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    check.expect(abs(core[2] - core[0] - frozen[0]) < 0.001 and abs(core[3] - core[1] - frozen[1]) < 0.001,
                 "core %.3f x %.3f um, frozen outline %.3f x %.3f um" % (core[2] - core[0], core[3] - core[1], *frozen))
    twins = dict(zip(settings["scan_master_map"].split()[0::2], settings["scan_master_map"].split()[1::2]))
    tap = settings["tap_master"]
    used = 0.0
    macro_area = 0.0
    for name, (master, location) in floorplan["components"].items():
        if master == tap:
            continue
        for plain, scan in twins.items():
            if master.startswith(plain + "_"):
                master = master.replace(plain, scan)
        width, height = sizes[master]
        used += width * height
        if master.startswith("fakeram"):
            macro_area += width * height
    target = float(settings["core_utilization"])
    utilization = used / core_area
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE, "starting utilization %.3f, target %.2f" % (utilization, target))
    cell_area = used - macro_area
    print("        synthesized cells %.1f um2 with scan flops, macros %.1f um2, core %.1f um2" % (cell_area, macro_area, core_area))

    # every die takes the one netlist, so its cells must suit the starting utilization of each
    base = read_settings(arguments.settings)
    die_files = sorted(glob.glob(os.path.join(os.path.dirname(arguments.settings), "die_*.tcl")))
    if arguments.die_settings and not any(os.path.samefile(arguments.die_settings, path) for path in die_files):
        die_files.append(arguments.die_settings)
    windows = [("standard", cell_area_window(base, macro_area))]
    for path in die_files:
        name = re.sub(r"^die_|\.tcl$", "", os.path.basename(path))
        windows.append((name, cell_area_window(dict(base, **read_settings(path)), macro_area)))
    low = max(window[0] for _, window in windows)
    high = min(window[1] for _, window in windows)
    for name, window in windows:
        print("        %s die accepts %.1f to %.1f um2 of cells" % (name, *window))
    check.expect(low <= cell_area <= high,
                 "synthesized cells %.1f um2, window of the %d dies %.1f to %.1f um2" % (cell_area, len(windows), low, high))
    placed_used = sum(sizes[master][0] * sizes[master][1] for master, _ in placed["components"].values() if master != tap)
    print("        placed utilization %.3f" % (placed_used / core_area))

    # macros: orientation and edge
    expected = {settings["weight_master"]: ("N", "east"), settings["feature_master"]: ("FN", "north or south"),
                settings["input_master"]: ("FN", "west")}
    macros = [(name, master, location) for name, (master, location) in placed["components"].items() if master in expected]
    check.expect(len(macros) == 10, "%d macros" % len(macros))
    for name, master, location in macros:
        x, y, orient, status = location
        width, height = sizes[master]
        orient_wanted, edge = expected[master]
        # within a row of the core's edge
        on_edge = {"east": abs(x + width - core[2]) < 0.3, "west": abs(x - core[0]) < 0.3,
                   "north or south": abs(y - core[1]) < 0.3 or abs(y + height - core[3]) < 0.3}[edge]
        check.expect(orient == orient_wanted and status == "FIXED" and on_edge,
                     "%s %s %s at the %s edge" % (name, orient, status, edge))
        if master == settings["feature_master"]:
            check.expect(x + width <= (core[0] + core[2]) / 2 + 0.01, "%s in the west half" % name)

    # keep-outs: no row under a macro or its halo, a soft blockage on each pin edge
    halo = float(settings["macro_row_halo"]) - 0.01
    for name, master, location in macros:
        x, y, orient, status = location
        width, height = sizes[master]
        box = (x - halo, y - halo, x + width + halo, y + height + halo)
        crossed = [row for row in placed["rows"] if row[0] < box[2] and box[0] < row[2] and row[1] < box[3] and box[1] < row[3]]
        pin_x = x if orient == "N" else x + width
        keepout = [rect for kind, soft, rect in placed["blockages"]
                   if kind == "PLACEMENT" and soft and min(abs(rect[0] - pin_x), abs(rect[2] - pin_x)) < 0.01
                   and rect[1] <= y + 0.01 and rect[3] >= y + height - 0.01]
        check.expect(not crossed and keepout, "%s: %d rows in its halo, pin-edge keep-out %s" % (name, len(crossed), "present" if keepout else "missing"))

    # pins by side, on routing layers up to the top signal layer
    check.expect(not placed["unplaced"], "%d signal pins with a layer and a place, %d without%s" % (
        len(placed["pins"]), len(placed["unplaced"]), (": " + " ".join(placed["unplaced"][:8])) if placed["unplaced"] else ""))
    top_layer = int(settings["signal_layers"].split("-")[1][1:])
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, (layer, x, y) in placed["pins"].items():
        side = "west" if x <= left + 0.5 else "east" if x >= right - 0.5 else "south" if y <= bottom + 0.5 else "north"
        sides[side].append(name)
        check_layer = int(layer[1:]) <= top_layer
        if not check_layer:
            check.expect(False, "pin %s on %s" % (name, layer))
    wanted = {"west": "s_axis_*", "east": "m_axis_*", "south": "clk rst_n reg_* tap_* scan_*"}
    for side, patterns in wanted.items():
        expected_pins = [name for name in placed["pins"] if any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split())]
        check.expect(sorted(expected_pins) == sorted(sides[side]), "%d pins on the %s edge" % (len(sides[side]), side))
    check.expect(not sides["north"], "no pins on the north edge")
    check_pin_plan(check, placed, sides, float(settings["pin_pitch"]))
    moved = [name for name, pin in placed["pins"].items() if floorplan["pins"].get(name) != pin]
    check.expect(not moved, "%d pins where the floorplan placed them, %d moved or added since%s" % (
        len(placed["pins"]) - len(moved), len(moved), (": " + " ".join(sorted(moved)[:8]) + (" ..." if len(moved) > 8 else "")) if moved else ""))
    clk_x = placed["pins"]["clk"][1]
    check.expect(abs(clk_x - (left + right) / 2) < 1.0, "clk at %.2f um, the middle of the south edge" % clk_x)
    check.expect(settings["signal_layers"].endswith("M7") and settings["clock_layers"].endswith("M7"),
                 "routing layers %s, clock %s" % (settings["signal_layers"], settings["clock_layers"]))

    # scan chains: from each scan_in through SI pins to its scan_out
    pin_of = {}
    for net, terminals in placed["nets"].items():
        for terminal in terminals:
            pin_of[terminal] = net
    masters = {name: master for name, (master, _) in placed["components"].items()}
    used = read_used_spares(arguments.used_spares, masters)
    lockup = settings["lockup_master"]
    first_stage = settings["sync_first_stage"]
    # the next chain cell after a net, through buffers that the repair put on the way
    def next_cell(net, chain):
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in seen or current is None:
                continue
            seen.add(current)
            terminals = placed["nets"][current]
            if ("PIN", "scan_out[%d]" % chain) in terminals:
                return "PIN", None
            for inst, pin in terminals:
                if inst in visited:
                    continue
                if pin == "SI" or (pin == "D" and masters[inst].startswith(lockup)):
                    return inst, pin
            for inst, pin in terminals:
                if pin == "A" and masters[inst].startswith(("BUF", "HB", "INV", "CKINV")):
                    frontier.append(pin_of.get((inst, "Y")))
        return None, None

    lengths = []
    visited = set()
    for chain in range(int(settings["scan_chains"])):
        net = pin_of.get(("PIN", "scan_in[%d]" % chain))
        length, lockups, missing = 0, 0, 0
        end, clock, lockup_seen, reached = None, None, False, False
        while True:
            inst, pin = next_cell(net, chain)
            if inst == "PIN":
                reached = True
                break
            if inst is None:
                break
            visited.add(inst)
            if pin == "SI":
                length += 1
                end = inst
                flop_clock = pin_of.get((inst, "CLK"))
                if clock is not None and flop_clock != clock and not lockup_seen:
                    missing += 1
                clock, lockup_seen = flop_clock, False
                net = pin_of.get((inst, "QN"))
            else:
                lockups += 1
                lockup_seen = True
                net = pin_of.get((inst, "Q"))
        lengths.append(length)
        check.expect(reached and missing == 0 and end is not None and not fnmatch.fnmatch(end, first_stage),
                     "chain %d: %d flops, %d lockup latches, %s, ends on %s" % (
                         chain, length, lockups, "reaches scan_out" if reached else "does not reach scan_out", end))
        if missing:
            print("        %d changes of clock net without a lockup latch" % missing)
    # free spare flops stay off the chains for a later metal-only change, and used ones are scan flops
    def free(name):
        return name.startswith("spare_") and name not in used
    scan_flops = [name for name, master in masters.items() if master.startswith("SDF") and not free(name)]
    spares_on_chains = sorted(name for name in visited if free(name))
    spare_flops = sum(1 for name, master in masters.items() if master.startswith("SDF") and free(name))
    balance = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    check.expect(balance <= float(settings["scan_balance"]) and sum(lengths) == len(scan_flops),
                 "%d of %d scan flops on %d chains, lengths %d to %d" % (sum(lengths), len(scan_flops), len(lengths), min(lengths), max(lengths)))
    check.expect(not spares_on_chains, "%d spare flops, %d of them on a chain%s" % (
        spare_flops, len(spares_on_chains), (": " + ", ".join(spares_on_chains[:5])) if spares_on_chains else ""))

    print("floorplan check %s, %d failed" % ("passed" if check.failures == 0 else "FAILED", check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
