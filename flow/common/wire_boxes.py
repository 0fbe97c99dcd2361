"""Writes the wire segments of the named nets of a database as boxes.

Run by openroad -python. WIRE_DB names the database, WIRE_NETS a file with one
net name a line, WIRE_OUT the table written: layer, then the box in microns.
Vias are left out. A net that is missing or has no wire stops the script.
"""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["WIRE_DB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
names = [line.strip() for line in open(os.environ["WIRE_NETS"]) if line.strip()]

rows = []
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print(f"wire_boxes: net {name} has no wire in {os.environ['WIRE_DB']}", file=sys.stderr)
        sys.exit(2)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            rows.append((shape.layer.getName(), box.xMin() / unit, box.yMin() / unit,
                         box.xMax() / unit, box.yMax() / unit, name))

with open(os.environ["WIRE_OUT"], "w") as out:
    for row in rows:
        out.write("%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\n" % row)
print(f"wire_boxes: {len(rows)} wire boxes of {len(names)} nets")
