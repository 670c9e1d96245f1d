# ============================================================================
# shrink_core.py : database copy whose core lost its upper rows
# ============================================================================
#
# Usage: openroad -python shrink_core.py IN.odb OUT.odb

import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: shrink_core.py IN.odb OUT.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()
limit = core.yMin() + core.dy() * 3 // 4

removed = 0
for row in list(block.getRows()):
    if row.getBBox().yMin() >= limit:
        odb.dbRow.destroy(row)
        removed += 1
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), limit))
odb.write_db(db, sys.argv[2])
print(f"shrink_core: {removed} rows removed above {limit / block.getDbUnitsPerMicron():.1f} um")
