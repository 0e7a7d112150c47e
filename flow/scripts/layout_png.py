# Small placement picture of a level: macros, cells by unit, spares, keep-out and pins.
# Run in openroad -python: layout_png.py DATABASE OUTPUT.png [WIDTH]
import struct
import sys
import zlib

import odb

UNIT_COLORS = [
    ("spare_", (220, 30, 30)),
    ("u_requantizer", (240, 150, 20)),
    ("gen_lane", (60, 120, 220)),
    ("u_inputs", (40, 170, 90)),
    ("u_bias", (150, 90, 200)),
    ("u_view_unit", (240, 150, 20)),
    ("u_parser", (60, 120, 220)),
    ("u_ingress", (40, 170, 90)),
    ("u_weight_store", (150, 90, 200)),
    ("u_sequencer", (20, 170, 190)),
    ("u_gbuf_fill", (200, 200, 40)),
    ("u_stream_slice", (40, 170, 90)),
    ("u_distribution", (60, 120, 220)),
    ("u_quad_collector", (20, 170, 190)),
    ("u_rgba_pack", (240, 150, 20)),
    ("u_color_buffer", (150, 90, 200)),
    ("u_flush", (200, 200, 40)),
    ("u_axi_master", (40, 170, 90)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
KEEPOUT = (255, 200, 200)
PIN = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, color, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                index = (y * width + x) * 3
                pixels[index:index + 3] = bytes(color)

    for blockage in block.getBlockages():
        fill(blockage.getBBox(), KEEPOUT)
    spares = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)
            continue
        name = inst.getName()
        color = next((c for prefix, c in UNIT_COLORS if prefix in name), OTHER)
        if name.startswith("spare_"):
            spares.append(inst.getBBox())
        else:
            fill(inst.getBBox(), color)
    for box in spares:
        fill(box, UNIT_COLORS[0][1])
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), (0, 0, 0), outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, PIN)
    write_png(output, width, height, pixels)


main()
