# Scratch routing session: routes the listed nets and holds every other wire
#
#   ROUTE_LEFS="..." ROUTE_LAYERS=M2-M7 ROUTE_THREADS=4 \
#     openroad -python -exit -threads 4 flow/route_held.py EDIT.def NETS.txt OUT.def
#
# A detailed route of a routed database in a new session takes every net with a
# guide as its own and needs about 40 GB here. In this session every other net's
# wire becomes special wiring of the same net, shape for shape, which the router
# takes as fixed. OUT.def holds only the routed nets, for flow/splice_routes.py.

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import box_of, clip, merge, touches, wire_shapes, within  # noqa: E402

edit_def, nets_file, out_def = sys.argv[1:4]
start = time.time()

tech = Tech()
for lef in os.environ["ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
# From the DEF: the router crashes on a session read from the .odb once nets
# are made special there.
design.readDef(edit_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = set(open(nets_file).read().split())
if not routed:
    sys.exit(f"ROUTE FAIL: no nets listed in {nets_file}")

# Windows
# The router sees only what lies within 10 um of each listed net's cells, since
# it sweeps the whole area that holds cells however few nets there are. Each
# net's box grows by the margin, and boxes that overlap are merged until none
# do, so that every routed shape has to lie inside one window.
margin = 10 * dbu
die = box_of(block.getDieArea())

windows = []
for name in sorted(routed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ROUTE FAIL: net {name} is not in {edit_def}")
    boxes = [box_of(iterm.getInst().getBBox()) for iterm in net.getITerms()]
    boxes += [box_of(bpin.getBBox()) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    windows.append(clip((min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                         max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin), die))
windows = merge(windows, touches)
area = sum((window[2] - window[0]) * (window[3] - window[1]) for window in windows) / dbu / dbu
print(f"Windows: {len(windows)}, {area:.0f} um2 of {(die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu:.0f}")
for window in windows:
    print(f"  ({window[0] / dbu}, {window[1] / dbu}) to ({window[2] / dbu}, {window[3] / dbu}) um")


def outside(box):
    return not any(touches(box, w) for w in windows)


# Fill holds only M1 rails under the followpins, so it goes with the cells outside.
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("FILLER") or outside(box_of(inst.getBBox())):
        odb.dbInst_destroy(inst)

for net in block.getNets():
    if not net.isSpecial():
        continue
    for special in net.getSWires():
        for box in list(special.getWires()):
            if outside(box_of(box)):
                odb.dbSBox_destroy(box)

# Held nets
held_shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        continue
    shapes = []
    for layer_or_via, box, origin in wire_shapes(wire):
        if not outside(box):
            shapes.append((layer_or_via, *origin) if origin else (layer_or_via, *box))
    odb.dbWire_destroy(wire)
    if not shapes:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        odb.dbSBox_create(special, *shape, "NONE")
        held_shapes += 1
print(f"Held: {held_shapes} shapes, {time.time() - start:.0f} s", flush=True)

# Route
# Clock nets above the leaves keep the clock layers of the flow, where given.
clock_layers = os.environ.get("ROUTE_CLOCK_LAYERS")
design.evalTclString(f"set_routing_layers -signal {os.environ['ROUTE_LAYERS']}"
                     + (f" -clock {clock_layers}" if clock_layers else ""))
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {out_def}.drc.rpt -droute_end_iter 16 -verbose 1")
print(f"Routed: {time.time() - start:.0f} s", flush=True)
markers = open(f"{out_def}.drc.rpt").read().count("violation type")
if markers:
    sys.exit(f"ROUTE FAIL: {markers} router markers left, {out_def}.drc.rpt")

# Every new shape stays 2 um inside its window, clear of what this session left out.
guard = 2 * dbu
inner = [(w[0] + (guard if w[0] > die[0] else 0), w[1] + (guard if w[1] > die[1] else 0),
          w[2] - (guard if w[2] < die[2] else 0), w[3] - (guard if w[3] < die[3] else 0)) for w in windows]

strays = 0
for name in sorted(routed):
    wire = block.findNet(name).getWire()
    if wire is None:
        print(f"Not routed: {name}")
        strays += 1
        continue
    for _, box, _ in wire_shapes(wire):
        if not any(within(box, w) for w in inner):
            print(f"Outside the window: {name} at ({box[0]}, {box[1]})")
            strays += 1
if strays:
    sys.exit(f"ROUTE FAIL: {strays} nets unrouted or outside the window")

# Routed nets alone
keep = set()
for net in list(block.getNets()):
    if net.getName() in routed:
        keep.update(iterm.getInst().getName() for iterm in net.getITerms())
    else:
        odb.dbNet_destroy(net)
for inst in list(block.getInsts()):
    if inst.getName() not in keep:
        odb.dbInst_destroy(inst)
odb.write_def(block, out_def)
print(f"ROUTE PASS: {len(routed)} nets in {out_def}, {time.time() - start:.0f} s", flush=True)
