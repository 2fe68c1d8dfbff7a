# Routed length by layer, loads and vias of each ck_core spine net (openroad -python)
#
# usage: openroad -python -exit spine_wires.py DATABASE.odb

import collections
import re
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: spine_wires.py DATABASE.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
found = 0
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for net in block.getNets():
    name = net.getName()
    if not re.match(r'ck_core_(strip_)?spine(_\d)*(_repeater_1)?_net$', name):
        continue
    found += 1
    wire = net.getWire()
    if wire is None:
        print(f"{name:42s} no wire")
        continue
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    length = collections.Counter()
    vias = 0
    layer = None
    last = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = dec.getLayer().getName()
            last = None
        elif op == odb.dbWireDecoder.POINT or op == odb.dbWireDecoder.POINT_EXT:
            x, y = dec.getPoint()[:2]
            if last is not None:
                length[layer] += (abs(x-last[0]) + abs(y-last[1])) / dbu
            last = (x, y)
        elif op == odb.dbWireDecoder.VIA or op == odb.dbWireDecoder.TECH_VIA:
            vias += 1
            layer = dec.getLayer().getName()
    loads = len(net.getITerms()) - 1
    total = sum(length.values())
    layers = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(length.items()))
    print(f"{name:42s} loads {loads:3d} total {total:7.1f} um  {layers}  vias {vias}")
if found == 0:
    sys.exit("ERROR no ck_core spine net found")
