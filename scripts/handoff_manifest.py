import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--grades", nargs="+", default=["1200mhz", "1000mhz"], help="grades whose constraints and protocol the folder holds")
parser.add_argument("--report", action="append", required=True, help="a sign-off report of this layout, once for each configuration")
parser.add_argument("--layout", nargs=2, required=True, metavar=("DEF", "GDS"))
parser.add_argument("views", nargs="+")
arguments = parser.parse_args()

# each sign-off run must be of this very layout
reports = []
for report_path in arguments.report:
    if not os.path.exists(report_path):
        sys.exit("manifest: no sign-off report at %s; run make signoff first" % report_path)
    report = json.load(open(report_path))
    recorded = report.get("inputs", {})
    for path in arguments.layout:
        name = next((key for key in recorded if key.endswith("/" + os.path.basename(path))), None)
        if name is None:
            sys.exit("manifest: the sign-off report %s lists no %s" % (report_path, os.path.basename(path)))
        if recorded[name] != sha256(path):
            sys.exit("manifest: %s differs from the layout that %s judged" % (path, report_path))
    reports.append((report_path, report))

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()

# fill that the layout carries, by master, and any metal fill
masters = {}
in_components = False
metal_fill = False
with open(arguments.layout[0]) as file:
    for line in file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif line.startswith("FILLS"):
            metal_fill = True
        elif in_components:
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match:
                kind = re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1))
                if kind:
                    masters[kind.group(1)] = masters.get(kind.group(1), 0) + 1

print("# hand-off of %s, written by scripts/handoff_manifest.py" % reports[0][1].get("top", "?"))
print("commit %s%s" % (commit, " with uncommitted changes" if changes else ""))
for report_path, report in reports:
    print("signoff %s verdict %s release %s, report sha256 %s" % (report_path, report.get("verdict"),
          "yes" if report.get("release") else "no", sha256(report_path)))
for path in arguments.layout:
    print("layout %s sha256 %s, as sign-off judged it" % (path, sha256(path)))
print("fill: %d filler, %d decap and %d tap cells; %s" % (masters.get("FILLER", 0), masters.get("DECAP", 0),
      masters.get("TAPCELL", 0), "metal fill present" if metal_fill else "no metal fill"))

checks = [os.path.join(arguments.folder, "timing", name) for name in ("arcs_SS.txt", "arcs_FF.txt")]
for path in checks:
    lines = open(path).read().strip().splitlines()
    print("check %s: %s" % (os.path.basename(path), lines[-1]))
for grade in arguments.grades:
    sdc_lines = open(os.path.join(arguments.folder, "sdc", grade, "check.log")).read().strip().splitlines()
    if not sdc_lines:
        sys.exit("manifest: the constraint check of the %s grade wrote nothing" % grade)
    for line in sdc_lines:
        print("check sdc %s: %s" % (grade, os.path.basename(line)))
    stil_lines = open(os.path.join(arguments.folder, "logs", "stil_check_%s.log" % grade)).read().strip().splitlines()
    print("check %s" % stil_lines[-1].replace("stil check: ", "stil %s: " % grade, 1))

print("# view, bytes, sha256")
for path in arguments.views:
    print("%s %d %s" % (os.path.relpath(path, arguments.folder), os.path.getsize(path), sha256(path)))
