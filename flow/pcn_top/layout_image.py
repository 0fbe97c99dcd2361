import os
import struct
import zlib

import odb

WIDTH = 1200
BACKGROUND = (255, 255, 255)
COLOURS = {
    "die": (60, 60, 60),
    "tile": (200, 205, 215),
    "ram": (70, 110, 190),
    "VDD": (60, 160, 90),        # spine cells
    "VDD_PRB": (230, 140, 40),   # probe strip cells
    "flop": (20, 90, 50),
    "mesh": (225, 215, 235),
    "pin": (200, 30, 30),
}

# Run in OpenROAD's Python with IMAGE_DB and IMAGE_PNG set.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IMAGE_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = (WIDTH - 1) / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1
pixels = [bytearray(bytes(BACKGROUND) * WIDTH) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, minimum=1):
    left = int((x0 - die.xMin()) * scale)
    right = max(int((x1 - die.xMin()) * scale), left + minimum - 1)
    top = height - 1 - int((y1 - die.yMin()) * scale)
    bottom = height - 1 - int((y0 - die.yMin()) * scale)
    bottom = max(bottom, top + minimum - 1)
    for row in range(max(top, 0), min(bottom, height - 1) + 1):
        line = pixels[row]
        for column in range(max(left, 0), min(right, WIDTH - 1) + 1):
            line[3 * column:3 * column + 3] = bytes(colour)


def frame(box, colour):
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin(), colour)
    fill(box.xMin(), box.yMax(), box.xMax(), box.yMax(), colour)
    fill(box.xMin(), box.yMin(), box.xMin(), box.yMax(), colour)
    fill(box.xMax(), box.yMin(), box.xMax(), box.yMax(), colour)


# MESH
for name in ("VDD", "VDD_PRB", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires() if net else []:
        for box in swire.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() in ("M8", "M9"):
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["mesh"])

# BLOCKS AND CELLS
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.getName() == "pcn_tile":
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["tile"])
        frame(box, COLOURS["die"])
    elif master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["ram"])
    elif inst.isPlaced() and not master.getName().startswith("TAPCELL"):
        power = [it.getNet() for it in inst.getITerms() if it.getSigType() == "POWER"]
        supply = power[0].getName() if power and power[0] else "VDD"
        colour = COLOURS["flop"] if master.getName().startswith(("SDF", "DFF")) else COLOURS.get(supply, COLOURS["VDD"])
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

# PINS
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["pin"], minimum=2)

frame(die, COLOURS["die"])

raw = b"".join(b"\x00" + bytes(line) for line in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(os.environ["IMAGE_PNG"], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        png.write(struct.pack(">I", len(data)) + kind + data)
        png.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"wrote {os.environ['IMAGE_PNG']} ({WIDTH} x {height})")
