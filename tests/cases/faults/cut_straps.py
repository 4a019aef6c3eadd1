# deliberate test bug: cuts the top's VDD straps on M7 and M8 where they cross u_way0, except the M7
# strap at the partition's outer edge, so the partition is fed over that one strap from the margin and
# the IR sum check must fail on VDD.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
partition = block.findInst("u_way0").getBBox()
centre = (partition.xMin() + partition.xMax()) // 2


def crossing(box, layer):
    return (not box.isVia() and box.getTechLayer().getName() == layer and partition.xMin() < box.xMax()
            and box.xMin() < partition.xMax() and partition.yMin() < box.yMax() and box.yMin() < partition.yMax())


def cut(wire, box):
    layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if layer.getDirection() == "VERTICAL":
        pieces = [(x1, y1, x2, partition.yMin()), (x1, partition.yMax(), x2, y2)]
    else:
        pieces = [(x1, y1, partition.xMin(), y2), (partition.xMax(), y1, x2, y2)]
    for piece in pieces:
        if piece[0] < piece[2] and piece[1] < piece[3]:
            odb.dbSBox_create(wire, layer, *piece, "STRIPE")
    odb.dbSBox_destroy(box)


wires = list(block.findNet("VDD").getSWires())
verticals = [(wire, box) for wire in wires for box in wire.getWires() if crossing(box, "M7")]
horizontals = [(wire, box) for wire in wires for box in wire.getWires() if crossing(box, "M8")]
if len(verticals) < 2 or not horizontals:
    sys.exit("no VDD straps on M7 and M8 across u_way0")
kept = max(verticals, key=lambda strap: abs((strap[1].xMin() + strap[1].xMax()) // 2 - centre))
for wire, box in verticals + horizontals:
    if box != kept[1]:
        cut(wire, box)

# The vias between the cut straps would be left floating.
for wire in wires:
    for box in list(wire.getWires()):
        if not box.isVia() or box.xMin() < partition.xMin() or box.xMax() > partition.xMax() \
                or box.yMin() < partition.yMin() or box.yMax() > partition.yMax():
            continue
        via = box.getTechVia() or box.getBlockVia()
        if via.getBottomLayer().getName() == "M7" and not (kept[1].xMin() <= box.xMin() and box.xMax() <= kept[1].xMax()):
            odb.dbSBox_destroy(box)
odb.write_db(database, sys.argv[2])
print(f"cut {len(verticals) - 1} VDD straps on M7 and {len(horizontals)} on M8 over u_way0, "
      f"kept the M7 strap at x = {(kept[1].xMin() + kept[1].xMax()) / 2 / dbu} um")
