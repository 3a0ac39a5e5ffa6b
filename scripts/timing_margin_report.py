import argparse
import hashlib
import json
import os
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
NEAR = 15
AGREEMENT = 3.0
CLASS_ORDER = (
    "register to register",
    "register to scan input",
    "SRAM to register",
    "register to SRAM",
    "input to register",
    "input to scan input",
    "register to output",
    "input to output",
    "clock gate enable",
    "recovery and removal",
    "reg_clk domain",
    "tap_tck domain",
)
DETAIL_FIELDS = ("start", "end", "cells", "data", "wire", "wire_load", "span", "skew", "sram", "limit")

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True)
parser.add_argument("--signoff", default="")
parser.add_argument("--below", type=float, default=None,
                    help="list only the classes whose worst slack in some run is below this many ps")
parser.add_argument("--some", action="store_true", help="the runs given are a chosen part of the modes and corners")
parser.add_argument("runs", nargs="+")
options = parser.parse_args()


def read_run(path):
    run = {"worst": {}, "endpoints": {}, "classes": {side: {} for side in SIDES}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("layout", "parasitics") and len(fields) == 2:
                run[kind] = fields[1]
            elif kind == "worst" and len(fields) == 3:
                run["worst"][fields[1]] = float(fields[2])
            elif kind == "endpoints" and len(fields) == 5:
                run["endpoints"][fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "class" and len(fields) == 7 + len(DETAIL_FIELDS):
                detail = dict(zip(DETAIL_FIELDS, fields[7:]))
                detail.update(count=int(fields[3]), near=int(fields[4]), failing=int(fields[5]), slack=float(fields[6]))
                run["classes"][fields[1]][fields[2]] = detail
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    for side in SIDES:
        if side not in run["worst"] or side not in run["endpoints"] or not run["classes"][side]:
            sys.exit(f"{path}: no {side} results")
        worst_class = min(entry["slack"] for entry in run["classes"][side].values())
        if abs(worst_class - run["worst"][side]) > 0.05:
            sys.exit(f"{path}: the worst {side} slack is {run['worst'][side]} ps, but no class holds it")
    return run


runs = {}
for path in options.runs:
    name = os.path.basename(path).removesuffix(".tsv")
    mode, _, corner = name.partition("_")
    if mode not in MODES or corner not in CORNERS:
        sys.exit(f"{path}: not named MODE_CORNER.tsv")
    runs[mode, corner] = read_run(path)
missing = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in runs]
if missing and not options.some:
    sys.exit("no results for " + ", ".join(missing))

with open(options.layout, "rb") as handle:
    layout_hash = hashlib.sha256(handle.read()).hexdigest()

# sign-off's figures, from a report of the same layout only
signoff = None
signoff_note = "not compared with sign-off (no report given)"
if options.signoff:
    if not os.path.exists(options.signoff):
        sys.exit(f"{options.signoff} is missing: run make signoff first, or give MARGIN_SIGNOFF= to leave the comparison out")
    with open(options.signoff) as handle:
        report = json.load(handle)
    if layout_hash not in report.get("inputs", {}).values():
        sys.exit(f"{options.signoff} is of another layout than {options.layout}")
    signoff = report["figures"]
    signoff_note = f"compared with {options.signoff}, which was run on this layout"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``" if name else ""


def order(names, side=None):
    if options.below is not None and side is not None:
        names = [name for name in names
                 if any(run["classes"][side][name]["slack"] < options.below for run in runs.values() if name in run["classes"][side])]
    known = [name for name in CLASS_ORDER if name in names]
    return known + sorted(name for name in names if name not in CLASS_ORDER)


output = []
modes = [mode for mode in MODES if any((mode, corner) in runs for corner in CORNERS)]
corners = [corner for corner in CORNERS if any((mode, corner) in runs for mode in MODES)]
if options.some and signoff is not None:
    sys.exit("a chosen part of the runs is not compared with sign-off")
output.append(f"Layout ``{options.layout}`` (sha256 {layout_hash[:12]}), parasitics ``{runs['func', 'SS']['parasitics']}``, "
              f"{signoff_note}.\n")

# worst slack against sign-off
rows = []
disagreements = []
for mode in modes:
    for corner in corners:
        if (mode, corner) not in runs:
            continue
        row = [mode, corner]
        for side in SIDES:
            ours = runs[mode, corner]["worst"][side]
            row.append(f"{ours:+.1f}")
            if signoff is not None:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in signoff:
                    sys.exit(f"{options.signoff} has no figure {key}")
                theirs = signoff[key] * 1000
                row.append(f"{theirs:+.1f}")
                if abs(ours - theirs) > AGREEMENT:
                    disagreements.append(f"{side} {mode} {corner}: {ours:+.1f} ps here, {theirs:+.1f} ps in sign-off")
            else:
                row.append("")
        rows.append(row)
output.append(table("Worst slack, ps", ["mode", "corner", "setup", "setup, sign-off", "hold", "hold, sign-off"], rows))

# endpoints that fail, and those near zero
rows = []
for mode in modes:
    row = [mode]
    for side in SIDES:
        for corner in corners:
            if (mode, corner) not in runs:
                row.append("")
                continue
            total, near, failing = runs[mode, corner]["endpoints"][side]
            row.append(f"{failing} ({near}) of {total}")
    rows.append(row)
output.append(table(f"Endpoints with negative slack (with less than {NEAR} ps in parentheses)",
                    ["mode"] + [f"{side} {corner}" for side in SIDES for corner in corners], rows))

# every class in every mode and corner
columns = [(mode, corner) for corner in corners for mode in modes if (mode, corner) in runs]
for side in SIDES:
    names = set()
    for run in runs.values():
        names.update(run["classes"][side])
    rows = []
    shown = order(names, side)
    for name in shown:
        row = [name]
        for key in columns:
            entry = runs[key]["classes"][side].get(name)
            if entry is None:
                row.append("")
            elif entry["failing"]:
                row.append(f"{entry['slack']:+.1f} ({entry['failing']} failing)")
            elif entry["near"]:
                row.append(f"{entry['slack']:+.1f} ({entry['near']})")
            else:
                row.append(f"{entry['slack']:+.1f}")
        rows.append(row)
    header = ["class"] + [f"{mode} {corner}" for mode, corner in columns]
    left_out = "" if len(shown) == len(names) else f"; {len(names) - len(shown)} classes at {options.below:g} ps or more left out"
    output.append(table(f"Worst {side} slack by class, ps (in parentheses: endpoints that fail, else endpoints under {NEAR} ps{left_out})",
                        header, rows))

# worst path of each class over the modes, at each corner
for side in SIDES:
    for corner in corners:
        names = set()
        for mode in modes:
            if (mode, corner) in runs:
                names.update(runs[mode, corner]["classes"][side])
        rows = []
        for name in order(names, side):
            entries = [(runs[mode, corner]["classes"][side][name], mode) for mode in modes
                       if (mode, corner) in runs and name in runs[mode, corner]["classes"][side]]
            entry, _ = min(entries, key=lambda item: item[0]["slack"])
            worst_modes = " ".join(mode for other, mode in entries if other["slack"] == entry["slack"])
            rows.append([name, f"{entry['slack']:+.1f}", sum(other["failing"] for other, _ in entries if other is entry), worst_modes, literal(entry["start"]), literal(entry["end"]),
                         entry["cells"], entry["data"], entry["wire"], entry["wire_load"], entry["span"],
                         entry["skew"], entry["sram"], entry["limit"]])
        header = ["class", "slack", "failing endpoints", "modes", "start", "end", "cells", "path (ps)", "wire delay (%)",
                  "wire load (%)", "span (um)", "skew (ps)", "SRAM (ps)", "limit"]
        output.append(table(f"Worst {side} path of each class at {corner}", header, rows))

print("\n".join(output))
if disagreements:
    for line in disagreements:
        print(f"worst slack differs from sign-off by more than {AGREEMENT} ps: {line}", file=sys.stderr)
    sys.exit(1)
