# Scratch DEF of revision B for flow/route_held.py: every pin of a touched net
# that has only M1 is reached through a stand-in cell on its VIA12's M2
#
#   RESPIN_OUT=DIR openroad -python -exit flow/respin_pins.py
#
# The router would place its own VIA12s, whose M1 enclosure can overhang a
# pin's end, and M1 must stay as A drew it. So each such pin keeps A's VIA12
# where A had one, or gets a new one whose enclosure lies on the pin. In the
# scratch DEF the pin leaves its net, and a stand-in cell (RESPIN_VIA12_*, in
# respin_via.lef) joins it, with the via's M2 enclosure as its only pin, which
# the router can reach on M2 or from M3. The cut becomes an obstruction. The
# vias go into the wires in flow/respin_final.tcl.

import bisect
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from respin_access import Shapes, grow, pin_geometry, via_boxes  # noqa: E402

out = os.environ["RESPIN_OUT"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{out}/respin_edit.odb")
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
via12 = tech.findVia("VIA12")
m2_tracks = sorted(block.findTrackGrid(tech.findLayer("M2")).getGridY())

nets = [block.findNet(name) for name in open(f"{out}/respin_nets.txt").read().split()]
spots = {tuple(int(value) for value in line.split()) for line in open(f"{out}/respin_spots.txt") if line.strip()}

# Shapes near the pins
near = {(x // dbu + i, y // dbu + j) for net in nets for iterm in net.getITerms()
        for x, y in [iterm.getInst().getLocation()] for i in (-1, 0, 1, 2) for j in (-1, 0, 1)}
shapes = Shapes(dbu, near)
shapes.record_cells(block)
shapes.record_block(block)
for spot in spots:
    for layer, box in via_boxes(via12, spot):
        shapes.record(layer, box)

# Markers of earlier rounds
# A marker on M2 can lie at a pin's own M2, which no routing obstruction moves,
# and at a held shape that the via model above draws smaller than the router
# does (run B23: a corner of a neighbour's VIA12 17 nm from a new pin's end
# came back in round 1). So new vias and pin spans keep clear of each M2
# marker as of any other M2 shape.
corner_spacing = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}
keepout_boxes = []
keepout_file = f"{out}/respin_keepouts.txt"
if os.path.exists(keepout_file):
    for line in open(keepout_file):
        if not line.strip():
            continue
        name, *corners = line.split()
        if name not in corner_spacing or len(corners) != 4:
            sys.exit(f"PINS FAIL: unparsed keep-out line in {keepout_file}: {line.strip()}")
        keepout_boxes.append((name, tuple(round(float(v) * dbu) for v in corners)))
for name, box in keepout_boxes:
    if name == "M2":
        shapes.record(tech.findLayer("M2"), box)

# Pins
# A pin with M2 shapes of its own stays connected as well, and a V1
# obstruction over its M1 keeps the router's access on that M2.
vias = []
used = set()
open_pins = []
on_m2 = 0
for net in nets:
    for iterm in list(net.getITerms()):
        boxes = pin_geometry(iterm, "M1")
        connected = bool(pin_geometry(iterm, "M2"))
        if connected:
            for box in boxes:
                odb.dbObstruction_create(block, tech.findLayer("V1"), *box)
            on_m2 += 1
        kept = [(x, y) for x, y in spots if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)]
        used.update(kept)
        vias.extend((net, iterm, x, y, "kept", connected) for x, y in kept)
        if not kept and not connected:
            open_pins.append((net, iterm, boxes))

lost = spots - used
if lost:
    sys.exit(f"PINS FAIL: VIA12 of A on no pin of a touched net: {sorted(lost)}")

