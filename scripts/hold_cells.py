# Hold repair cells by stage, from the databases of a chain
#
#   openroad -python -exit scripts/hold_cells.py 4_place.odb 5_cts.odb 6_grt.odb ... 8_final.odb
#
# The resizer names each hold buffer hold<N> in its module, so a stage's hold
# cells are the names that its database has and the one before it lacks.

import re
import sys

import odb

HOLD = re.compile(r"(^|/)hold\d+$")

if len(sys.argv) < 3:
    sys.exit("HOLD CELLS FAIL: give at least two databases in chain order")
previous = None
total = 0
print(f"{'database':40} {'hold cells':>10} {'added':>7} {'removed':>7} {'standard cells':>14}")
for path in sys.argv[1:]:
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"HOLD CELLS FAIL: {path} has no block")
    names = set()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        cells += 1
        if HOLD.search(inst.getName()):
            names.add(inst.getName())
    added = len(names - previous) if previous is not None else 0
    removed = len(previous - names) if previous is not None else 0
    total += added
    print(f"{path[-40:]:40} {len(names):>10} {added:>7} {removed:>7} {cells:>14}")
    previous = names
    odb.dbDatabase.destroy(database)
print(f"HOLD CELLS: {total} added over the chain, {len(previous)} in the last database")
