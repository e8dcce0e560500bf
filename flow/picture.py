"""Usage: openroad -python flow/picture.py ODB PNG"""
import os
import struct
import sys
import zlib

from openroad import Design, Tech

odb_file, png_file = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
die = block.getDieArea()

width = 900
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

COLOURS = {
    "core": (236, 236, 236),
    "soft": (250, 236, 180),
    "logic": (150, 150, 150),
    "flop": (60, 110, 200),
    "gate": (220, 40, 40),
    "buffer": (60, 170, 90),
    "macro": (70, 70, 70),
    "macro_edge": (20, 20, 20),
    "pin": (200, 0, 160),
    "spare": (255, 140, 0),
}


def fill(box, colour, outline=None):
    x0 = int((box[0] - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box[2] - die.xMin()) * scale))
    # image rows run from the north edge down
    y0 = height - max(int((box[1] - die.yMin()) * scale) + 1, int((box[3] - die.yMin()) * scale))
    y1 = height - int((box[1] - die.yMin()) * scale)
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            edge = outline and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
            offset = 3 * (y * width + x)
            pixels[offset:offset + 3] = bytes(outline if edge else colour)


def kind(master):
    name = master.getName()
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("TAP", "FILL", "DECAP")):
        return None
    return "logic"


core = block.getCoreArea()
fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), COLOURS["core"])
for blockage in block.getBlockages():
    if blockage.isSoft():
        box = blockage.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), COLOURS["soft"])
for inst in block.getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if inst.getMaster().isBlock():
        fill(rect, COLOURS["macro"], COLOURS["macro_edge"])
        continue
    if not inst.isPlaced():
        continue
    category = kind(inst.getMaster())
    if category:
        fill(rect, COLOURS[category])
# spare clusters, drawn a little larger than they are so that they show
clusters = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        box = inst.getBBox()
        cluster = name.split("_")[1]
        x0, y0, x1, y1 = clusters.get(cluster, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        clusters[cluster] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
grow = int(1.5 / scale)
for x0, y0, x1, y1 in clusters.values():
    fill((x0 - grow, y0 - grow, x1 + grow, y1 + grow), COLOURS["spare"])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        grow = int(1.5 / scale)
        fill((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), COLOURS["pin"])


def chunk(kind_name, data):
    body = kind_name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
