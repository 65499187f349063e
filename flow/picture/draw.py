# Draws the rectangles from dump.tcl into a PNG, cells coloured by the unit that holds them.
import struct
import sys
import zlib

rects_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# UNIT COLOURS
colours = {
    "u_array": (60, 160, 70), "u_feeder": (40, 110, 210), "u_check_acc": (230, 140, 30),
    "u_seq": (140, 60, 180), "u_drain": (210, 40, 40), "u_buffer": (20, 170, 180),
    "u_fill": (20, 170, 180), "u_regs": (140, 60, 180), "u_clk_regs": (140, 60, 180),
    "u_cdc": (230, 140, 30), "u_fault": (120, 80, 40),
}
other = (150, 150, 150)
fill_colour = (228, 228, 228)
macro_colour = (235, 225, 190)
edge_colour = (110, 90, 40)

items = [line.split() for line in open(rects_file)]
die = [float(value) for value in items[0][1:5]]
scale = (width - 20) / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 20
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def paint(x0, y0, x1, y1, colour, frame=False):
    left = int(10 + (x0 - die[0]) * scale)
    right = max(left + 1, int(10 + (x1 - die[0]) * scale))
    top = int(10 + (die[3] - y1) * scale)
    bottom = max(top + 1, int(10 + (die[3] - y0) * scale))
    for y in range(max(0, top), min(height, bottom)):
        row = image[y]
        for x in range(max(0, left), min(width, right)):
            inside = left + 1 < x < right - 2 and top + 1 < y < bottom - 2
            if frame and inside:
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


# DIE, MACROS, CELLS, PORTS
paint(*die, (0, 0, 0), frame=True)
for item in items[1:]:
    if item[0] == "macro":
        box = [float(value) for value in item[1:5]]
        paint(*box, macro_colour)
        paint(*box, edge_colour, frame=True)
for item in items[1:]:
    if item[0] == "fill":
        paint(*[float(value) for value in item[1:5]], fill_colour)
for item in items[1:]:
    if item[0] not in ("die", "macro", "fill", "port"):
        paint(*[float(value) for value in item[1:5]], colours.get(item[0], other))
for item in items[1:]:
    if item[0] == "port":
        x0, y0, x1, y1 = (float(value) for value in item[1:5])
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        paint(middle_x - 0.5, middle_y - 0.5, middle_x + 0.5, middle_y + 0.5, (150, 0, 150))

raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
