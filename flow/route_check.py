# Router rule check around the nets that a scratch route gave new wires
#
#   openroad -python -exit -threads 8 flow/route_check.py IN.odb NETS.txt PREFIX
#
# The scratch route (flow/route_held.py) holds every other wire as special
# wiring, and its router applies neither corner spacing nor end-of-line rules
# between a new wire and a held one (run B8: 27 such markers, each beside a net
# that it had routed). Here the spliced database is read whole, every wire a
# normal one, and the router's own checker (drt::check_drc) runs on boxes
# that cover each routed net's wires with 0.6 um around them, in
# ROUTE_CHECK_PARTS sessions side by side (5 of 3 threads unless set). Each marker between
# two objects is checked again in a box of 6 um around it alone: in boxes of
# some tens of um the checker also reported pairs at its own work-cell edges
# that a small box there did not show (run B8's final database, 8 of 16 pairs
# in one box). It writes PREFIX.nets, the signal nets named
# in markers between two different objects, to be routed again by
# flow/route_rounds.sh, and PREFIX.rpt, every marker. A marker with one source
# only is counted and listed apart, not acted on: at a box's edge the checker
# cuts wires and reports their cut ends.
#
# Exit status: 0 on a pass, 1 when markers between two objects are found, and
# 2 when the check cannot finish (a crash of the script included).

import os
import re
import subprocess
import sys
import time
import traceback

from openroad import Design, Tech


# A Python exception leaves openroad with status 1, the status of a found
# marker, so it leaves with 2 here instead.
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(2)


sys.excepthook = crashed


def stop(message):
    print(f"ROUTE CHECK FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import box_of, clip, find_net, merge, union, wire_shapes  # noqa: E402

source, nets_file, prefix = sys.argv[1:4]
start = time.time()
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = box_of(block.getDieArea())

names = open(nets_file).read().split()
if not names:
    stop(f"no nets in {nets_file}")
marker = re.compile(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)([^\n]*)")


def check(box, file):
    """Markers of the checker in box (database units), as (type, sources, x1, y1, x2, y2, rest)."""
    if os.path.exists(file):
        os.remove(file)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(str(int(v)) for v in box)}}} -output_file {file}")
    if not os.path.exists(file):
        stop(f"the checker wrote no report for box {box}")
    text = open(file).read()
    found = marker.findall(text)
    if len(found) != text.count("violation type:"):
        stop(f"unparsed marker in {file}")
    return [(kind, tuple(sorted(set(sources.split()))), float(x1), float(y1), float(x2), float(y2), rest)
            for kind, sources, x1, y1, x2, y2, rest in found]


part = os.environ.get("ROUTE_CHECK_PART")
if part is not None:
    # One session's share of the boxes, from the file that the first session wrote
    index, count = (int(v) for v in part.split("/"))
    boxes = [tuple(int(v) for v in line.split()) for line in open(f"{prefix}.boxes")][index::count]
    with open(f"{prefix}.part{index}", "w") as out:
        for number, box in enumerate(boxes):
            for kind, sources, x1, y1, x2, y2, rest in check(box, f"{prefix}.part{index}.box{number}.rpt"):
                # A pair again in a box of 6 um around it alone
                status = "single"
                if len(sources) > 1:
                    cx, cy = (x1 + x2) / 2 * dbu, (y1 + y2) / 2 * dbu
                    small = clip((cx - 3 * dbu, cy - 3 * dbu, cx + 3 * dbu, cy + 3 * dbu), die)
                    again = check(small, f"{prefix}.part{index}.again.rpt")
                    status = "pair" if any(k == kind and s == sources for k, s, *_ in again) else "artefact"
                out.write(f"{status}\t{kind}\t{' '.join(sources)}\t{x1} {y1} {x2} {y2}\t{rest}\n")
    print(f"ROUTE CHECK PART DONE: {len(boxes)} boxes")
    sys.exit(0)

