# deliberate test bug: swaps the places of two neighbouring pins on the east edge, so that the
# floorplan check must fail on their rank against the pin order.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

east = block.getDieArea().xMax()
pins = []
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() == "SIGNAL" and boxes and boxes[0].xMax() >= east:
        pins.append((boxes[0].yMin(), bterm, boxes[0]))
if len(pins) < 2:
    sys.exit("fewer than two pins on the east edge")
pins.sort(key=lambda entry: entry[0])
(_, first, first_box), (_, second, second_box) = pins[len(pins) // 2], pins[len(pins) // 2 + 1]

shapes = {}
for bterm, box in ((first, second_box), (second, first_box)):
    shapes[bterm.getName()] = (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
for bterm in (first, second):
    for bpin in bterm.getBPins():
        odb.dbBPin.destroy(bpin)
    layer, x_low, y_low, x_high, y_high = shapes[bterm.getName()]
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, x_low, y_low, x_high, y_high)
    bpin.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2])
print(f"{first.getName()} and {second.getName()} swapped on the east edge")
