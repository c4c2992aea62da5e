# Bad input for the base-layer XOR: a copy of revision B's database with one
# spare inverter moved two sites to the right, written with its DEF for streaming
#
#   openroad -python -exit tests/cases/respin_moved_cell.py REVB.odb OUT.odb OUT.def

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

inst = block.findInst("spare_0_inv_0")
x, y = inst.getLocation()
site = inst.getMaster().getSite().getWidth()
inst.setLocation(x + 2 * site, y)
print(f"Moved {inst.getName()} from ({x}, {y}) to ({x + 2 * site}, {y})")

odb.write_db(database, sys.argv[2])
odb.write_def(block, sys.argv[3])
