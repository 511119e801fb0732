# Picture of a placed database: cells by kind, macros with their pin edge, ports
import os
import re
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(os.environ["RESULTS_DIR"], os.environ["CHECK_ODB"]))
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 1600 / die.dx()
width = 1600
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

colours = {
    "core": (236, 236, 236),
    "logic": (150, 150, 150),
    "flop": (70, 110, 170),
    "buffer": (90, 160, 90),
    "gate": (230, 140, 20),
    "tap": (60, 60, 60),
    "macro": (150, 40, 40),
    "macro pins": (250, 210, 40),
    "port": (0, 0, 0),
    "marker": (220, 0, 0),
}


def paint(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) * scale))
    right = min(width - 1, max(left, int((x1 - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - y1) * scale))
    bottom = min(height - 1, max(top, int((die.yMax() - y0) * scale)))
    for row in range(top, bottom + 1):
        start = (row * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


core = block.getCoreArea()
paint(core.xMin(), core.yMin(), core.xMax(), core.yMax(), colours["core"])

for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    name = master.getName()
    if master.isBlock():
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["macro"])
        # The pins sit on the left edge of the macro, drawn to show its facing
        pin = inst.findITerm("rdata_out[0]").getBBox()
        edge = box.xMin() if pin.xMin() < (box.xMin() + box.xMax()) / 2 else box.xMax() - 800
        paint(edge, box.yMin(), edge + 800, box.yMax(), colours["macro pins"])
        continue
    if name.startswith("FILLER"):
        continue
    if name.startswith(("SDF", "DFF")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "gate"
    elif name.startswith(("BUF", "HB")):
        kind = "buffer"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours[kind])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            paint(shape.xMin() - 300, shape.yMin() - 300, shape.xMax() + 300, shape.yMax() + 300, colours["port"])

# Optional markers from a congestion or DRC report, in red
markers = os.environ.get("MARKERS", "")
if markers:
    units = block.getDbUnitsPerMicron()
    with open(markers) as report:
        boxes = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", report.read())
    for box in boxes:
        x0, y0, x1, y1 = (float(value) * units for value in box)
        paint(x0 - 150, y0 - 150, x1 + 150, y1 + 150, colours["marker"])
    print(f"{len(boxes)} markers from {markers}")

rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PICTURE"], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