for net, iterm, boxes in open_pins:
    spot = shapes.new_spot(boxes, m2_tracks)
    if spot is None:
        sys.exit(f"PINS FAIL: no room for a VIA12 on {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    for layer, box in via_boxes(via12, spot):
        shapes.record(layer, box)
    vias.append((net, iterm, *spot, "new", False))

# Stand-in cells
# M3 is on-grid only, so the router reaches an M2 pin from M3 only where an M3
# track crosses it. A via midway between two tracks gets its pin widened along
# its M2 track to the nearer track whose side is clear, corners too (the
# stand-in pins are fixed shapes to the router, which checks no rule between
# two of them: run B10's first respin rounds left such pairs), and
# flow/respin_final.tcl draws the whole pin on M2 besides the via path to the
# router's access point. The cell is 108 nm square at least, and its pin's
# length where longer, so that a VIA23 on its pin lies inside it, as the
# router requires of a cell's access.
#
# Every pin is 40 nm long at least. The via's own M2 (28 x 18 nm) is under M2's
# minimum area (0.000666 um2, 37 nm at 18 nm wide) and encloses the cut by
# exactly 5 nm, which V1.M2.EN.2 counts as too little; where the router reached
# such a pin by a VIA23 straight over the cut, no wire added to it (run B11: all
# 61 Min Area markers on M2 and all 16 V1.M2.EN.2 markers of revision B's
# sign-off lay on 28 nm stand-ins).
m3_tracks = sorted(block.findTrackGrid(tech.findLayer("M3")).getGridX())
half = 54
min_span = 40
short_pins = []


def pin_span(net, x, y):
    index = bisect.bisect_left(m3_tracks, x)
    nearby = sorted(m3_tracks[max(0, index - 1):index + 1], key=lambda track: abs(track - x))
    # Spans to try, shortest first: the minimum span on either side where an
    # M3 track crosses the enclosure, then to each nearby track, then up to 36 nm past it, since a
    # pin end that runs past a diagonal neighbour's corner meets it side by
    # side instead of corner to corner.
    long_side = min_span - 14
    spans = [(14, long_side), (long_side, 14)] if abs(nearby[0] - x) <= 14 else []
    for track in nearby:
        for more in range(0, 45, 9):
            if track > x:
                spans.append((14, max(long_side, track + 9 + more - x)))
            else:
                spans.append((max(long_side, x - (track - 9 - more)), 14))
    # Then longer spans from the via itself, where a shorter one ends beside
    # the corner of a shape on the next track.
    for more in range(9, 45, 9):
        spans += [(14, long_side + more), (long_side + more, 14)]
    # Last, a span that runs on to the end of a stand-in of the same net on the
    # same track, so that the two become one piece of M2 (two pins of a net
    # 54 nm apart leave no room for a clear span of their own).
    on_track = [other for other in enclosures[net] + spans_of[net] if other[1] == y - 9 and other[3] == y + 9]
    for other in sorted(on_track, key=lambda other: abs(other[0] + other[2] - 2 * x)):
        if x + 14 < other[0] <= x + 120:
            spans.append((14, other[0] - x))
        elif x - 120 <= other[2] < x - 14:
            spans.append((x - other[2], 14))
    for left, right in spans:
        box = (x - left, y - 9, x + right, y + 9)
        joined = [other for other in on_track if other[0] <= box[2] and box[0] <= other[2]]
        ignore = enclosures[net] + joined
        # End to end 40 nm at least: the line end's keep-out reaches 31 nm
        # ahead and 12.5 nm to the sides and counts a shape that touches its
        # edge (run B10), and the router still marked a Lef58EolKeepOut between
        # a 40 nm pin and a VIA23's M2 that ended 32 nm from it (run B12's
        # first round 0).
        if (shapes.clear("M2", grow(box, 40, 18), ignore=ignore)
                and shapes.corner_clear(box, ignore=ignore)):
            # Later pins keep their spacing to this one's M2 as well, and
            # flow/respin_final.tcl draws the whole span.
            shapes.record(tech.findLayer("M2"), box)
            spans_of[net].append(box)
            return left, right
    # No span is clear: the enclosure alone, which sign-off's Min Area and
    # V1.M2.EN.2 may flag; counted in the last line.
    short_pins.append((net, x, y))
    return 14, 14


enclosures = collections.defaultdict(list)
spans_of = collections.defaultdict(list)
for net, iterm, x, y, *_ in vias:
    enclosures[net.getName()].append((x - 14, y - 9, x + 14, y + 9))
spans = [pin_span(via[0].getName(), via[2], via[3]) for via in vias]
with open(f"{out}/respin_via.lef", "w") as lef:
    lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n')
    for left, right in sorted(set(spans)):
        size = max(half, left, right)
        lef.write(f"""MACRO RESPIN_VIA12_{left}_{right}
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE {2 * size / dbu:.3f} BY {2 * size / dbu:.3f} ;
  PIN A
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT {(size - left) / dbu:.3f} {(size - 9) / dbu:.3f} {(size + right) / dbu:.3f} {(size + 9) / dbu:.3f} ;
    END
  END A
END RESPIN_VIA12_{left}_{right}
""")
    lef.write("END LIBRARY\n")
odb.read_lef(database, f"{out}/respin_via.lef")

# Spares and their low nets are dont_touch, which this copy drops to disconnect them.
with open(f"{out}/respin_vias.txt", "w") as listing:
    for number, ((net, iterm, x, y, kind, connected), (left, right)) in enumerate(zip(vias, spans)):
        inst = iterm.getInst()
        print(net.getName(), x, y, kind, f"{inst.getName()}/{iterm.getMTerm().getName()}", left, right, file=listing)
        if not connected and iterm.getNet():
            inst.setDoNotTouch(False)
            net.setDoNotTouch(False)
            iterm.disconnect()
        cell = odb.dbInst_create(block, database.findMaster(f"RESPIN_VIA12_{left}_{right}"), f"respin_via_{number}")
        size = max(half, left, right)
        cell.setLocation(x - size, y - size)
        cell.setPlacementStatus("FIRM")
        cell.findITerm("A").connect(net)
        for layer, box in via_boxes(via12, (x, y)):
            if layer.getType() == "CUT":
                odb.dbObstruction_create(block, layer, *box)

# Keep-outs
# The router applies neither corner spacing nor end-of-line rules between a
# new wire and a held one (flow/route_check.py), so the route check of an
# earlier round (eco/respin.mk) lists each marker between two objects, and
# here the box of each becomes a routing obstruction on its layer, grown by
# the layer's corner spacing (LEF58_CORNERSPACING of the ASAP7 technology LEF:
# 20 nm on M2 and M3, 40 nm from M4 up). The new wires then keep that spacing
# from the held corner, and A's nets keep their wires. Run B18's respin routed
# the marked nets of A again instead, and each round's new wires met further
# held neighbours (markers 8, 4, 5, 5 after rounds 0 to 3).
for name, box in keepout_boxes:
    grown = grow(box, corner_spacing[name], corner_spacing[name])
    odb.dbObstruction_create(block, tech.findLayer(name), *grown)
keepouts = len(keepout_boxes)

odb.write_def(block, f"{out}/respin_scratch.def")
print(f"PINS PASS: {len(nets)} nets, {sum(via[4] == 'kept' for via in vias)} VIA12 of A kept, "
      f"{sum(via[4] == 'new' for via in vias)} new, {on_m2} pins with M2 of their own, "
      f"{len(short_pins)} stand-ins under {min_span} nm (no clear span), {keepouts} keep-outs")
for net, x, y in short_pins:
    print(f"Short stand-in: {net} at ({x / dbu:.3f}, {y / dbu:.3f}) um")
