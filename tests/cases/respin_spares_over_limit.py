# Bad input for the spare rewire count: a copy of revision A's database in
# which 31 spare gates, one a cluster, have input A moved to the next
# cluster's low net, one more than the metal-only revision may rewire
#
#   openroad -python -exit tests/cases/respin_spares_over_limit.py REVA.odb OUT.odb

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

gates = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_inv_0$", inst.getName())
    if match:
        gates[int(match.group(1))] = inst
clusters = sorted(gates)

for cluster in clusters[:31]:
    inst = gates[cluster]
    low = block.findNet(f"spare_{clusters[clusters.index(cluster) + 1]}_low")
    pin = inst.findITerm("A")
    for thing in (inst, pin.getNet(), low):
        thing.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(low)
    print(f"{inst.getName()} A -> {low.getName()}")

odb.write_db(database, sys.argv[2])
