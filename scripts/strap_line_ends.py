"""Measure how close signal wire ends on M4 come to the M4 pads of supply vias.

Run as: openroad -python -exit scripts/strap_line_ends.py DEF LEF... [--limit NM] [--list N]

The pads belong to the supply vias of the special nets (the grid's via
stacks and the M4 to M5 vias onto the macros' supply bars). A signal shape
counts when it faces a pad end on, along M4's horizontal direction, with the
two overlapping in y. The script exits 1 when any gap is below the limit.
"""

import argparse
import bisect
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--layer", default="M4")
parser.add_argument("--limit", type=float, default=40.0, help="smallest gap allowed, nm")
parser.add_argument("--list", type=int, default=10, help="closest pairs to print")
args = parser.parse_args()

database = odb.dbDatabase.create()
for lef in args.lefs:
    odb.read_lef(database, lef)
chip = odb.read_def(database.getTech(), args.def_file)
if chip is None:
    sys.exit(f"ERROR: {args.def_file} could not be read")
block = chip.getBlock()
per_nm = block.getDbUnitsPerMicron() / 1000.0
layer_name = args.layer


def via_boxes(via):
    return [box for box in via.getBoxes() if box.getTechLayer() is not None]


# SUPPLY PADS
pads = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for shape in via_boxes(via):
                if shape.getTechLayer().getName() != layer_name:
                    continue
                pads.append((shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y, net.getName()))

# SIGNAL SHAPES
signals = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                x = shape.xMin() - outline.xMin()
                y = shape.yMin() - outline.yMin()
                for box in via_boxes(via):
                    if box.getTechLayer().getName() == layer_name:
                        signals.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, net.getName()))
                continue
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() == layer_name:
                signals.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName()))

if not pads:
    sys.exit(f"ERROR: no supply via pad on {layer_name} in {args.def_file}")
if not signals:
    sys.exit(f"ERROR: no signal shape on {layer_name} in {args.def_file}")

# CLOSEST END-ON GAPS
# Pads are sorted by their lower edge; each signal shape looks at the pads
# whose y range can overlap its own.
pads.sort(key=lambda pad: pad[1])
pad_y = [pad[1] for pad in pads]
tallest = max(pad[3] - pad[1] for pad in pads)
window = int(args.limit * per_nm * 4)
pairs = []
for signal in signals:
    x0, y0, x1, y1, name = signal
    first = bisect.bisect_left(pad_y, y0 - tallest)
    last = bisect.bisect_right(pad_y, y1)
    for pad in pads[first:last]:
        px0, py0, px1, py1, supply = pad
        if py1 <= y0 or py0 >= y1:
            continue
        if px0 >= x1:
            gap = px0 - x1
        elif x0 >= px1:
            gap = x0 - px1
        else:
            continue
        if gap <= window:
            pairs.append((gap / per_nm, name, supply, x1 if px0 >= x1 else x0, max(y0, py0)))

pairs.sort()
below = [pair for pair in pairs if pair[0] < args.limit]
print(f"{args.def_file}: {len(pads)} supply via pads and {len(signals)} signal shapes on {layer_name}")
print(f"signal shapes facing a pad end on within {window / per_nm:.0f} nm: {len(pairs)}; below {args.limit:.0f} nm: {len(below)}")
for gap, name, supply, x, y in pairs[:args.list]:
    print(f"  {gap:6.1f} nm  {name} to {supply} at ({x / (1000 * per_nm):.3f}, {y / (1000 * per_nm):.3f}) um")
sys.exit(1 if below else 0)
