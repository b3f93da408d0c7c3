# klayout -zz -r flow/common/stream_gds.py -rd def_file=D -rd lef_files="A B" \
#   -rd gds_files="C D" -rd tech=T.lyt -rd allow_empty=REGEXP -rd out=O.gds
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF, so every LEF is
# given here by its full path, or the vias would be lost with a warning only.
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gave no top cell")

# cells without a drawn view
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
allowed = re.compile(allow_empty)
missing = sorted(name for name in empty if not allowed.fullmatch(name))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
for name in sorted(empty):
    print(f"stream_gds: {name} has no layout and stays an empty cell")

layout.write(out)
print(f"stream_gds: wrote {out}, top cell {top.name}, {len(list(top.each_child_cell()))} cells")
