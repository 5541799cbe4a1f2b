"""Draws a placed csid database as a PNG: the L outline, the macros, and the cells coloured by unit.

Run under OpenROAD's Python: openroad -python -exit scripts/layout_picture.py DATABASE OUTPUT.png
Cells whose names carry no unit (gates that synthesis named itself) are drawn grey.
"""

import struct
import sys
import zlib

import odb

SCALE = 3
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (40, 60, 120)
UNNAMED = (150, 150, 150)
TAP = (200, 200, 200)
UNITS = {
    "u_engine.u_array": (220, 50, 47),
    "u_engine.u_router": (203, 75, 22),
    "u_engine.u_requant": (181, 137, 0),
    "u_engine.u_softmax": (211, 54, 130),
    "u_engine.u_sequencer": (108, 113, 196),
    "u_engine.u_writer": (133, 153, 0),
    "u_config": (38, 139, 210),
    "u_model_loader": (42, 161, 152),
    "u_report_in": (255, 140, 0),
    "u_formatter": (160, 32, 240),
    "u_ring": (0, 100, 0),
    "u_csr": (0, 100, 0),
    "u_abank": (90, 110, 170),
    "u_wbank": (90, 110, 170),
}


def unit_colour(name):
    for prefix, colour in UNITS.items():
        if name.startswith(prefix):
            return colour
    return UNNAMED


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0, y0 = int(box.xMin() / dbu * SCALE), int(box.yMin() / dbu * SCALE)
        x1, y1 = max(x0 + 1, int(box.xMax() / dbu * SCALE)), max(y0 + 1, int(box.yMax() / dbu * SCALE))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            pixels[3 * (row + max(0, x0)):3 * (row + min(width, x1))] = bytes(colour) * (min(width, x1) - max(0, x0))

    for row in block.getRows():
        fill(row.getBBox(), CORE)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getName().startswith("TAPCELL"):
            fill(inst.getBBox(), TAP)
        else:
            fill(inst.getBBox(), unit_colour(inst.getName()))
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main()
