# Wires of a routes-only DEF added to the nets of a database
#
#   openroad -python -exit flow/splice_routes.py IN.odb ROUTES.def OUT.odb
#
# The scratch routing session writes a DEF that holds only the nets it routed.
# read_def -incremental takes no wiring, so each net's ROUTED statements are
# encoded here into the net's wire, point by point, as the DEF reader would.

import re
import sys

import odb

source, routes, target = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()

# Nets section of the routes DEF, one statement a net
text = open(routes).read()
nets_section = text[text.index("\nNETS "):text.index("END NETS")]
statements = nets_section.split(";")[1:]

token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")

spliced = 0
for statement in statements:
    statement = statement.strip()
    if not statement.startswith("-"):
        continue
    name = statement.split()[1]
    if "+ ROUTED" not in statement:
        continue
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        sys.exit(f"SPLICE FAIL: net {name} is not in {source}")
    if net.getWire() is not None:
        sys.exit(f"SPLICE FAIL: net {name} already has a wire in {source}")

    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    body = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
    for segment in re.split(r"\bNEW\b", body):
        x = y = None
        started = False
        for match in token.finditer(segment):
            point_x, point_y, extension, low_x, low_y, high_x, high_y, word = match.groups()
            if word is not None:
                if not started:
                    layer = tech.findLayer(word)
                    if layer is None:
                        sys.exit(f"SPLICE FAIL: unknown layer {word} on {name}")
                    encoder.newPath(layer, "ROUTED")
                    started = True
                    continue
                via = tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                block_via = block.findVia(word)
                if block_via is not None:
                    encoder.addVia(block_via)
                    continue
                sys.exit(f"SPLICE FAIL: unknown word {word} on {name}")
            elif point_x is not None:
                x = x if point_x == "*" else int(point_x)
                y = y if point_y == "*" else int(point_y)
                if extension is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, int(extension), 0)
            else:
                encoder.addRect(int(low_x), int(low_y), int(high_x), int(high_y))
    encoder.end()
    spliced += 1

odb.write_db(database, target)
print(f"SPLICE PASS: {spliced} nets given their wires, written to {target}")
