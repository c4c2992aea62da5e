# Spare cell inputs and their ties, on a routed database
#
#   openroad -python -exit scripts/spare_ties.py DATABASE [REPORT]
#
# Spares are the cells named spare_N_* (flow/spares.tcl). Their gate inputs and
# flop D pins are tied low to the cluster's TIELO cell; flop CLK, SE and SI are on
# the clock, scan enable and scan chain. A metal-only revision changes metal above
# M1 only, so a tied input must reach its tie cell through V1 and M2 or above: one
# joined to the tie by M1 wire or by touching pin shapes cannot be freed, and one
# with no net or no wire to the tie floats. Lists every spare input pin (to REPORT
# when given), prints SPARE TIES PASS or FAIL and exits 1 on FAIL.

import collections
import re
import sys

import numpy
import odb

TIED = ("M2 or above", "M1 only", "abutment", "open")
FAILING = ("M1 only", "abutment", "no net", "no driver", "open")


class Shapes:
    """One net's conductors: pin shapes, wire segments and via boxes, in dbu."""

    def __init__(self):
        self.layers, self.boxes, self.owners = [], [], []
        self.cuts = {}

    def add(self, layer, box, owner):
        self.layers.append(layer)
        self.boxes.append(box)
        self.owners.append(owner)


def wire_shapes(net, shapes):
    """Adds the net's routed wire: segments with their extensions, and via boxes."""
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    rule = None
    vias = 0
    # Patches (RECT records) are left out: the Python binding cannot read their
    # offsets, and the router only puts them on landings that are already there.
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous, rule = None, None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer()
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            width = rule.getWidth() if rule is not None and rule.getLayer() == layer else layer.getWidth()
            half = width // 2
            if extension is None:
                extension = half
            if previous is not None and (previous[0], previous[1]) != (x, y):
                (x0, y0, e0), (x1, y1, e1) = sorted([previous, (x, y, extension)])
                if y0 == y1:
                    box = (x0 - e0, y0 - half, x1 + e1, y0 + half)
                else:
                    box = (x0 - half, y0 - e0, x0 + half, y1 + e1)
                shapes.add(layer.getName(), box, "wire")
            previous = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = previous[:2]
            vias += 1
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                shapes.add(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), ("via", vias))
                if layer.getType() == "CUT":
                    shapes.cuts.setdefault(("via", vias), set()).add(layer.getName())


