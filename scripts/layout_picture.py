# Layout picture of a database: units, macros, clock trunk and pins, or cell density
#
#   openroad -python -exit scripts/layout_picture.py DATABASE PNG
#   openroad -python -exit scripts/layout_picture.py --density DATABASE PNG [TILE_UM]
#
# KLayout draws the picture in the same session: its Python module is on the path
# of the interpreter that openroad runs. The unit picture colours each standard
# cell by the unit its instance name starts with, leaving out fill and tap cells,
# and draws the clock nets that carry a non-default rule. The density picture
# shows the cell area per tile (5 um unless given) over the tile's free area, tap
# cells in and fill cells out; tiles mostly under a macro are left blank.

import re
import sys

import numpy
import odb
import pya

WIDTH_PX = 1000
MARGIN = 16.0
LEGEND_HEIGHT = 44.0
TITLE_HEIGHT = 10.0

# Units
# First match wins; the columns get one colour each, dark and light in turn.
COLUMN_COLOURS = ["#1b7837", "#7fbf7b", "#00695c", "#80cbc4", "#33691e", "#aed581", "#1a5e20", "#a5d6a7"]
UNITS = [
    ("spare cells", "#ff00ff", r"spare_"),
    ("u_window, g_align", "#1f5fbf", r"u_window/"),
] + [
    (f"g_column[{index}]", COLUMN_COLOURS[index], rf"g_column\[{index}\]") for index in range(8)
] + [
    ("u_tracker", "#d62728", r"u_tracker/"),
    ("u_fill, u_padding", "#ff9f1c", r"u_(fill|padding)/"),
    ("u_axi_reader", "#9467bd", r"u_axi_reader/"),
    ("u_current", "#8c564b", r"u_current/"),
    ("u_sequencer", "#17becf", r"u_sequencer/"),
    ("u_registers, crossing, syncs", "#c9b800", r"u_(registers|core_crossing|\w*reset\w*)/"),
]
OTHER = ("other: buffers, clock tree", "#a8a8a8")
UNIT_PATTERN = re.compile("|".join(f"(?P<u{index}>{unit[2]})" for index, unit in enumerate(UNITS)))

PIN_GROUPS = {"axi": "axi", "cur": "cur", "res": "res", "apb": "apb", "scan": "scan",
              "clk": "clk/rst", "pclk": "clk/rst", "rst": "clk/rst", "presetn": "clk/rst"}

DENSITY_COLOURS = ["#fff7bc", "#fee391", "#fec44f", "#fe9929", "#ec7014",
                   "#cc4c02", "#993404", "#662506", "#3f0d02", "#1a0500"]


def colour(text):
    return int(text.lstrip("#"), 16)


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP"))