# Boxes: tiles of 2 um under each routed shape and 0.6 um around it
tile = 2 * dbu
margin = int(0.6 * dbu)
tiles = set()
for name in names:
    net = find_net(block, name)
    if net is None:
        stop(f"net {name} is not in {source}")
    wire = net.getWire()
    if wire is None:
        stop(f"net {name} has no wire in {source}")
    shapes = wire_shapes(wire)
    for _, box, _ in shapes:
        for tx in range((box[0] - margin - die[0]) // tile, (box[2] + margin - die[0]) // tile + 1):
            for ty in range((box[1] - margin - die[1]) // tile, (box[3] + margin - die[1]) // tile + 1):
                tiles.add((tx, ty))
    if not shapes:
        stop(f"net {name} has an empty wire in {source}")

# Runs of tiles in each row, then runs of equal extent in rows above each other
runs = {}
for ty in sorted({t[1] for t in tiles}):
    xs = sorted(t[0] for t in tiles if t[1] == ty)
    begin = previous = xs[0]
    for tx in xs[1:] + [None]:
        if tx is not None and tx == previous + 1:
            previous = tx
            continue
        runs.setdefault((begin, previous), []).append(ty)
        if tx is not None:
            begin = previous = tx
rects = []
for (x_begin, x_end), rows in runs.items():
    y_begin = previous = rows[0]
    for ty in rows[1:] + [None]:
        if ty is not None and ty == previous + 1:
            previous = ty
            continue
        rects.append((x_begin, y_begin, x_end, previous))
        if ty is not None:
            y_begin = previous = ty
boxes = [clip((die[0] + x1 * tile, die[1] + y1 * tile, die[0] + (x2 + 1) * tile, die[1] + (y2 + 1) * tile), die)
         for x1, y1, x2, y2 in rects]


# Each call of the checker costs about 11 s before it looks at a shape, and then
# about 30 ms a square micron on 8 threads (run B8's final database), so two
# boxes are merged when their common box costs less than the two apart, up to
# 30 um a side.
def area(box):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


fixed_cost = 360.0
largest = 30 * dbu


def cheaper(a, b):
    both = union(a, b)
    return (both[2] - both[0] <= largest and both[3] - both[1] <= largest
            and area(both) <= area(a) + area(b) + fixed_cost)


boxes = merge(boxes, cheaper)
print(f"Boxes: {len(boxes)} for {len(names)} nets, {sum(area(box) for box in boxes):.0f} um2", flush=True)

# Check, in sessions side by side
with open(f"{prefix}.boxes", "w") as out:
    for box in boxes:
        out.write(" ".join(str(v) for v in box) + "\n")
count = int(os.environ.get("ROUTE_CHECK_PARTS", "5"))
threads = os.environ.get("ROUTE_CHECK_THREADS", "3")
sessions = []
for index in range(count):
    if os.path.exists(f"{prefix}.part{index}"):
        os.remove(f"{prefix}.part{index}")
    log = open(f"{prefix}.part{index}.log", "w")
    sessions.append(subprocess.Popen(["openroad", "-python", "-exit", "-threads", threads, sys.argv[0], source, nets_file, prefix],
                                     env=dict(os.environ, ROUTE_CHECK_PART=f"{index}/{count}"), stdout=log, stderr=subprocess.STDOUT))
for index, session in enumerate(sessions):
    if session.wait() != 0 or "ROUTE CHECK PART DONE" not in open(f"{prefix}.part{index}.log").read():
        stop(f"session {index} failed, {prefix}.part{index}.log")
found = []
for index in range(count):
    for line in open(f"{prefix}.part{index}"):
        status, kind, sources, where, rest = line.rstrip("\n").split("\t")
        found.append((status, kind, tuple(sources.split()), where, rest))
print(f"Checked: {time.time() - start:.0f} s", flush=True)

pairs = singles = artefacts = 0
again = set()
lines = []
seen = set()
for status, kind, sources, where, rest in found:
    if (kind, sources, where) in seen:
        continue
    seen.add((kind, sources, where))
    lines.append(f"{status} {kind}: {' '.join(sources)} at {where}{rest}")
    if status == "single":
        singles += 1
        continue
    if status == "artefact":
        artefacts += 1
        continue
    pairs += 1
    for item in sources:
        if item.startswith("net:"):
            net = find_net(block, item[4:])
            if net is None:
                stop(f"a marker names net {item[4:]}, which is not in {source}")
            if not net.isSpecial():
                again.add(net.getName())
open(f"{prefix}.rpt", "w").write("\n".join(lines) + "\n")
open(f"{prefix}.nets", "w").write("\n".join(sorted(again)) + ("\n" if again else ""))
print(f"Markers between two objects: {pairs}, signal nets named in them: {len(again)}")
print(f"Pairs that their own small box did not show (not acted on): {artefacts}")
print(f"Markers with one source (not acted on): {singles}")
print(f"Route check: {time.time() - start:.0f} s")
if pairs:
    print(f"ROUTE CHECK FAIL: {pairs} markers between two objects, {prefix}.rpt", flush=True)
    sys.exit(1)
print(f"ROUTE CHECK PASS: no marker between two objects in {len(boxes)} boxes")
