# XOR of the base layers of two GDS files, for a metal-only revision
#
#   klayout -b -rd reva=A.gds -rd revb=B.gds -rd tech=KIT/KLayout/asap7.lyt -r scripts/xor_base_layers.py
#
# A metal-only revision may change M2 and above and the vias V1 and above. Every
# other layer found in either file is compared: M1 and all below it, and the
# base layers that the kit numbers above M1 (the threshold-voltage layers and
# the cell boundary), since a cell remastered to another threshold voltage
# differs in those alone. The layer numbers of M2 to M9 and V1 to V9 come from
# the layer map in the kit's technology file.

import os
import re
import sys

import klayout.db as db

# Upper metals and vias
text = open(tech).read()
upper = {int(layer) for layer in re.findall(r"'(?:M[2-9]|V[1-9])(?:\.\w+)? : (\d+)/\d+'", text)}
if not upper:
    print(f"BASE LAYERS FAIL: no layer map for M2 to M9 and V1 to V9 in {tech}")
    sys.exit(1)
names = {}
properties = os.path.splitext(tech)[0] + ".lyp"
if os.path.exists(properties):
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", open(properties).read()):
        names[(int(layer), int(datatype))] = name.strip()

layouts = []
for path in (reva, revb):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu or layouts[0].top_cell().name != layouts[1].top_cell().name:
    print("BASE LAYERS FAIL: the files differ in database unit or top cell")
    sys.exit(1)

# Macros
# The fakeram views have no layout, so their cells stream empty and the XOR
# cannot see them. Their placements are compared instead.
placements = []
for layout in layouts:
    placements.append(sorted((instance.cell.name, str(instance.cplx_trans))
                             for instance in layout.top_cell().each_inst() if instance.cell.is_empty()))
if not placements[0] or placements[0] != placements[1]:
    print(f"BASE LAYERS FAIL: macro placements differ ({len(placements[0])} in A, {len(placements[1])} in B, "
          f"{len(set(placements[0]) ^ set(placements[1]))} not in both)")
    sys.exit(1)
print(f"Macros: {len(placements[0])} placements identical")

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in upper:
            layers.add((info.layer, info.datatype))

# Deep mode keeps the hierarchy, so the million placed cells are compared
# once per master and placement rather than shape by shape.
store = db.DeepShapeStore()
store.threads = 4
failed = 0
print(f"Comparing {len(layers)} layers; M2 to M9 and V1 to V9 ({', '.join(map(str, sorted(upper)))}) left out")
for layer, datatype in sorted(layers):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = 0 if difference.is_empty() else difference.count()
    failed += count > 0
    print(f"  {layer:3d}/{datatype:<3d} {names.get((layer, datatype), ''):<18s} "
          f"shapes {regions[0].count():>9d} / {regions[1].count():>9d}  xor {count}")

if failed:
    print(f"BASE LAYERS FAIL: {failed} of {len(layers)} layers differ")
    sys.exit(1)
print(f"BASE LAYERS PASS: {len(layers)} layers identical")