def components(shapes, keep, join_vias):
    """Union of touching shapes on one layer, of an iterm's shapes and, if asked, of a via's boxes."""
    parent = list(range(len(shapes.boxes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[find(a)] = find(b)

    kept = [index for index in range(len(shapes.boxes)) if keep(index)]
    by_layer = collections.defaultdict(list)
    groups = {}
    for index in kept:
        by_layer[shapes.layers[index]].append(index)
        owner = shapes.owners[index]
        if owner != "wire" and (join_vias or owner[0] != "via"):
            if owner in groups:
                join(index, groups[owner])
            groups[owner] = index
    adjacency = collections.defaultdict(set)
    for indices in by_layer.values():
        boxes = numpy.array([shapes.boxes[index] for index in indices])
        touching = ((boxes[:, None, 0] <= boxes[None, :, 2]) & (boxes[None, :, 0] <= boxes[:, None, 2])
                    & (boxes[:, None, 1] <= boxes[None, :, 3]) & (boxes[None, :, 1] <= boxes[:, None, 3]))
        for a, b in zip(*numpy.nonzero(numpy.triu(touching, 1))):
            join(indices[a], indices[b])
            adjacency[indices[a]].add(indices[b])
            adjacency[indices[b]].add(indices[a])
    for owner in groups:
        members = [index for index in kept if shapes.owners[index] == owner]
        for index in members:
            adjacency[index].update(member for member in members if member != index)
    return find, adjacency


def path_layers(shapes, adjacency, start, goal):
    """Layers on the shortest chain of shapes from one set to another: wire
    segments by their metal, vias by their cut where the chain passes through."""
    before = {index: None for index in start}
    queue = collections.deque(start)
    while queue:
        index = queue.popleft()
        if index in goal:
            chain = []
            while index is not None:
                chain.append(index)
                index = before[index]
            layers = set()
            for here, there in zip(chain, chain[1:] + [None]):
                owner = shapes.owners[here]
                if owner == "wire":
                    layers.add(shapes.layers[here])
                elif owner[0] == "via" and there is not None and shapes.owners[there] == owner:
                    layers.update(shapes.cuts.get(owner, ()))
            return layers
        for neighbour in adjacency[index]:
            if neighbour not in before:
                before[neighbour] = index
                queue.append(neighbour)
    return set()


def layer_order(tech):
    return {layer.getName(): number for number, layer in enumerate(tech.getLayers())}


def check_net(net, tech, order):
    """Verdict and path layers for every input of a tie-driven net, by iterm."""
    shapes = Shapes()
    iterms = list(net.getITerms())
    for iterm in iterms:
        for layer, box in iterm.getGeometries():
            shapes.add(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ("pin", iterm.getId()))
    wire_shapes(net, shapes)
    lowest = {layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() == 1}
    pins_only, _ = components(shapes, lambda index: shapes.owners[index] != "wire" and shapes.owners[index][0] == "pin", False)
    first_metal, _ = components(shapes, lambda index: shapes.layers[index] in lowest, False)
    full, adjacency = components(shapes, lambda index: True, True)

    def pin_shapes(iterm):
        return {index for index, owner in enumerate(shapes.owners) if owner == ("pin", iterm.getId())}

    driver = next(iterm for iterm in iterms if iterm.isOutputSignal())
    source = pin_shapes(driver)
    verdicts = {}
    for iterm in iterms:
        if iterm == driver:
            continue
        target = pin_shapes(iterm)
        joined = lambda find: any(find(a) == find(b) for a in source for b in target)
        if not target or not source:
            verdict = "open"
        elif joined(pins_only):
            verdict = "abutment"
        elif joined(first_metal):
            verdict = "M1 only"
        elif joined(full):
            verdict = "M2 or above"
        else:
            verdict = "open"
        layers = path_layers(shapes, adjacency, source, target) if verdict != "open" else set()
        verdicts[iterm.getId()] = (verdict, " ".join(sorted(layers, key=order.get)) or "-")
    wire_layers = {layer for layer, owner in zip(shapes.layers, shapes.owners) if owner == "wire"}
    wire_layers.update(*shapes.cuts.values())
    return verdicts, " ".join(sorted(wire_layers, key=order.get))


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if drivers:
        return f"{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}", drivers[0].getInst().getMaster().getName()
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if ports:
        return f"port {ports[0].getName()}", "port"
    return None, None


def main(arguments):
    database_path = arguments[0]
    report = open(arguments[1], "w") if len(arguments) > 1 else sys.stdout
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    order = layer_order(tech)

    cells = [inst for inst in block.getInsts() if re.match(r"spare_\d+_", inst.getName())]
    spares = [inst for inst in cells if not inst.getMaster().getName().startswith("TIE")]
    if not spares:
        print(f"SPARE TIES FAIL: no spare cell in {database_path}")
        return 1

    # Spare input pins
    checked = {}
    rows = []
    counts = collections.Counter()
    highest = collections.Counter()
    for inst in sorted(spares, key=lambda inst: inst.getName()):
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                rows.append((pin, "-", "-", "-", "-", "-", "no net"))
                counts["no net"] += 1
                continue
            driver, master = driver_of(net)
            if driver is None:
                rows.append((pin, net.getName(), "-", "-", "-", "-", "no driver"))
                counts["no driver"] += 1
                continue
            if not master.startswith(("TIEHI", "TIELO")):
                rows.append((pin, net.getName(), driver, master, "-", "-", "logic"))
                counts["logic"] += 1
                continue
            if net.getId() not in checked:
                checked[net.getId()] = check_net(net, tech, order)
            verdicts, wire_layers = checked[net.getId()]
            verdict, layers = verdicts[iterm.getId()]
            rows.append((pin, net.getName(), driver, master, wire_layers or "none", layers, verdict))
            counts[verdict] += 1
            counts["tied"] += 1
            if verdict == "M2 or above":
                highest[max(layers.split(), key=order.get)] += 1

    # Pin list
    print(f"{'pin':26} {'net':14} {'driver':16} {'driver cell':22} {'net wire':18} {'way to the tie':18} verdict", file=report)
    for row in rows:
        print(f"{row[0]:26} {row[1]:14} {row[2]:16} {row[3]:22} {row[4]:18} {row[5]:18} {row[6]}", file=report)
    if report is not sys.stdout:
        report.close()
        print(f"Pin list: {arguments[1]}")

    # Summary
    tie_nets = {net: layers for net, layers in ((row[1], row[4]) for row in rows if row[6] in TIED)}
    wire_use = collections.Counter(layer for layers in tie_nets.values() for layer in layers.split() if layer != "none")
    print(f"Spare cells {len(spares)} and {len(cells) - len(spares)} tie cells; input pins {len(rows)}: "
          f"{counts['tied']} tied on {len(tie_nets)} tie nets, {counts['logic']} driven by logic (clock, scan enable, scan chain)")
    print("Tie net wires, nets per layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(wire_use.items(), key=lambda item: order[item[0]])))
    print(f"Tied through V1 and M2 or above: {counts['M2 or above']}; highest layer on the shortest way to the tie: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(highest.items(), key=lambda item: order[item[0]])))
    print(f"Tied by M1 wire only: {counts['M1 only']}; by abutment: {counts['abutment']}; "
          f"unconnected: {counts['no net']} without a net, {counts['no driver']} on a net without a driver, "
          f"{counts['open']} with no wire to the tie")
    failures = [row for row in rows if row[6] in FAILING]
    for row in failures[:20]:
        print(f"  {row[6]}: {row[0]} (net {row[1]})")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    verdict = "PASS" if counts["tied"] > 0 and not failures else "FAIL"
    print(f"SPARE TIES {verdict} ({database_path}: {counts['M2 or above']} of {counts['tied']} tied inputs through M2 "
          f"or above, {len(failures)} failing)")
    return 0 if verdict == "PASS" else 1


sys.exit(main(sys.argv[1:]))
