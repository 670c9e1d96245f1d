# ============================================================================
# rpc_top_macros.py : places the eight banks in two rows about the spine
# ============================================================================

import math
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def natural(inst):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", inst.getName())]


def snap(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == os.environ["MACRO_BANK"]),
               key=natural)
assert len(banks) == 8, f"expected eight banks, found {len(banks)}"

core = block.getCoreArea()
bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
west = float(os.environ["FLOOR_WEST"])
channel = float(os.environ["FLOOR_CHANNEL"])
grid_x = float(os.environ["MACRO_GRID_X"])
grid_y = float(os.environ["MACRO_GRID_Y"])

# Banks 0 to 3 south of the spine, R0 with their pins north; banks 4 to 7
# north of it, mirrored so their pins face south. Column c holds banks c
# and c + 4, so the two banks of a column share the spine tap.
lower_y = snap(core.yMin() / dbu + grid_y - 1e-6, grid_y)
upper_y = snap(core.yMax() / dbu - bank_height, grid_y)
# Each column is snapped down from the one before, so no channel exceeds
# its width.
columns = [snap(west, grid_x)]
for column in range(3):
    columns.append(snap(columns[-1] + bank_width + channel, grid_x))
for index, bank in enumerate(banks):
    x = columns[index % 4]
    y, orient = (lower_y, "R0") if index < 4 else (upper_y, "MX")
    bank.setOrient(orient)
    bank.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    bank.setPlacementStatus("FIRM")
    print(f"{bank.getName():10s} {orient:3s} {x:8.3f} {y:8.3f}")

print(f"spine {upper_y - lower_y - bank_height:.2f} um")

odb.write_db(db, os.environ["OUT"])
