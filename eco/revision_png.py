"""Draws the wires of the revision's routed nets over the cells around them, as a PNG.

openroad -python -exit -no_splash eco/revision_png.py DB.odb NETS.txt OUT.png [WIDTH]
"""
import struct
import sys
import zlib

import odb

LAYERS = {"Metal1": (120, 120, 120), "Metal2": (220, 40, 40), "Metal3": (30, 150, 30), "Metal4": (40, 60, 220),
          "Metal5": (200, 130, 0)}
CELL = (225, 225, 225)
SPARE = (255, 170, 60)
FLOP = (60, 170, 220)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2]) as stream:
    names = [line.strip() for line in stream if line.strip()]
nets = [block.findNet(name) for name in names]
if not names or None in nets:
    sys.exit(f"nets not found in {sys.argv[1]}: {[name for name, net in zip(names, nets) if net is None]}")

# wire shapes of the listed nets, and the window around them
shapes = []
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        item = odb.dbWirePathShape()
        while iterator.getNextShape(item):
            if not item.shape.isVia():
                shapes.append((item.shape.getTechLayer().getName(), item.shape.getBox()))
if not shapes:
    sys.exit("the listed nets have no wires")
margin = 20 * block.getDbUnitsPerMicron()
left = min(box.xMin() for layer, box in shapes) - margin
bottom = min(box.yMin() for layer, box in shapes) - margin
right = max(box.xMax() for layer, box in shapes) + margin
top = max(box.yMax() for layer, box in shapes) + margin
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
scale = width / (right - left)
height = int((top - bottom) * scale) + 1
image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def box(rect, color, filled=True, grow=0):
    x0, x1 = int((rect.xMin() - left) * scale) - grow, int((rect.xMax() - left) * scale) + grow
    y0, y1 = int((rect.yMin() - bottom) * scale) - grow, int((rect.yMax() - bottom) * scale) + grow
    for y in range(max(y0, 0), min(y1, height - 1) + 1):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width - 1) + 1):
            if filled or y in (y0, y1) or x in (x0, x1):
                row[3 * x:3 * x + 3] = bytes(color)


# cells in the window, the connected spares and the counters' bit-0 flops
touched = {iterm.getInst().getName() for net in nets for iterm in net.getITerms()}
for inst in block.getInsts():
    bbox = inst.getBBox()
    if bbox.xMax() < left or bbox.xMin() > right or bbox.yMax() < bottom or bbox.yMin() > top:
        continue
    if inst.getMaster().getName().startswith("sg13g2_fill"):
        continue
    name = inst.getName()
    if name.startswith("spare_") and name in touched:
        box(bbox, SPARE)
    elif ".u_count_" in name and "count\\[0\\]" in name and name in touched:
        box(bbox, FLOP)
    else:
        box(bbox, CELL, filled=False)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    for name, shape in shapes:
        if name == layer:
            box(shape, LAYERS[layer], grow=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(row) for row in image)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[3], "wb") as stream:
    stream.write(png)
print(f"{len(shapes)} wire shapes of {len(nets)} nets in a {(right - left) / block.getDbUnitsPerMicron():.0f} x "
      f"{(top - bottom) / block.getDbUnitsPerMicron():.0f} um window, {width} x {height} px")
