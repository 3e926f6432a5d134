import re
import sys

import pya

settings = {name: globals().get(name, "") for name in
            ("def", "top", "tech", "tech_lef", "lefs", "cells", "allow_empty", "out")}
missing = [name for name, value in settings.items() if not value and name != "allow_empty"]
if missing:
    print(f"ERROR: missing settings: {', '.join(missing)}")
    sys.exit(1)

# The layer map and reader options come from the kit's technology file. The
# LEFs give the vias and each cell's size, which places flipped cells right;
# their geometry is not drawn (mode 2), so cells stay empty until their
# layouts are read from GDS.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [settings["tech_lef"]] + settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(settings["def"], options)
if not layout.has_cell(settings["top"]):
    print(f"ERROR: {settings['def']} has no cell {settings['top']}")
    sys.exit(1)

for path in settings["cells"].split():
    layout.read(path)

# Every cell used by the design must now have a layout, unless it is a macro
# that the kit ships without one.
top = layout.cell(settings["top"])
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays an empty cell")
        else:
            empty.append(cell.name)
if empty:
    print(f"ERROR: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Only the design's own tree is written, not the unused cells of the kit.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(settings["top"]).copy_tree(top)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No time stamps, so that a rebuild from the same layout gives the same file.
save.gds2_write_timestamps = False
result.write(settings["out"], save)
print(f"wrote {settings['out']} with {len(list(top.called_cells()))} cells")
