# Routed wires as plain boxes, and the box tests that the route scripts share
#
# A box is a tuple (x_min, y_min, x_max, y_max) in database units.

import odb


def find_net(block, name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# A wire's shapes as (via or layer, box, via origin), the origin None on a
# segment. They are copied out at once because the iterator reuses one shape
# object.
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    shapes = []
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                shapes.append((shape.getTechVia() or shape.getVia(), box, tuple(shape.getViaXY())))
            else:
                shapes.append((shape.getTechLayer(), box, None))
    return shapes


# A via's boxes placed at its origin, as (layer, box)
def via_boxes(via, origin):
    return [(box.getTechLayer(), (origin[0] + box.xMin(), origin[1] + box.yMin(),
                                  origin[0] + box.xMax(), origin[1] + box.yMax())) for box in via.getBoxes()]


# Interiors overlap
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Edges or corners meet, or more
def touches(a, b):
    return a[2] >= b[0] and a[0] <= b[2] and a[3] >= b[1] and a[1] <= b[3]


def within(box, area):
    return box[0] >= area[0] and box[2] <= area[2] and box[1] >= area[1] and box[3] <= area[3]


def grow(box, dx, dy):
    return box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy


def union(a, b):
    return min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])


def clip(box, area):
    return max(area[0], box[0]), max(area[1], box[1]), min(area[2], box[2]), min(area[3], box[3])


# The first pair of boxes for which joins(a, b) holds becomes their union,
# and the search starts again, until no pair joins.
def merge(boxes, joins):
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                if joins(boxes[i], boxes[j]):
                    boxes[i] = union(boxes[i], boxes[j])
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return boxes
