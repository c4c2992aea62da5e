# Spare cells whose connections differ between two databases
#
#   openroad -python -exit scripts/spare_rewire_count.py A.odb B.odb [LIMIT]
#
# Spares are the cells named spare_N_* (flow/spares.tcl), flops included. One
# counts as rewired when any of its pins is on another net in B than in A, by
# name, or open in one of them. The limit is 30 unless given.

import re
import sys

import odb


def connections(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
            continue
        cells[inst.getName()] = (inst.getMaster().getName(), {
            iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else None
            for iterm in inst.getITerms() if not iterm.getSigType() in ("POWER", "GROUND")})
    odb.dbDatabase.destroy(db)
    return cells


reva, revb = sys.argv[1:3]
limit = int(sys.argv[3]) if len(sys.argv) > 3 else 30
cells_a = connections(reva)
cells_b = connections(revb)

if set(cells_a) != set(cells_b):
    print(f"Cells only in A: {len(set(cells_a) - set(cells_b))}, only in B: {len(set(cells_b) - set(cells_a))}")
    print("SPARE REWIRE FAIL: the databases do not hold the same cells")
    sys.exit(1)

spares = []
others = []
for name in sorted(cells_a):
    master, pins_a = cells_a[name]
    pins_b = cells_b[name][1]
    if pins_a == pins_b:
        continue
    changes = ", ".join(f"{pin} {pins_a.get(pin) or '-'} -> {pins_b.get(pin) or '-'}"
                        for pin in sorted(set(pins_a) | set(pins_b)) if pins_a.get(pin) != pins_b.get(pin))
    line = f"  {name:<40} {master:<22} {changes}"
    (spares if re.match(r"spare_\d+_", name) else others).append(line)

print(f"Rewired spare cells ({len(spares)}):")
print("\n".join(spares))
print(f"Other cells with changed connections ({len(others)}):")
print("\n".join(others))
if len(spares) > limit:
    print(f"SPARE REWIRE FAIL: {len(spares)} spares rewired, at most {limit}")
    sys.exit(1)
print(f"SPARE REWIRE PASS: {len(spares)} spares rewired, at most {limit}")
