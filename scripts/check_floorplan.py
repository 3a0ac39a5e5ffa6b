#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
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
    site_widths = set()
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x) if int(step_x) else 0
        rows.append((int(x) / units, int(y) / units, (int(x) + width) / units, int(y) / units + ROW_HEIGHT))
        if int(step_x):
            site_widths.add(int(step_x) / units)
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
    if len(site_widths) != 1:
        sys.exit("%s: rows of %d site widths" % (path, len(site_widths)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "unplaced": unplaced, "tracks": tracks, "units": units,
            "blockages": blockages, "nets": nets, "site_width": site_widths.pop()}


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


def matching(names, patterns):
    return [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split())]


def track_step(design, layer, axis):
    steps = [step for start, count, step in design["tracks"].get((layer, axis), [])]
    if not steps:
        sys.exit("no %s tracks of %s in the placed DEF" % (axis, layer))
    return min(steps) / design["units"]


# placement blockages of one kind over a box, each end within a row
def covering(design, soft, box):
    return [rect for kind, is_soft, rect in design["blockages"]
            if kind == "PLACEMENT" and is_soft == soft and rect[0] <= box[0] + 0.001 and rect[2] >= box[2] - 0.001
            and rect[1] <= box[1] + ROW_HEIGHT and rect[3] >= box[3] - ROW_HEIGHT]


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
    boxes = [(name, master, (x, y, x + sizes[master][0], y + sizes[master][1])) for name, master, (x, y, orient, status) in macros]

    # weight column: the lowest bank on the south core edge and the highest on the north one, within a row
    banks = sorted((box for name, master, box in boxes if master == settings["weight_master"]), key=lambda box: box[1])
    check.expect(len(banks) == 3, "%d weight banks" % len(banks))
    if banks:
        check.expect(abs(banks[0][1] - core[1]) < ROW_HEIGHT and abs(core[3] - banks[-1][3]) < ROW_HEIGHT,
                     "weight column %.3f to %.3f um, core %.3f to %.3f um" % (banks[0][1], banks[-1][3], core[1], core[3]))
    column_left = min((box[0] for box in banks), default=core[2])
    gaps = [(column_left, lower[3], core[2], upper[1]) for lower, upper in zip(banks, banks[1:])]
    weight_channel = float(settings["weight_channel"])
    if settings["weight_output_channel"] == "":
        heights = [gap[3] - gap[1] for gap in gaps]
        check.expect(heights and max(heights) - min(heights) < ROW_HEIGHT,
                     "weight banks evenly spaced, gaps %s um" % ", ".join("%.3f" % height for height in heights))
        for index, gap in enumerate(gaps):
            soft = covering(placed, True, gap)
            check.expect(gap[3] - gap[1] >= weight_channel and soft, "channel above weight bank %d: %.3f um (at least %.3f), soft blockage %s"
                         % (index, gap[3] - gap[1], weight_channel, "present" if soft else "missing"))
    elif len(gaps) == 2:
        output, upper = gaps
        soft = covering(placed, True, output)
        check.expect(output[3] - output[1] >= weight_channel and soft,
                     "output channel between the two lowest weight banks: %.3f um (at least %.3f), soft blockage %s"
                     % (output[3] - output[1], weight_channel, "present" if soft else "missing"))
        # rows that cross the blocked gap end a row halo short of the column, as around a macro
        hard = covering(placed, False, upper)
        limit = column_left - float(settings["macro_row_halo"])
        across = [row for row in placed["rows"] if row[1] < upper[3] - 0.001 and row[3] > upper[1] + 0.001]
        into = [row for row in across if row[2] > limit + 0.001]
        check.expect(hard and not into, "gap above the middle weight bank: %.3f um, hard blockage %s, %d rows across it, %d of them past %.3f um"
                     % (upper[3] - upper[1], "present" if hard else "missing", len(across), len(into), limit))

    # feature rows: macros at the feature pitch, each with its pin channel on the east side
    site_width = placed["site_width"]
    feature_pitch = float(settings["feature_pitch"]) if settings["feature_pitch"] else float(settings["core_width"]) / 6.0
    features = [box for name, master, box in boxes if master == settings["feature_master"]]
    macro_channel = float(settings["macro_channel"])
    for row, on_row in (("south", lambda box: abs(box[1] - core[1]) < ROW_HEIGHT), ("north", lambda box: abs(core[3] - box[3]) < ROW_HEIGHT)):
        members = sorted((box for box in features if on_row(box)), key=lambda box: box[0])
        expected = [core[0] + math.floor(index * feature_pitch / site_width + 1e-6) * site_width for index in range(len(members))]
        pitched = len(members) == 3 and all(abs(box[0] - x) <= site_width + 0.001 for box, x in zip(members, expected))
        channels = []
        for box in members:
            east = [other[0] for name, master, other in boxes if other[0] >= box[2] - 0.001 and other[1] < box[3] and box[1] < other[3]]
            channels.append(min(east, default=core[2]) - box[2])
        check.expect(pitched and channels and min(channels) >= macro_channel - 0.001,
                     "%s feature row: %d macros at %s um, pitch %.3f um, pin channels %s um (at least %.3f)" % (
                         row, len(members), ", ".join("%.3f" % box[0] for box in members), feature_pitch,
                         ", ".join("%.3f" % width for width in channels), macro_channel))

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

    # west and east groups centred on the input macro and on the output channel, to the nearest track
    inputs = [box for name, master, box in boxes if master == settings["input_master"]]
    centres = []
    if inputs:
        centres.append(("input stream", "west", "s_axis_*", "the input macro", (inputs[0][1] + inputs[0][3]) / 2))
    if gaps:
        centres.append(("output stream", "east", "m_axis_*", "the output channel", (gaps[0][1] + gaps[0][3]) / 2))
    if len(centres) != 2:
        check.expect(False, "no input macro or no output channel to centre the west and east groups on")
    for label, side, patterns, reference, target in centres:
        group = [placed["pins"][name] for name in matching(sides[side], patterns)]
        if not group:
            continue
        centre = (min(pin[2] for pin in group) + max(pin[2] for pin in group)) / 2
        step = track_step(placed, group[0][0], "Y")
        check.expect(abs(centre - target) <= step / 2 + 0.0005,
                     "%s centred at %.3f um on %s at %.3f um" % (label, centre, reference, target))

    # south groups eastwards, one group gap apart
    group_gap = float(settings["pin_group_gap"])
    groups = []
    for label, patterns in (("scan", "scan_*"), ("TAP", "tap_*"), ("core clock and reset", "clk rst_n"), ("register port", "reg_*")):
        along_edge = [placed["pins"][name][1] for name in matching(sides["south"], patterns)]
        if along_edge:
            groups.append((label, min(along_edge), max(along_edge)))
    spaced = len(groups) == 4 and all(abs(following[1] - previous[2] - group_gap) < 0.001
                                      for previous, following in zip(groups, groups[1:]))
    check.expect(spaced, "south groups eastwards, %.3f um apart: %s"
                 % (group_gap, ", ".join("%s %.3f to %.3f um" % group for group in groups)))

    # no south pin in front of a macro on the south core edge
    south_x = sorted((placed["pins"][name][1], name) for name in sides["south"])
    south_macros = [box for name, master, box in boxes if abs(box[1] - core[1]) < ROW_HEIGHT]
    in_front = [name for x, name in south_x if any(box[0] - 0.001 < x < box[2] + 0.001 for box in south_macros)]
    check.expect(not in_front, "%d south pins, %d in front of the %d macros on the south core edge%s" % (
        len(south_x), len(in_front), len(south_macros), (": " + " ".join(in_front[:8])) if in_front else ""))

    clk_x = placed["pins"]["clk"][1]
    if settings["south_pin_offset"] == "":
        check.expect(abs(clk_x - (left + right) / 2) < 1.0, "clk at %.2f um, the middle of the south edge" % clk_x)
    else:
        # clear of the south feature macros' pin channels, and from the offset east of the east one's, to the
        # nearest track of the pin layer
        offset = float(settings["south_pin_offset"])
        channels = [(box[2], box[2] + macro_channel) for box in features if abs(box[1] - core[1]) < ROW_HEIGHT]
        in_channel = [name for x, name in south_x if any(start - 0.001 < x < end + 0.001 for start, end in channels)]
        channel_end = max((end for start, end in channels), default=right)
        first, first_pin = south_x[0] if south_x else (left, None)
        step = track_step(placed, placed["pins"][first_pin][0], "X") if first_pin else 0.0
        check.expect(channels and not in_channel and first >= channel_end + offset - step / 2 - 0.0005,
                     "south pins from %.3f um, the east feature macro's pin channel to %.3f um and %.3f um beyond it, %d pins in a pin channel"
                     % (first, channel_end, offset, len(in_channel)))
        reach = float(settings["clock_branch_reach"])
        check.expect(abs(clk_x - (left + right) / 2) <= reach,
                     "clk at %.2f um after the scan and TAP groups, %.2f um from the middle of the south edge (at most %.1f)"
                     % (clk_x, abs(clk_x - (left + right) / 2), reach))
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
