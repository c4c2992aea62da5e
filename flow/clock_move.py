# Registers on the clock tree's upper nets moved onto leaf buffers
#
#   openroad -python -exit flow/clock_move.py IN.odb OUT.odb
#
# The tree builder hung a few registers straight on nets of the tree's upper
# levels, beside the buffers of the next level. Such a net is long, so the
# register sees its slew: at u_window/g_align[1].u_align/aligned[104] 82.4 ps at
# TT against the 60 ps limit for clock pins (run B8, the only clock pin over
# it). Each such register is moved onto the nearest leaf buffer that the same
# net drives, one level down, as the other registers there are; a leaf buffer
# drives registers and load cells only. The upper net and each leaf net that
# takes a register lose their wires, for flow/route_rounds.sh to route again.
# Cells stay where they are.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getName() == "CLK" and master.getName().startswith(REGISTERS)


def tree_buffer(iterm):
    """A buffer of the tree that an input pin belongs to, else None; load cells are no buffers."""
    inst = iterm.getInst()
    if not iterm.isInputSignal() or inst.getName().startswith("clkload"):
        return None
    if not inst.getMaster().getName().startswith(("BUF", "INV")):
        return None
    return inst


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_leaf(inst):
    net = output_net(inst)
    if net is None:
        return False
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(is_register_clock(iterm) or iterm.getInst().getName().startswith("clkload")
                               for iterm in loads)


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


moves = []
for net in block.getNets():
    if net.isSpecial():
        continue
    buffers = [inst for inst in (tree_buffer(iterm) for iterm in net.getITerms()) if inst is not None]
    registers = [iterm for iterm in net.getITerms() if is_register_clock(iterm)]
    if not buffers or not registers:
        continue
    leaves = [inst for inst in buffers if is_leaf(inst)]
    if not leaves:
        sys.exit(f"CLOCK MOVE FAIL: {net.getName()} drives registers and buffers but no leaf buffer")
    for iterm in registers:
        x, y = location(iterm.getInst())
        leaf = min(leaves, key=lambda inst: abs(location(inst)[0] - x) + abs(location(inst)[1] - y))
        moves.append((iterm, net, output_net(leaf), leaf))

cleared = set()
for iterm, upper, leaf_net, leaf in moves:
    x, y = location(iterm.getInst())
    lx, ly = location(leaf)
    dbu = block.getDbUnitsPerMicron()
    print(f"{iterm.getInst().getName()}: {upper.getName()} -> {leaf_net.getName()} "
          f"(leaf {leaf.getName()} {(abs(lx - x) + abs(ly - y)) / dbu:.1f} um away)")
    iterm.disconnect()
    iterm.connect(leaf_net)
    for net in (upper, leaf_net):
        if net.getName() not in cleared and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        cleared.add(net.getName())

odb.write_db(database, target)
print(f"CLOCK MOVE PASS: {len(moves)} registers moved, {len(cleared)} nets to route again, written to {target}")
