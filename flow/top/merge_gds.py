import os
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in
            ("def", "top", "tech", "tech_lef", "lefs", "cells", "partitions", "allow_empty", "out")}
missing = [name for name, value in settings.items() if not value and name != "allow_empty"]
if missing:
    print(f"ERROR: missing settings: {', '.join(missing)}")
    sys.exit(1)

# TOP LAYOUT
# The kit's technology file gives the layer map and reader options. LEF
# geometry is not drawn (mode 2): the kit's cells and the partitions stay
# empty until their GDS is read.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder, so all are
# made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [settings["tech_lef"]] + settings["lefs"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(settings["def"], options)
if not layout.has_cell(settings["top"]):
    print(f"ERROR: {settings['def']} has no cell {settings['top']}")
    sys.exit(1)

# CELLS AND PARTITIONS
# A partition's GDS carries the kit's cells again; the copies already read
# are kept, so that no cell gets its shapes twice.
for path in settings["cells"].split():
    layout.read(path)
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
partitions = []
for path in settings["partitions"].split():
    name = re.sub(r"\.gds$", "", path.split("/")[-1])
    if not layout.has_cell(name):
        print(f"ERROR: the top has no instance of {name}")
        sys.exit(1)
    layout.read(path, reader)
    partitions.append(name)

# PARTITION PINS
# The partitions' pins lie on the pin datatype alone (251), which is no
# metal to a trace of the merged layout. Each pin shape of every partition
# instance is drawn on its metal's drawing datatype in the top cell, so that
# the top's wire and the partition's wire meet in metal and the partition's
# own cell stays as its GDS has it.
top = layout.cell(settings["top"])
copied = 0
for name in partitions:
    cell = layout.cell(name)
    if cell.is_empty() or cell.is_ghost_cell():
        print(f"ERROR: partition {name} has no layout after its GDS was read")
        sys.exit(1)
    instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    if not instances:
        print(f"ERROR: the top cell places no {name}")
        sys.exit(1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in cell.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            for inst in instances:
                top.shapes(drawing).insert(shape.polygon.transformed(inst.cplx_trans))
                copied += 1
print(f"note: {copied} partition pin shapes drawn in the top cell")

# Every cell used by the design must now have a layout, unless it is a macro
# that the kit ships without one.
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

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(settings["top"]).copy_tree(top)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No time stamps, so that a rebuild from the same layout gives the same file.
save.gds2_write_timestamps = False
result.write(settings["out"], save)
print(f"wrote {settings['out']} with {len(list(top.called_cells()))} cells")
