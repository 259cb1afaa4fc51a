# placed layout of one level for the run records:
# LEVEL=... REVISION=... openroad -python -no_init -exit flow/lib/picture.py
import os
import struct
import zlib

import odb

level = os.environ["LEVEL"]
revision = os.environ["REVISION"].lower()
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(root, "build", level, revision, "place.odb"))
block = database.getChip().getBlock()
die = block.getDieArea()

longest = 1400
scale = longest / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    px0 = max(0, int((x0 - die.xMin()) * scale))
    px1 = min(width - 1, max(px0, int((x1 - die.xMin()) * scale)))
    py0 = max(0, int((die.yMax() - y1) * scale))
    py1 = min(height - 1, max(py0, int((die.yMax() - y0) * scale)))
    run = bytes(colour) * (px1 - px0 + 1)
    for row in range(py0, py1 + 1):
        pixels[row][3 * px0:3 * (px1 + 1)] = run


def frame(x0, y0, x1, y1, colour, thickness):
    line = thickness / scale
    fill(x0, y0, x1, y0 + line, colour)
    fill(x0, y1 - line, x1, y1, colour)
    fill(x0, y0, x0 + line, y1, colour)
    fill(x1 - line, y0, x1, y1, colour)


cell_colour = (150, 170, 195)
macro_colour = (40, 60, 140)
partition_colour = (215, 235, 215)
keepout_colour = (245, 215, 90)
pin_colour = (210, 30, 30)
fence_colours = [(230, 120, 40), (150, 60, 170)]
fences = {group.getName(): fence_colours[index % len(fence_colours)] for index, group in enumerate(block.getGroups())}

for blockage in block.getBlockages():
    if blockage.isSoft():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), keepout_colour)
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock() and master.getName().startswith("are_"):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), partition_colour)
        frame(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (30, 90, 30), 2)
    elif master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), macro_colour)
    elif inst.getGroup() is not None:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), fences[inst.getGroup().getName()])
    else:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), cell_colour)
frame(die.xMin(), die.yMin(), die.xMax(), die.yMax(), (0, 0, 0), 2)
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            cx = (box.xMin() + box.xMax()) // 2
            cy = (box.yMin() + box.yMax()) // 2
            half = 2.5 / scale
            fill(cx - half, cy - half, cx + half, cy + half, pin_colour)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
picture = os.path.join(root, "runs", "place", f"{level}-{revision}.png")
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data)
        handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print("wrote", picture)
