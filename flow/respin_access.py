# VIA12 spots on M1 pins for revision B, where a new via leaves M1 as it was
#
#   RESPIN_OUT=DIR openroad -python -exit flow/respin_access.py A.odb
#
# Run alone on A's database before the netlist change, it lists the output
# pins of the spare gates and of the drivers of unrouted nets that can take a
# new VIA12. flow/respin_pins.py uses it as a module.

import collections
import os
import sys

import odb

# flow/respin_pins.py takes grow and via_boxes from here.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import box_of, grow, overlaps, via_boxes, wire_shapes  # noqa: E402


def pin_geometry(iterm, layer):
    return [box_of(box) for shape_layer, box in iterm.getGeometries() if shape_layer.getName() == layer]


# Between design and cell coordinates for the row orientations, which are
# their own inverses, origin at the cell's corner
def reflect(inst, box):
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x0, y0, x1, y1 = box
    if inst.getOrient() in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if inst.getOrient() in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return x0, y0, x1, y1


def to_cell(inst, box):
    x, y = inst.getLocation()
    return reflect(inst, (box[0] - x, box[1] - y, box[2] - x, box[3] - y))


def to_design(inst, box):
    x, y = inst.getLocation()
    x0, y0, x1, y1 = reflect(inst, box)
    return x0 + x, y0 + y, x1 + x, y1 + y


