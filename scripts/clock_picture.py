# Witham-BTS clock tree picture

import os
import struct
import sys
import zlib

import numpy
import odb
from openroad import Tech, Design

odb_path = os.environ.get("CLOCK_PICTURE_ODB", "build/witham_bts/final/witham_bts.odb")
picture = os.environ.get("CLOCK_PICTURE", "runs/clock_tree.png")
width = 2000


def fail(message):
    print(f"clock picture: FAIL, {message}")
    sys.exit(1)


# Read the database
if not os.path.isfile(odb_path):
    fail(f"cannot read {odb_path}")
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, grow=0):
    x0 = max(0, int((box[0] - die.xMin()) * scale) - grow)
    x1 = min(width, int((box[2] - die.xMin()) * scale) + 1 + grow)
    y0 = max(0, int((box[1] - die.yMin()) * scale) - grow)
    y1 = min(height, int((box[3] - die.yMin()) * scale) + 1 + grow)
    image[height - y1:height - y0, x0:x1] = colour


# Draw the memories, then the clock wires by layer, then the clock cells
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (215, 215, 215))
colours = {"Metal2": (120, 170, 255), "Metal3": (230, 60, 60), "Metal4": (40, 160, 60), "Metal5": (150, 60, 200)}
nets = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    nets += 1
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(segment):
            shape = segment.shape
            if shape.isVia() or segment.layer is None:
                continue
            fill((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                 colours.get(segment.layer.getName(), (90, 90, 90)))
            shapes += 1
buffers = 0
gates = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master == "sg13g2_slgcp_1":
        fill(corners, (255, 150, 0), grow=4)
        gates += 1
    elif master.startswith("sg13g2_buf") and any(
            iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
            for iterm in inst.getITerms() if iterm.isOutputSignal()):
        fill(corners, (0, 0, 0), grow=1)
        buffers += 1
if nets == 0 or shapes == 0:
    fail(f"no routed clock wires in {odb_path}")

# Write the picture as a PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"clock picture: {nets} clock nets, {shapes} wire shapes, {buffers} clock buffers, {gates} clock gates into {picture}")
