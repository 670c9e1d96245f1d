# ============================================================================
# rpc_bank_macros.py : places the bank's twelve SRAM macros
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


def macros(master):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    return sorted(found, key=natural)


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * grid, 4)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName():40s} {inst.getMaster().getName():18s} {orient:3s} {x:8.3f} {y:8.3f}")


data = macros(os.environ["MACRO_DATA"])
check = macros(os.environ["MACRO_CHECK"])
tag = macros(os.environ["MACRO_TAG"])
assert len(data) == len(check) == len(tag) == 4, "expected four ways of macros"

core = block.getCoreArea()
core_x0 = core.xMin() / dbu
core_y0 = core.yMin() / dbu
core_x1 = core.xMax() / dbu
core_y1 = core.yMax() / dbu
grid_x = float(os.environ["MACRO_GRID_X"])
grid_y = float(os.environ["MACRO_GRID_Y"])

data_width = data[0].getMaster().getWidth() / dbu
check_width = check[0].getMaster().getWidth() / dbu
check_height = check[0].getMaster().getHeight() / dbu
tag_height = tag[0].getMaster().getHeight() / dbu

# Columns, west to east
# Each way's data and check macros face one logic channel with their pins.
# Macro pins are on the west edge, so MY turns them east.
#   D0 MY | ch0 | C0 R0 over C1 MY | ch1 | D1 R0 D2 MY | ch2 | C2 R0 over C3 MY | ch3 | D3 R0
channel = (core_x1 - core_x0 - 4 * data_width - 2 * check_width) / 4
print(f"logic channel width {channel:.3f} um")

bottom = snap(core_y0, grid_y, up=True)
x = core_x0
place(data[0], snap(x, grid_x, up=True), bottom, "MY")
# The stacked check macros stand apart by the next grid step: the lowest pin
# of the upper one is 48 nm above its edge, and M4 wants 72 nm from the
# lower one's blockage, which is wide metal.
stacked = snap(bottom + check_height + float(os.environ["MACRO_STACK_GAP"]), grid_y, up=True)
x += data_width + channel
place(check[0], snap(x, grid_x), stacked, "R0")
place(check[1], snap(x, grid_x), bottom, "MY")
x += check_width + channel
place(data[1], snap(x, grid_x), bottom, "R0")
x += data_width
place(data[2], snap(x, grid_x), bottom, "MY")
x += data_width + channel
place(check[2], snap(x, grid_x), stacked, "R0")
place(check[3], snap(x, grid_x), bottom, "MY")
x += check_width + channel
place(data[3], snap(core_x1 - data_width, grid_x), bottom, "R0")

# Tag macros
# They sit in the logic band near the pin edge, each with its pins facing
# the middle of its way's channel.
channel_middle = [
    core_x0 + data_width + channel / 2,
    core_x0 + data_width + channel + check_width + channel / 2,
    core_x0 + 2 * data_width + channel + check_width + channel + data_width + channel / 2,
    core_x1 - data_width - channel / 2,
]
tag_y = snap(core_y1 - float(os.environ["MACRO_TAG_DEPTH"]) - tag_height, grid_y)
for way, inst in enumerate(tag):
    place(inst, snap(channel_middle[way], grid_x), tag_y, "R0")

odb.write_db(db, os.environ["OUT"])
