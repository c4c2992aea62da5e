# Bad input for flow/route_check.py: a copy of a routed database in which the
# first listed net gets one more M3 segment, laid over the nearest M3 wire of
# another net, a short that the check must report
#
#   openroad -python -exit tests/cases/route_check_short.py IN.odb NETS.txt OUT.odb

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from wire_shapes import find_net, wire_shapes  # noqa: E402

source, nets_file, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
m3 = tech.findLayer("M3")


def m3_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    return [box for layer, box, origin in wire_shapes(wire) if origin is None and layer.getName() == "M3"]


name = open(nets_file).read().split()[0]
net = find_net(block, name)
own = m3_segments(net)
if not own:
    sys.exit(f"no M3 wire on {name}")
x, y = (own[0][0] + own[0][2]) // 2, (own[0][1] + own[0][3]) // 2

# The nearest M3 segment of another signal net
best = None
for other in block.getNets():
    if other.isSpecial() or other.getName() == net.getName() or other.getSigType() != "SIGNAL":
        continue
    for box in m3_segments(other):
        distance = abs((box[0] + box[2]) // 2 - x) + abs((box[1] + box[3]) // 2 - y)
        if best is None or distance < best[0]:
            best = (distance, other.getName(), box)
distance, victim, box = best

# M3 runs upright: a segment along the victim's centre line
centre = (box[0] + box[2]) // 2
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(m3, "ROUTED")
encoder.addPoint(centre, box[1])
encoder.addPoint(centre, box[3])
encoder.end()
odb.write_db(database, target)
print(f"{name} given an M3 segment over {victim} at x = {centre / block.getDbUnitsPerMicron()} um, written to {target}")