class Shapes:
    """M2 and V1 shapes binned by micron, to place new vias clear of them."""

    def __init__(self, dbu, near=None):
        self.dbu = dbu
        self.near = near
        self.bins = collections.defaultdict(list)

    def record(self, layer, box):
        if layer.getName() in ("M2", "V1"):
            for i in range(box[0] // self.dbu, box[2] // self.dbu + 1):
                for j in range(box[1] // self.dbu, box[3] // self.dbu + 1):
                    if self.near is None or (i, j) in self.near:
                        self.bins[(i, j)].append((layer.getName(), box))

    def record_cell(self, inst):
        for iterm in inst.getITerms():
            for layer, box in iterm.getGeometries():
                self.record(layer, box_of(box))
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer():
                self.record(box.getTechLayer(), to_design(inst, box_of(box)))

    def record_wire(self, shapes):
        for layer_or_via, box, origin in shapes:
            for layer, part in via_boxes(layer_or_via, origin) if origin else [(layer_or_via, box)]:
                self.record(layer, part)

    def record_cells(self, block):
        for inst in block.getInsts():
            box = inst.getBBox()
            if any((i, j) in self.near for i in range(box.xMin() // self.dbu, box.xMax() // self.dbu + 1)
                   for j in range(box.yMin() // self.dbu, box.yMax() // self.dbu + 1)):
                self.record_cell(inst)

    # A supply via's box stands for its M2 enclosure, and for its cut too
    # when it leaves M1.
    def record_block(self, block):
        tech = block.getTech()
        for net in block.getNets():
            for special in net.getSWires():
                for box in special.getWires():
                    rect = box_of(box)
                    if not box.isVia():
                        self.record(box.getTechLayer(), rect)
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    bottom = via.getBottomLayer().getName()
                    if bottom in ("M1", "M2"):
                        self.record(tech.findLayer("M2"), rect)
                    if bottom == "M1":
                        self.record(tech.findLayer("V1"), rect)
            if net.getWire():
                self.record_wire(wire_shapes(net.getWire()))

    def clear(self, layer, box, ignore=()):
        return not any(name == layer and overlaps(box, other) and other not in ignore
                       for i in range(box[0] // self.dbu, box[2] // self.dbu + 1)
                       for j in range(box[1] // self.dbu, box[3] // self.dbu + 1)
                       for name, other in self.bins[(i, j)])

    # Corner to corner: M2 shapes that overlap the box in neither x nor y must
    # stand 20 nm off in x or in y (the technology's M2 corner spacing), so a
    # shape on the next track, 18 nm away, needs 20 nm along the track. Only a
    # corner of the merged M2 counts: where another M2 shape goes on past the
    # facing corner of a rectangle, toward the box in x or in y, that corner
    # lies on an edge, and the shape that goes on is judged by its own corners
    # (run B19: a kept VIA12 between a neighbour's VIA12 and VIA23 joined by
    # its M2 wire on the next track found no clear span, and its 28 nm
    # stand-in failed sign-off's Min Area on M2).
    def corner_clear(self, box, ignore=()):
        reach = 20
        for i in range((box[0] - reach) // self.dbu, (box[2] + reach) // self.dbu + 1):
            for j in range((box[1] - reach) // self.dbu, (box[3] + reach) // self.dbu + 1):
                for name, other in self.bins[(i, j)]:
                    if name != "M2" or other in ignore:
                        continue
                    gap_x = max(other[0] - box[2], box[0] - other[2])
                    gap_y = max(other[1] - box[3], box[1] - other[3])
                    if gap_x > 0 and gap_y > 0 and max(gap_x, gap_y) < reach and self.real_corner(other, box):
                        return False
        return True

    def real_corner(self, other, box):
        x, step_x = (other[0], -1) if other[0] >= box[2] else (other[2], 1)
        y, step_y = (other[1], -1) if other[1] >= box[3] else (other[3], 1)
        beyond = [(x + step_x, y - step_y), (x - step_x, y + step_y)]
        return not any(name == "M2" and shape != other and shape[0] < px < shape[2] and shape[1] < py < shape[3]
                       for px, py in beyond for name, shape in self.bins[(px // self.dbu, py // self.dbu)])

    # A new VIA12 on a pin's M1 shapes: the whole enclosure (18 by 22 nm) on
    # the pin, on an M2 track, clear of other M2 (end to end 31 nm, side by
    # side 18 nm, corner to corner 20 nm) and V1 (18 nm).
    def new_spot(self, boxes, m2_tracks):
        for x0, y0, x1, y1 in sorted(boxes, key=lambda box: box[1] - box[3]):
            if x1 - x0 < 18 or y1 - y0 < 22:
                continue
            x = (x0 + x1) // 2
            middle = (y0 + y1) // 2
            for y in sorted((y for y in m2_tracks if y0 + 11 <= y <= y1 - 11), key=lambda y: abs(y - middle)):
                if (self.clear("M2", grow((x - 14, y - 9, x + 14, y + 9), 31, 18))
                        and self.corner_clear((x - 14, y - 9, x + 14, y + 9))
                        and self.clear("V1", grow((x - 9, y - 9, x + 9, y + 9), 18, 18))):
                    return x, y
        return None


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    m2_tracks = sorted(block.findTrackGrid(db.getTech().findLayer("M2")).getGridY())

    # Output pins that may take a new via: spare gates' and lone drivers'
    pins = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and not inst.getMaster().isSequential():
            pins.extend(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    for net in block.getNets():
        if net.getWire() is None and not net.isSpecial() and len(net.getITerms()) == 1:
            pins.extend(iterm for iterm in net.getITerms() if iterm.isOutputSignal())

    # Shapes within 1 um of those pins
    dbu = block.getDbUnitsPerMicron()
    near = {(x // dbu + i, y // dbu + j) for iterm in pins
            for x, y in [iterm.getInst().getLocation()] for i in (-1, 0, 1, 2) for j in (-1, 0, 1)}
    shapes = Shapes(dbu, near)
    shapes.record_cells(block)
    shapes.record_block(block)

    reachable = 0
    with open(f"{os.environ['RESPIN_OUT']}/respin_outputs.txt", "w") as listing:
        for iterm in pins:
            spot = None
            if pin_geometry(iterm, "M2"):
                spot = ("M2", "M2")
            else:
                spot = shapes.new_spot(pin_geometry(iterm, "M1"), m2_tracks)
            if spot:
                reachable += 1
                print(iterm.getInst().getName(), iterm.getMTerm().getName(), *spot, file=listing)
    print(f"Output pins that can take a new VIA12: {reachable} of {len(pins)}")


if __name__ == "__main__":
    main()
