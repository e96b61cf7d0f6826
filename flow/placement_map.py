import os
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

# Unit colours, matched on the first level of the instance name
UNITS = [
    ("u_event_queue", (230, 159, 0)),
    ("u_ack_tracker", (240, 200, 60)),
    ("u_context_cache", (213, 94, 0)),
    ("u_post_ingress", (0, 114, 178)),
    ("u_free_list", (86, 180, 233)),
    ("u_record_pool", (120, 160, 220)),
    ("u_pending_map", (204, 121, 167)),
    ("u_walker", (0, 158, 115)),
    ("u_completion_formatter", (150, 90, 200)),
    ("u_doorbell", (0, 114, 178)),
    ("u_decoder", (230, 159, 0)),
    ("u_error", (213, 94, 0)),
    ("u_response", (204, 121, 167)),
    ("u_lanes", (150, 90, 200)),
]
OTHER = (110, 110, 110)
MACRO = (40, 40, 40)
BLOCK = (225, 225, 225)
TAP = (200, 200, 200)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix) or f"{prefix}." in name or f"{prefix}/" in name:
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


database = sys.argv[1]
png = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))
pixels = np.full((height, width, 3), 255, dtype=np.uint8)


def paint(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    y0 = max(0, y0)
    if outline:
        pixels[y0:y1, x0:x0 + 1] = colour
        pixels[y0:y1, x1 - 1:x1] = colour
        pixels[y0:y0 + 1, x0:x1] = colour
        pixels[y1 - 1:y1, x0:x1] = colour
    else:
        pixels[y0:y1, x0:x1] = colour


# A placed slice database, if given, is drawn into every slice instance.
inner = None
if len(sys.argv) > 4:
    inner_db = odb.dbDatabase.create()
    odb.read_db(inner_db, sys.argv[4])
    inner = inner_db.getChip().getBlock()


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.box = (x0, y0, x1, y1)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def paint_inside(instance):
    outer = instance.getBBox()
    inner_die = inner.getDieArea()
    mirrored = instance.getOrient() in ("MX", "R180")
    for cell in inner.getInsts():
        if not cell.isPlaced():
            continue
        box = cell.getBBox()
        x0 = box.xMin() - inner_die.xMin() + outer.xMin()
        x1 = box.xMax() - inner_die.xMin() + outer.xMin()
        if mirrored:
            y0 = outer.yMax() - (box.yMax() - inner_die.yMin())
            y1 = outer.yMax() - (box.yMin() - inner_die.yMin())
        else:
            y0 = box.yMin() - inner_die.yMin() + outer.yMin()
            y1 = box.yMax() - inner_die.yMin() + outer.yMin()
        master = cell.getMaster()
        if master.isBlock():
            colour = MACRO
        elif master.getType() == "CORE_WELLTAP":
            colour = TAP
        else:
            colour = colour_of(cell.getName())
        paint(Box(x0, y0, x1, y1), colour)


# Blocks and macros first, cells over them
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    if master.getName() == "qpe_slice":
        paint(box, BLOCK)
        if inner is not None:
            paint_inside(inst)
        paint(box, (90, 90, 90), outline=True)
    else:
        paint(box, MACRO)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    colour = TAP if master.getType() == "CORE_WELLTAP" else colour_of(inst.getName())
    paint(inst.getBBox(), colour)

paint(die, (0, 0, 0), outline=True)
write_png(png, pixels)
print(f"placement_map: {png} {width} x {height}")
