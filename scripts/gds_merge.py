# streams the final DEF with the kit's cell layouts into one GDS, keeping the cells as instances
# klayout -zz -r scripts/gds_merge.py -rd tech=LYT -rd def_file=DEF -rd top=NAME -rd lefs="..." -rd cells="..." -rd out=GDS
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# cells come from their own layouts, and only the fakeram macros, which the kit ships without one, stay empty
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
for path in cells.split():
    layout.read(path)

design = layout.cell(top)
if design is None:
    print("gds merge: no cell %s in %s" % (top, def_file))
    sys.exit(1)
used = set(design.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print("gds merge: cells without a layout: %s" % " ".join(missing))
    sys.exit(1)

# only the design and the cells it places go into the file, not the rest of the kit's libraries
save = pya.SaveLayoutOptions()
save.select_cell(design.cell_index())
layout.write(out, save)
print("gds merge: %s with %d cells, empty macros %s" % (top, len(used), " ".join(empty)))