class Picture:
    """A KLayout view with one layer per colour, in microns, drawn in order."""

    def __init__(self):
        self.view = pya.LayoutView()
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view.select_cell(self.top.cell_index(), index)
        self.layers = 0

    def layer(self, fill, frame=None, hollow=False, width=1):
        # Text layers take width 0: at any other width KLayout marks each text origin with a dot.
        self.layers += 1
        index = self.layout.layer(self.layers, 0)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{self.layers}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame or fill)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)
        return self.top.shapes(index)

    @staticmethod
    def text(shapes, string, x, y, size, align="centre", angle=0):
        halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}
        text = pya.DText(string, pya.DTrans(angle // 90, False, x, y))
        text.size = size
        text.font = 3
        text.halign = halign[align]
        text.valign = pya.VAlign.VAlignCenter
        shapes.insert(text)

    def save(self, path, box):
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                           ("text-font", "3"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                           ("cell-box-visible", "false")):
            self.view.set_config(key, value)
        self.view.max_hier()
        height = int(round(WIDTH_PX * box.height() / box.width()))
        self.view.save_image_with_options(path, WIDTH_PX, height, 0, 2, 0, box, False)


# Database
def micron_box(box, dbu):
    return pya.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def macro_label(name):
    name = name.replace("\\", "")
    bank = re.search(r"g_bank\[(\d+)\]\.g_parity\[(\d+)\]", name)
    if bank:
        return f"bank{bank.group(1)}/p{bank.group(2)}"
    buffer = re.search(r"u_padding/g_buffer\[(\d+)\]", name)
    if buffer:
        return f"padding{buffer.group(1)}"
    parts = [part for part in re.split(r"[/.]", name) if part not in ("u_macro", "u_sram")]
    return "/".join(re.sub(r"^[ug]_", "", part) for part in parts[:2])


def unit_of(inst_name):
    match = UNIT_PATTERN.match(inst_name.replace("\\", ""))
    return int(match.lastgroup[1:]) if match else len(UNITS)


def clock_lines(net):
    """Centre lines of a net's routed wire, as lists of points in dbu."""
    lines = []
    wire = net.getWire()
    if wire is None:
        return lines
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    current = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            if len(current) > 1:
                lines.append(current)
            current = []
        elif opcode == odb.dbWireDecoder.POINT:
            current.append(tuple(decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            current.append(tuple(decoder.getPoint_ext()[:2]))
    if len(current) > 1:
        lines.append(current)
    return [line for line in lines if len(set(line)) > 1]


def clock_nets(block):
    """Trunk nets (trunk rule or clock port) and the tree's root nets (other rules)."""
    trunk, roots = [], []
    port_nets = {bterm.getNet().getName() for bterm in block.getBTerms()
                 if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        rule = net.getNonDefaultRule()
        if net.getName() in port_nets or (rule is not None and rule.getName().startswith("clock_trunk")):
            trunk.append(net)
        elif rule is not None:
            roots.append(net)
    return trunk, roots


def pin_groups(block, die):
    """Pin positions by group and die edge."""
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        name = bterm.getName()
        group = PIN_GROUPS.get(re.split(r"[_\[]", name)[0], "other")
        box = bterm.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        groups.setdefault((group, edge), []).append(along)
    return groups


# Drawing
def draw_outlines(picture, block, dbu):
    die = micron_box(block.getDieArea(), dbu)
    core = micron_box(block.getCoreArea(), dbu)
    picture.layer("#808080", hollow=True).insert(core)
    picture.layer("#000000", hollow=True, width=2).insert(die)
    macros = picture.layer("#e4e4e4", "#303030", width=2)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.insert(micron_box(inst.getBBox(), dbu))
    return die, core


def draw_macro_labels(picture, block, dbu):
    """Short names inside the macros, along the long side, over a patch of macro grey."""
    patches = picture.layer("#e4e4e4")
    labels = picture.layer("#000000", width=0)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = micron_box(inst.getBBox(), dbu)
        label = macro_label(inst.getName())
        upright = box.height() > 1.5 * box.width()
        long_side, short_side = (box.height(), box.width()) if upright else (box.width(), box.height())
        size = min(6.0, 0.8 * long_side / (0.85 * len(label)), 0.5 * short_side)
        length, height = 0.85 * size * len(label), 1.4 * size
        centre = box.center()
        if upright:
            patches.insert(pya.DBox(centre.x - height / 2, centre.y - length / 2, centre.x + height / 2, centre.y + length / 2))
        else:
            patches.insert(pya.DBox(centre.x - length / 2, centre.y - height / 2, centre.x + length / 2, centre.y + height / 2))
        picture.text(labels, label, centre.x, centre.y, size, angle=90 if upright else 0)


def draw_units(picture, block, dbu):
    boxes = [[] for _ in range(len(UNITS) + 1)]
    counts = [0] * (len(UNITS) + 1)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or master.getType() == "CORE_WELLTAP":
            continue
        unit = unit_of(inst.getName())
        box = inst.getBBox()
        boxes[unit].append(pya.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        counts[unit] += 1
    # Grey first, spares last, so the small units stay on top.
    order = [len(UNITS)] + list(range(1, len(UNITS))) + [0]
    for unit in order:
        fill = OTHER[1] if unit == len(UNITS) else UNITS[unit][1]
        shapes = picture.layer(fill)
        for box in boxes[unit]:
            shapes.insert(box)
    return counts, boxes


def draw_column_labels(picture, boxes, dbu):
    """Column numbers east of each stripe, at its median height."""
    patches = picture.layer("#ffffff")
    labels = picture.layer("#000000", width=0)
    for unit, (label, _, _) in enumerate(UNITS):
        number = re.match(r"g_column\[(\d+)\]", label)
        if not number or not boxes[unit]:
            continue
        right = numpy.percentile([box.right for box in boxes[unit]], 99) / dbu
        middle = numpy.median([box.center().y for box in boxes[unit]]) / dbu
        patches.insert(pya.DBox(right + 0.5, middle - 2.4, right + 2.5 + 0.8 * 3.2 * 8, middle + 2.4))
        picture.text(labels, f"column {number.group(1)}", right + 1.5, middle, 3.2, align="left")


def draw_clock(picture, dbu, trunk, roots):
    for nets, width, fill in ((roots, 0.6, "#505050"), (trunk, 1.2, "#000000")):
        shapes = picture.layer(fill)
        for net in nets:
            for line in clock_lines(net):
                points = [pya.DPoint(x / dbu, y / dbu) for x, y in line]
                shapes.insert(pya.DPath(points, width, width / 2, width / 2))


def draw_pins(picture, block, dbu, die_dbu):
    die = micron_box(die_dbu, dbu)
    bars = picture.layer("#0a3d91")
    labels = picture.layer("#0a3d91", width=0)
    groups = pin_groups(block, die_dbu)
    size = 4.0
    for (group, edge), positions in sorted(groups.items()):
        low, high = min(positions) / dbu - 0.5, max(positions) / dbu + 0.5
        label = f"{group} {len(positions)}"
        if edge == "west":
            bars.insert(pya.DBox(die.left - 3.0, low, die.left - 1.0, high))
            picture.text(labels, label, die.left - 6.5, (low + high) / 2, size, angle=90)
        elif edge == "east":
            bars.insert(pya.DBox(die.right + 1.0, low, die.right + 3.0, high))
            picture.text(labels, label, die.right + 6.5, (low + high) / 2, size, angle=90)
        elif edge == "south":
            bars.insert(pya.DBox(low, die.bottom - 3.0, high, die.bottom - 1.0))
            picture.text(labels, label, (low + high) / 2, die.bottom - 6.5, size)
        else:
            bars.insert(pya.DBox(low, die.top + 1.0, high, die.top + 3.0))
            picture.text(labels, label, (low + high) / 2, die.top + 6.5, size)


def draw_legend(picture, entries, die, columns=3, size=3.2):
    """Entries of (label, fill, kind): kind box, hollow, line, text, or a list of fills."""
    labels = picture.layer("#000000", width=0)
    rows = -(-len(entries) // columns)
    row_height = min(7.0, (LEGEND_HEIGHT - 8.0) / rows)
    top = die.bottom - 14.0
    x = die.left - MARGIN + 2.0
    for first in range(0, len(entries), rows):
        column = entries[first:first + rows]
        for number, (label, fill, kind) in enumerate(column):
            y = top - number * row_height
            if kind == "line":
                picture.layer(fill).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + 8.0, y)], 1.2 if fill == "#000000" else 0.6))
            elif kind == "outline":
                picture.layer(fill, hollow=True, width=2).insert(pya.DBox(x, y - 2.0, x + 8.0, y + 2.0))
                picture.layer("#808080", hollow=True).insert(pya.DBox(x + 1.0, y - 1.0, x + 7.0, y + 1.0))
            elif kind == "hollow":
                picture.layer("#e4e4e4", fill, width=2).insert(pya.DBox(x, y - 2.0, x + 8.0, y + 2.0))
            elif isinstance(kind, list):
                step = 8.0 / len(kind)
                for index, swatch in enumerate(kind):
                    picture.layer(swatch).insert(pya.DBox(x + index * step, y - 2.0, x + (index + 1) * step, y + 2.0))
            elif kind == "box":
                picture.layer(fill).insert(pya.DBox(x, y - 2.0, x + 8.0, y + 2.0))
            picture.text(labels, label, x + (0.0 if kind == "text" else 10.0), y, size, align="left")
        x += 16.0 + 0.95 * size * max(len(label) for label, _, _ in column)


def view_box(die, legend_height=LEGEND_HEIGHT):
    return pya.DBox(die.left - MARGIN, die.bottom - MARGIN - legend_height, die.right + MARGIN, die.top + MARGIN + TITLE_HEIGHT)


def title(picture, die, string):
    picture.text(picture.layer("#000000", width=0), string, die.left, die.top + MARGIN + TITLE_HEIGHT / 2 - 2.0, 4.5, align="left")


def unit_picture(block, database_path, png):
    dbu = block.getDbUnitsPerMicron()
    picture = Picture()
    counts, boxes = draw_units(picture, block, dbu)
    die, _ = draw_outlines(picture, block, dbu)
    trunk, roots = clock_nets(block)
    draw_clock(picture, dbu, trunk, roots)
    draw_pins(picture, block, dbu, block.getDieArea())
    draw_macro_labels(picture, block, dbu)
    draw_column_labels(picture, boxes, dbu)

    entries = [(f"{UNITS[1][0]} ({counts[1]})", UNITS[1][1], "box"),
               (f"g_column[0..7] ({sum(counts[2:10])})", None, COLUMN_COLOURS)]
    entries += [(f"{label} ({counts[index]})", fill, "box") for index, (label, fill, _) in enumerate(UNITS) if index >= 10]
    entries += [(f"{UNITS[0][0]} ({counts[0]})", UNITS[0][1], "box"),
                (f"{OTHER[0]} ({counts[-1]})", OTHER[1], "box"),
                ("SRAM macro", "#303030", "hollow"),
                ("die (black) and core (grey) outline", "#000000", "outline"),
                (f"clock trunk: trunk rule, port ({len(trunk)} nets)", "#000000", "line"),
                (f"clock roots: CTS rule ({len(roots)} nets)", "#505050", "line"),
                ("pin group and pin count", "#0a3d91", "box")]
    draw_legend(picture, entries, die)
    title(picture, die, f"{block.getName()}  {database_path}  die {die.width():.1f} x {die.height():.1f} um")
    picture.save(png, view_box(die))
    print(f"Layout picture: {png} ({sum(counts)} cells, {len(trunk)} trunk and {len(roots)} root clock nets)")


def density_picture(block, database_path, png, tile):
    dbu = block.getDbUnitsPerMicron()
    core = micron_box(block.getCoreArea(), dbu)
    columns = int(numpy.ceil(core.width() / tile))
    rows = int(numpy.ceil(core.height() / tile))
    x_edges = numpy.minimum(core.left + tile * numpy.arange(columns + 1), core.right)
    y_edges = numpy.minimum(core.bottom + tile * numpy.arange(rows + 1), core.top)

    cells, macros = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        box = micron_box(inst.getBBox(), dbu)
        (macros if master.isBlock() else cells).append((box.left, box.bottom, box.right, box.top))

    # Area of boxes per tile, clipped to the tile edges
    def area_per_tile(boxes):
        area = numpy.zeros((rows, columns))
        if not boxes:
            return area
        boxes = numpy.array(boxes)
        for column in range(columns):
            width = numpy.clip(numpy.minimum(boxes[:, 2], x_edges[column + 1]) - numpy.maximum(boxes[:, 0], x_edges[column]), 0, None)
            inside = width > 0
            if not inside.any():
                continue
            for row in range(rows):
                height = numpy.minimum(boxes[inside, 3], y_edges[row + 1]) - numpy.maximum(boxes[inside, 1], y_edges[row])
                area[row, column] = float(numpy.sum(width[inside] * numpy.clip(height, 0, None)))
        return area

    tile_area = numpy.outer(numpy.diff(y_edges), numpy.diff(x_edges))
    free = tile_area - area_per_tile(macros)
    used = area_per_tile(cells)
    shown = free > 0.3 * tile_area
    density = numpy.where(shown, used / numpy.maximum(free, 1e-9), 0.0)

    picture = Picture()
    bins = numpy.clip((density * 10).astype(int), 0, 9)
    layers = [picture.layer(fill) for fill in DENSITY_COLOURS]
    for row in range(rows):
        for column in range(columns):
            if shown[row, column]:
                layers[bins[row, column]].insert(pya.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]))
    die, _ = draw_outlines(picture, block, dbu)
    draw_macro_labels(picture, block, dbu)

    # Colour bar
    values = density[shown]
    labels = picture.layer("#000000", width=0)
    step = 15.0
    top = die.bottom - 12.0
    for index, fill in enumerate(DENSITY_COLOURS):
        left = die.left + index * step
        picture.layer(fill, "#606060").insert(pya.DBox(left, top - 6.0, left + step, top))
        picture.text(labels, f"{10 * index}", left, top - 9.5, 3.2)
    picture.text(labels, "100%", die.left + 10 * step, top - 9.5, 3.2)
    right = die.left + 10 * step + 20.0
    picture.text(labels, f"{values.size} tiles: mean {100 * values.mean():.0f}%, max {100 * values.max():.0f}%, "
                 f"above 80%: {int((values > 0.8).sum())}", right, top - 3.0, 3.2, align="left")
    picture.text(labels, "Fill cells left out; tiles mostly under a macro left blank", right, top - 9.5, 3.2, align="left")
    title(picture, die, f"{block.getName()}  {database_path}  cell area per {tile:g} um tile")
    picture.save(png, view_box(die, legend_height=16.0))
    print(f"Density picture: {png} ({values.size} tiles of {tile:g} um, mean {100 * values.mean():.1f}%, "
          f"max {100 * values.max():.1f}%, above 80%: {int((values > 0.8).sum())})")


def main(arguments):
    density = "--density" in arguments
    arguments = [argument for argument in arguments if argument != "--density"]
    database_path, png = arguments[0], arguments[1]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    if density:
        density_picture(block, database_path, png, float(arguments[2]) if len(arguments) > 2 else 5.0)
    else:
        unit_picture(block, database_path, png)


main(sys.argv[1:])
