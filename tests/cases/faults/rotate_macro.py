# deliberate test bug: turns the reorder buffer macro that faces the spine back to R0, so that the
# floorplan check must fail on its orientation and keep-out.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

turned = [inst for inst in block.getInsts()
          if inst.getMaster().getName() == "fakeram_256x128" and inst.getOrient() == "MY"]
if not turned:
    sys.exit("no reorder buffer macro in MY to turn")
turned[0].setPlacementStatus("PLACED")
turned[0].setOrient("R0")
odb.write_db(database, sys.argv[2])
print(f"{turned[0].getName()} now {turned[0].getOrient()}")
