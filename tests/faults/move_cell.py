"""Deliberate test fault: move one placed cell of a layout DEF by one site, as a tool change that
places a few cells differently would."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- \S+ \S+ \+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", text, re.M)
if not match:
    sys.exit(f"{path}: no placed component")
moved = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved: {match.group(0).strip()} -> {moved.strip()}")
