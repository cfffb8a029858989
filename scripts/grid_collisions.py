#!/usr/bin/env python3
"""Signal shapes on M5 to M7 that overlap or crowd the supply grid of a routed database.

openroad -python -no_init -exit scripts/grid_collisions.py, with MWD_DB naming the database.
MWD_LAYERS can name other layers; below M5 the via boxes are only approximated.
"""
import os
import sys
from collections import defaultdict

import odb

database = os.environ.get("MWD_DB", "")
if not os.path.isfile(database):
    print(f"FAIL MWD_DB names no file: {database!r}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
layers = os.environ.get("MWD_LAYERS", "M5 M6 M7").split()
spacing = {name: tech.findLayer(name).getSpacing() for name in layers}
bucket = 2 * dbu


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


# supply shapes by layer, in 2 um buckets
index = {name: defaultdict(list) for name in layers}
supply_shapes = defaultdict(int)
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                targets = via_layers(via)
            else:
                targets = (box.getTechLayer().getName(),)
            for layer in targets:
                if layer not in index:
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), name)
                supply_shapes[layer] += 1
                for column in range(rect[0] // bucket, rect[2] // bucket + 1):
                    for row in range(rect[1] // bucket, rect[3] // bucket + 1):
                        index[layer][(column, row)].append(rect)

# signal shapes
checked = defaultdict(int)
hits = defaultdict(int)
nets_hit = defaultdict(set)
examples = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                targets = via_layers(via)
            else:
                targets = (shape.getTechLayer().getName(),)
            for layer in targets:
                if layer not in index:
                    continue
                checked[layer] += 1
                gap = spacing[layer]
                x0, y0, x1, y1 = shape.xMin() - gap, shape.yMin() - gap, shape.xMax() + gap, shape.yMax() + gap
                found = False
                for column in range(x0 // bucket, x1 // bucket + 1):
                    for row in range(y0 // bucket, y1 // bucket + 1):
                        for rect in index[layer].get((column, row), ()):
                            if rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]:
                                found = True
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    hits[layer] += 1
                    nets_hit[layer].add(net.getName())
                    if len(examples) < 5:
                        examples.append(f"{net.getName()} on {layer} at ({shape.xMin() / dbu:.3f}, {shape.yMin() / dbu:.3f})")

for layer in layers:
    print(f"{layer}: {supply_shapes[layer]} supply shapes, {checked[layer]} signal shapes checked, "
          f"{hits[layer]} too close in {len(nets_hit[layer])} nets")
for example in examples:
    print(f"  e.g. {example}")
total = sum(hits.values())
print(f"collisions: {total} signal shapes on {layers[0]} to {layers[-1]} overlap or crowd the supply grid")
if sum(checked.values()) == 0:
    print("FAIL no signal shape was found on the layers checked")
    sys.exit(1)
if total:
    print("FAIL the grid needs a new route")
    sys.exit(1)
