# deliberate test bug: takes a tenth off the core's height in a copy of the placed partition, so that
# the floorplan check must fail on utilization.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

core = block.getCoreArea()
shrunk = odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 10)
block.setCoreArea(shrunk)
odb.write_db(database, sys.argv[2])
print(f"core now {shrunk.dx() / block.getDbUnitsPerMicron():.2f} x {shrunk.dy() / block.getDbUnitsPerMicron():.2f} um")
