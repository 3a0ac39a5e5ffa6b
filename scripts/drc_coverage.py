"""Windows of the die that sign-off's DRC runs have checked.

Each argument is the output folder of one `signoff run ... --only drc` (or of a whole run), with its
report.json and the drc/window*.gds clips that the deck ran on. A clip holds the shapes that reach into
one window, so the window is found from the dense layers, most of which fill it and its halo.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# a change of a cell or a wire can reach this far from the points that the DEF gives, halo included
REACH = 5.0


def fail(message):
    sys.exit("drc coverage: " + message)


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail("%s has no report.json" % folder)
    report = json.load(open(report_path))
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail("%s: the report holds no drc check" % folder)
    total = None
    drawn = None
    for note in drc.get("notes", []):
        found = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn, total = int(found.group(1)), int(found.group(2))
    if total is None:
        fail("%s: no note gives the windows that the deck ran on" % folder)
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations is None:
        fail("%s: the report gives no drc_violations figure" % folder)
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(clips) != drawn:
        fail("%s: %d window clips for the %d windows of the note" % (folder, len(clips), drawn))
    return report, drc, total, violations, clips


def window_of(path, columns, rows, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch = (die.width() / columns, die.height() / rows)
    centres = ([], [])
    narrow = ([], [])
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 200:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # a dense layer fills the window and its halo along an axis; rails, straps, wires that leave the
        # window and layers of one macro edge span more or less
        for axis, (low, high) in enumerate(((box.left, box.right), (box.bottom, box.top))):
            if 0.8 * pitch[axis] < high - low < 1.5 * pitch[axis]:
                centres[axis].append((low + high) / 2)
            elif high - low <= 0.8 * pitch[axis]:
                narrow[axis].append((low + high) / 2)
    # a window at the die's edge or beside a macro holds cells over only part of its width, so there the
    # dense layers that stay inside one pitch place it
    for axis in (0, 1):
        if not centres[axis]:
            centres[axis].extend(narrow[axis])
    place = []
    for axis, origin in enumerate((die.left, die.bottom)):
        votes = {}
        for centre in centres[axis]:
            index = int(math.floor((centre - origin) / pitch[axis]))
            votes[index] = votes.get(index, 0) + 1
        # a shape that reaches into the window is kept whole, so a layer with few shapes there can lean
        # towards a neighbour; most dense layers must agree
        best = max(votes, key=votes.get) if votes else None
        if best is None or 2 * votes[best] <= len(centres[axis]):
            fail("%s: its dense layers point at %s along %s" % (path, votes or "nothing", "xy"[axis]))
        place.append(best)
    column, row = place
    return column, row


def def_sections(path):
    """Components by name, nets and special nets by name as their text, and the other sections whole."""
    components, nets, others = {}, {}, {}
    section, current, lines = None, None, []
    units = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        head = stripped.split(" ", 1)[0]
        if section is None and head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS"):
            section, lines = head, []
            continue
        if section is not None and stripped.startswith("END " + section):
            if section not in ("COMPONENTS", "NETS", "SPECIALNETS"):
                others[section] = "".join(lines)
            section = None
            continue
        if section in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if stripped.startswith("- "):
                current = (section, stripped.split()[1])
                (components if section == "COMPONENTS" else nets)[current] = stripped
            elif current is not None:
                (components if section == "COMPONENTS" else nets)[current] += " " + stripped
        elif section is not None:
            lines.append(line)
    if units is None:
        fail("%s gives no distance units" % path)
    return units, components, nets, others


def points(text, units):
    """Every ( x y ) point of a DEF statement in um, with * standing for the point before."""
    found = []
    last = [0.0, 0.0]
    for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", text):
        last = [last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units]
        found.append(tuple(last))
    return found


def changed_windows(reference, other, columns, rows, die, reach):
    """Windows of the grid that hold a difference between two DEFs of one die, each change widened by reach um."""
    units_a, components_a, nets_a, others_a = def_sections(reference)
    units_b, components_b, nets_b, others_b = def_sections(other)
    if others_a != others_b:
        fail("%s and %s differ outside their components and nets" % (reference, other))
    places = []
    for table_a, table_b in ((components_a, components_b), (nets_a, nets_b)):
        for key in set(table_a) | set(table_b):
            text_a, text_b = table_a.get(key), table_b.get(key)
            if text_a == text_b:
                continue
            for text, units in ((text_a, units_a), (text_b, units_b)):
                if text:
                    places.extend(points(text, units))
    pitch = (die.width() / columns, die.height() / rows)
    windows = set()
    for x, y in places:
        for column in range(int((x - reach - die.left) // pitch[0]), int((x + reach - die.left) // pitch[0]) + 1):
            for row in range(int((y - reach - die.bottom) // pitch[1]), int((y + reach - die.bottom) // pitch[1]) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.add((column, row))
    return windows, len(places)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", action="append", default=[], help="name of each run, in order")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    covered = set()
    lines = []
    failed = []
    notes = []
    reference = None
    grid = None
    for number, folder in enumerate(args.folders):
        report, drc, total, violations, clips = read_run(folder)
        columns = rows = int(round(math.sqrt(total)))
        if columns * rows != total:
            fail("%s: %d windows are no square grid" % (folder, total))
        layout = db.Layout()
        layout.read(clips[0])
        die = layout.top_cell().dbbox()
        if grid is None:
            grid = (columns, rows, die)
        elif grid[0] != columns or grid[2] != die:
            fail("%s: another die or grid than the first run's" % folder)
        windows = {window_of(clip, columns, rows, die) for clip in clips}
        if len(windows) != len(clips):
            fail("%s: two clips of one window" % folder)
        if drc["status"] != "pass" or violations != 0:
            failed.append(folder)
        drawn = len(windows)

        # a draw on an earlier layout counts only in the windows where it equals the first run's
        layout_def = os.path.join(folder, "layout", "final.def")
        if not os.path.exists(layout_def):
            fail("%s holds no layout/final.def" % folder)
        if reference is None:
            reference = layout_def
        elif open(layout_def, "rb").read() != open(reference, "rb").read():
            changed, count = changed_windows(reference, layout_def, columns, rows, die, REACH)
            windows -= changed
            notes.append("%s: its layout differs from %s at %d points in %d windows, left out within %.1f um"
                         % (folder, reference, count, len(changed), REACH))
        new = windows - covered
        covered |= windows
        label = args.label[number] if number < len(args.label) else os.path.basename(folder.rstrip("/"))
        lines.append("%-16s %6s %8d %5d %5d %8d %9.1f%%" % (label, drc["status"], violations, drawn, len(windows), len(new),
                                                           100.0 * len(covered) / total))

    columns, rows, die = grid
    print("# windows of the %.2f x %.2f um die (%d x %d) that the deck ran on, by run" % (die.width(), die.height(), columns, rows))
    print("# run            status  markers  drawn  kept      new  covered")
    print("\n".join(lines))
    for note in notes:
        print("# " + note)
    print("# map, north row first: x checked, . not checked")
    for row in reversed(range(rows)):
        print("".join("x" if (column, row) in covered else "." for column in range(columns)))
    missing = columns * rows - len(covered)
    print("covered %d of %d windows, %d not checked" % (len(covered), columns * rows, missing))
    if failed:
        fail("the deck found markers or failed in %s" % ", ".join(failed))


if __name__ == "__main__":
    main()
