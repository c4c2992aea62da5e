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
die = block.getDieArea()


def clip(box):
    return odb.Rect(max(die.xMin(), box.xMin()), max(die.yMin(), box.yMin()),
                    min(die.xMax(), box.xMax()), min(die.yMax(), box.yMax()))


def overlap(a, b):
    return not (a.xMax() < b.xMin() or a.xMin() > b.xMax() or a.yMax() < b.yMin() or a.yMin() > b.yMax())


windows = []
for name in sorted(routed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ROUTE FAIL: net {name} is not in {edit_def}")
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    boxes += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    windows.append(clip(odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                                 max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)))
merged = True
while merged:
    merged = False
    for i in range(len(windows)):
        for j in range(i + 1, len(windows)):
            if overlap(windows[i], windows[j]):
                a, b = windows[i], windows[j]
                windows[i] = odb.Rect(min(a.xMin(), b.xMin()), min(a.yMin(), b.yMin()),
                                      max(a.xMax(), b.xMax()), max(a.yMax(), b.yMax()))
                del windows[j]
                merged = True
                break
        if merged:
            break
area = sum(window.dx() * window.dy() for window in windows) / dbu / dbu
print(f"Windows: {len(windows)}, {area:.0f} um2 of {die.dx() * die.dy() / dbu / dbu:.0f}")
for window in windows:
    print(f"  ({window.xMin() / dbu}, {window.yMin() / dbu}) to ({window.xMax() / dbu}, {window.yMax() / dbu}) um")


def outside(x_min, y_min, x_max, y_max):
    return not any(x_max >= w.xMin() and x_min <= w.xMax() and y_max >= w.yMin() and y_min <= w.yMax()
                   for w in windows)


# Fill holds only M1 rails under the followpins, so it goes with the cells outside.
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().getName().startswith("FILLER") or outside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)

for net in block.getNets():
    if not net.isSpecial():
        continue
    for special in net.getSWires():
        for box in list(special.getWires()):
            if outside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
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
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    # The iterator hands back one shape object, refilled at every step, so
    # each shape is copied out as plain values before the next step.
    shapes = []
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if outside(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                continue
            if shape.isVia():
                x, y = shape.getViaXY()
                shapes.append((shape.getTechVia() or shape.getVia(), x, y))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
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
inner = [odb.Rect(w.xMin() + (guard if w.xMin() > die.xMin() else 0),
                  w.yMin() + (guard if w.yMin() > die.yMin() else 0),
                  w.xMax() - (guard if w.xMax() < die.xMax() else 0),
                  w.yMax() - (guard if w.yMax() < die.yMax() else 0)) for w in windows]


def inside(shape):
    return any(shape.xMin() >= w.xMin() and shape.xMax() <= w.xMax() and shape.yMin() >= w.yMin()
               and shape.yMax() <= w.yMax() for w in inner)


strays = 0
for name in sorted(routed):
    wire = block.findNet(name).getWire()
    if wire is None:
        print(f"Not routed: {name}")
        strays += 1
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if not inside(shape):
                print(f"Outside the window: {name} at ({shape.xMin()}, {shape.yMin()})")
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
