# A copy of a routed database with one spare input cut from its tie, which must
# fail the spare tie check
#
#   openroad -python -exit tests/cases/spare_tie_cut.py INPUT OUTPUT [wire]
#
# By default the A input of spare_0_nand2_0 leaves its tie net. With "wire", that
# tie net keeps its connections and loses its routed wire instead, so all of the
# cluster's tied inputs are left open.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# The spare cells and their tie nets are dont_touch.
iterm = block.findInst("spare_0_nand2_0").findITerm("A")
net = iterm.getNet()
iterm.getInst().setDoNotTouch(False)
net.setDoNotTouch(False)

if len(sys.argv) > 3 and sys.argv[3] == "wire":
    odb.dbWire_destroy(net.getWire())
    print(f"removed the routed wire of {net.getName()} ({net.getITermCount()} pins)")
else:
    iterm.disconnect()
    print(f"disconnected spare_0_nand2_0/A from {net.getName()}")
odb.write_db(database, sys.argv[2])
