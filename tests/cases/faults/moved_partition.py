# deliberate test bug: moves u_way0 6 um north in the top, so the channel between the west pair of
# partitions grows past 12 um and the floorplan check must fail on it.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

partition = block.findInst("u_way0")
if partition is None:
    sys.exit("no u_way0 in the top")
x, y = partition.getLocation()
partition.setPlacementStatus("PLACED")
partition.setLocation(x, y + 6 * block.getDbUnitsPerMicron())
partition.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
print(f"u_way0 moved from {y / block.getDbUnitsPerMicron()} to {partition.getLocation()[1] / block.getDbUnitsPerMicron()} um")
