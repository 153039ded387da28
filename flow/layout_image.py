# Layout picture for the README

import struct
import sys
import zlib

import odb

WIDTH = 800
UNITS = {
    "u_issue0": (70, 110, 200),
    "u_issue1": (40, 150, 140),
    "u_dedup": (200, 120, 40),
    "u_stage": (160, 70, 160),
    "u_btc": (190, 60, 60),
    "u_intake": (230, 170, 60),
}
OTHER = (150, 150, 150)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def unit_color(name):
    for prefix, color in UNITS.items():
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return color
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


database, image = sys.argv[1], sys.argv[2]
print(f"layout_image: reading {database}")
ord_db = odb.dbDatabase.create()
odb.read_db(ord_db, database)
block = ord_db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * WIDTH) for _ in range(height)]


# Paint one box, flipped so that north is up
def paint(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(WIDTH, x1)):
            row[3 * x:3 * x + 3] = bytes(color)


# Paint standard cells by unit, then macros on top
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    paint(inst.getBBox(), unit_color(inst.getName()))
    cells += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), MACRO)

write_png(image, pixels, WIDTH, height)
print(f"layout_image: {cells} cells painted into {image} ({WIDTH} x {height})")
