# deliberate test bug: swaps cells of the partition to their SLVT twins until SLVT makes up 30% of its
# cells, so the SLVT share check must fail.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}

cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
swapped = 0
for inst in cells:
    if slvt >= 0.30 * len(cells):
        break
    name = inst.getMaster().getName()
    twin = masters.get(re.sub(r"_ASAP7_75t_[RL]$", "_ASAP7_75t_SL", name))
    if twin is None or twin.getName() == name:
        continue
    inst.swapMaster(twin)
    slvt += 1
    swapped += 1
if slvt < 0.30 * len(cells):
    sys.exit("not enough cells with an SLVT twin")
odb.write_db(database, sys.argv[2])
print(f"swapped {swapped} cells to SLVT: {slvt} of {len(cells)}")
