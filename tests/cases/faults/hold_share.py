# deliberate test bug: renames cells of the partition as hold buffers (holdN) until they make up 16% of
# its standard-cell area, so the hold-buffer share of the area check must fail.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
total = sum(area(inst) for inst in cells)
held = sum(area(inst) for inst in cells if re.search(r"(^|/)hold\d+$", inst.getName().replace("\\", "")))
renamed = 0
for inst in cells:
    if held >= 0.16 * total:
        break
    if re.search(r"(^|/)hold\d+$", inst.getName().replace("\\", "")):
        continue
    inst.rename(f"hold{900000 + renamed}")
    held += area(inst)
    renamed += 1
if held < 0.16 * total:
    sys.exit("not enough cells to rename")
odb.write_db(database, sys.argv[2])
print(f"renamed {renamed} cells as hold buffers: {held:.1f} of {total:.1f} um2")
