"""PNG of a placed block: cell density in blue, macros in grey, pins in red.

Usage: openroad -python flow/image.py ODB PNG WIDTH
"""

import os
import struct
import sys
import zlib

import numpy
import odb


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\0" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    db_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))

    def pixels(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))

    # Cell area per pixel, taps left out
    density = numpy.zeros((height, width))
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst.getBBox())
        elif inst.isPlaced() and master.getType() != "CORE_WELLTAP":
            box = inst.getBBox()
            rows, cols = pixels(box)
            density[rows, cols] += box.getDX() * box.getDY() * scale * scale / max(1, (rows.stop - rows.start) * (cols.stop - cols.start))
    density = numpy.clip(density, 0.0, 1.0)

    rgb = numpy.full((height, width, 3), 255.0)
    for channel, full in enumerate((40, 80, 200)):
        rgb[:, :, channel] = 255 - density * (255 - full)
    for box in macros:
        rows, cols = pixels(box)
        rgb[rows, cols] = (150, 150, 150)
        rgb[rows, cols.start] = rgb[rows, cols.stop - 1] = (60, 60, 60)
        rgb[rows.start, cols] = rgb[rows.stop - 1, cols] = (60, 60, 60)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                rows, cols = pixels(box)
                rgb[max(rows.start - 2, 0):rows.stop + 2, max(cols.start - 2, 0):cols.stop + 2] = (220, 30, 30)
    core = block.getCoreArea()
    rows, cols = pixels(core)
    rgb[rows, cols.start] = rgb[rows, cols.stop - 1] = (0, 0, 0)
    rgb[rows.start, cols] = rgb[rows.stop - 1, cols] = (0, 0, 0)

    write_png(png_path, rgb.astype(numpy.uint8))


if __name__ == "__main__":
    main()
    sys.stdout.flush()
    os._exit(0)
