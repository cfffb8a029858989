# Top view of a placed mwd database as a PNG
# openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 4
COLOURS = {
    "die": (255, 255, 255),
    "core": (236, 236, 236),
    "blockage": (255, 236, 170),
    "macro": (70, 110, 190),
    "halo": (180, 200, 235),
    "logic": (120, 120, 120),
    "flop": (40, 150, 60),
    "falling": (200, 60, 160),
    "buffer": (230, 140, 30),
    "tap": (200, 200, 200),
    "west": (200, 30, 30),
    "east": (30, 30, 200),
    "south": (120, 0, 160),
}


def main(database, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * PIXELS_PER_UM) + 1
    height = int(die.dy() / dbu * PIXELS_PER_UM) + 1
    image = [[COLOURS["die"]] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x1 = int(box[0] / dbu * PIXELS_PER_UM)
        y1 = int(box[1] / dbu * PIXELS_PER_UM)
        x2 = max(x1, int(box[2] / dbu * PIXELS_PER_UM) - 1)
        y2 = max(y1, int(box[3] / dbu * PIXELS_PER_UM) - 1)
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = image[height - 1 - y]
            for x in range(max(0, x1), min(width, x2 + 1)):
                if not outline or x in (x1, x2) or y in (y1, y2):
                    row[x] = colour

    def corners(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    fill(corners(block.getCoreArea()), COLOURS["core"])
    for blockage in block.getBlockages():
        fill(corners(blockage.getBBox()), COLOURS["blockage"])
    halo = 2 * dbu
    for inst in block.getInsts():
        box = corners(inst.getBBox())
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            fill((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), COLOURS["halo"])
            fill(box, COLOURS["macro"])
        elif name.startswith("TAPCELL"):
            fill(box, COLOURS["tap"])
        elif name.startswith(("SDFL", "DFFL")):
            fill(box, COLOURS["falling"])
        elif name.startswith(("SDF", "DFF")):
            fill(box, COLOURS["flop"])
        elif name.startswith(("BUF", "HB")):
            fill(box, COLOURS["buffer"])
        else:
            fill(box, COLOURS["logic"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = corners(bpin.getBBox())
            if box[0] <= die.xMin():
                colour = COLOURS["west"]
            elif box[2] >= die.xMax():
                colour = COLOURS["east"]
            else:
                colour = COLOURS["south"]
            grow = dbu // 2
            fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), colour)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


main(sys.argv[1], sys.argv[2])
