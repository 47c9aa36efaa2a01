import struct
import sys
import zlib

units = [
    ("lane", (230, 75, 65), "partition lanes"),
    ("compactor", (250, 150, 40), "write compactor"),
    ("sequencer", (235, 215, 60), "sequencer"),
    ("fetch", (70, 150, 240), "fetch unit"),
    ("loader", (70, 205, 200), "pointer loader"),
    ("axi", (105, 195, 80), "axi master, writeback"),
    ("ahb", (185, 110, 235), "ahb slave"),
    ("control", (245, 125, 185), "control registers, bist"),
    ("aligner", (205, 165, 120), "record buffer, aligner"),
    ("other", (125, 125, 130), "other"),
]
colours = {key: colour for key, colour, _ in units}
background = (50, 50, 56)
core_colour = (22, 22, 26)
macro_colour = (72, 78, 100)
edge_colour = (150, 155, 175)
blockage_colour = (95, 45, 45)
trunk_colour = (255, 255, 255)
pin_colour = (255, 235, 140)
text_colour = (235, 235, 235)

# 5 by 7 glyphs, one integer per row, the leftmost column in bit 4
glyphs = {
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (30, 17, 17, 17, 17, 17, 30), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    " ": (0, 0, 0, 0, 0, 0, 0), ",": (0, 0, 0, 0, 12, 4, 8),
}

shapes_file, image_file = sys.argv[1:3]
die_width = 1000
text_scale = 3
margin = 7 * text_scale + 14

die = core = None
cells, macros, pins, trunk, gates, blockages = [], [], [], [], [], []
field_counts = {"die": 4, "core": 4, "cell": 5, "macro": 5, "pin": 6, "trunk": 4, "gate": 3, "blockage": 4}
with open(shapes_file) as text:
    for number, line in enumerate(text, 1):
        kind, *fields = line.split()
        if field_counts.get(kind) != len(fields):
            sys.exit(f"{shapes_file}:{number}: cannot read '{line.strip()}'")
        numbers = [int(field) for field in fields[:2 if kind == "gate" else 4]]
        if kind == "die":
            die = numbers
        elif kind == "core":
            core = numbers
        elif kind == "cell":
            cells.append((*numbers, fields[4]))
        elif kind == "macro":
            macros.append((*numbers, fields[4]))
        elif kind == "pin":
            pins.append((*numbers, fields[4], fields[5]))
        elif kind == "trunk":
            trunk.append(numbers)
        elif kind == "gate":
            gates.append(numbers)
        else:
            blockages.append(numbers)
if die is None or core is None or not cells or not pins or not trunk:
    sys.exit(f"{shapes_file}: die, core, cells, pins or clk trunk missing")

scale = (die_width - 1) / (die[2] - die[0])
die_height = int((die[3] - die[1]) * scale) + 1
glyph_height = 7 * text_scale
row_height = glyph_height + 12
entries = [(colour, label) for _, colour, label in units]
entries += [(trunk_colour, "clk trunk to clock gates"), (pin_colour, "clock, reset and scan pins"),
            (blockage_colour, "placement blockages")]
note = "buffers and unnamed logic take the unit of their loads"
legend_rows = (len(entries) + 1) // 2
width = die_width + 2 * margin
height = die_height + 3 * margin + (legend_rows + 1) * row_height
pixels = [bytearray(bytes(background) * width) for _ in range(height)]


def column(x):
    return margin + int((x - die[0]) * scale)


def row(y):
    return margin + die_height - 1 - int((y - die[1]) * scale)


def fill(left, top, right, bottom, colour):
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if right < left:
        return
    span = bytes(colour) * (right - left + 1)
    for number in range(top, bottom + 1):
        pixels[number][left * 3:(right + 1) * 3] = span


def rectangle(x0, y0, x1, y1, colour):
    fill(column(x0), row(y1), max(column(x1), column(x0)), max(row(y0), row(y1)), colour)


def outline(x0, y0, x1, y1, colour):
    left, right, top, bottom = column(x0), column(x1), row(y1), row(y0)
    fill(left, top, right, top + 1, colour)
    fill(left, bottom - 1, right, bottom, colour)
    fill(left, top, left + 1, bottom, colour)
    fill(right - 1, top, right, bottom, colour)


def line(x0, y0, x1, y1, colour, thickness):
    x0, y0, x1, y1 = column(x0), row(y0), column(x1), row(y1)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        fill(x - thickness // 2, y - thickness // 2, x + thickness // 2, y + thickness // 2, colour)


def write(left, top, words, colour, size=text_scale):
    for character in words.upper():
        for number, bits in enumerate(glyphs[character]):
            for bit in range(5):
                if bits & (16 >> bit):
                    fill(left + bit * size, top + number * size, left + bit * size + size - 1,
                         top + number * size + size - 1, colour)
        left += 6 * size


# floorplan
rectangle(*core, core_colour)
for x0, y0, x1, y1 in blockages:
    rectangle(x0, y0, x1, y1, blockage_colour)
for x0, y0, x1, y1, unit in cells:
    rectangle(x0, y0, x1, y1, colours.get(unit, colours["other"]))

for x0, y0, x1, y1, name in macros:
    rectangle(x0, y0, x1, y1, macro_colour)
    outline(x0, y0, x1, y1, edge_colour)
    label = next(part for part in reversed(name.split(".")) if not part.startswith("u_")).removeprefix("bank_")
    size = text_scale + 1
    label_width = (6 * len(label) - 1) * size
    left = (column(x0) + column(x1)) // 2 - label_width // 2
    top = (row(y0) + row(y1)) // 2 - 7 * size // 2
    if label_width > column(x1) - column(x0):
        top = row(y1) - 7 * size - 8
        fill(left - 3, top - 3, left + label_width + 2, top + 7 * size + 2, background)
    write(left, top, label, text_colour, size)

# clk trunk and the clock gates that it ends at
for x0, y0, x1, y1 in trunk:
    line(x0, y0, x1, y1, trunk_colour, 3)
for x, y in gates:
    fill(column(x) - 4, row(y) - 4, column(x) + 4, row(y) + 4, trunk_colour)

# pins as ticks across the die edge, in the colour of their unit
tick = 9
for x0, y0, x1, y1, name, unit in pins:
    left, right, top, bottom = column(x0), column(x1), row(y1), row(y0)
    if x0 <= die[0] or x1 >= die[2]:
        left, right = (margin - tick, margin + tick) if x0 <= die[0] else (margin + die_width - 1 - tick, margin + die_width - 1 + tick)
        top, bottom = top - 1, bottom + 1
    else:
        top, bottom = (margin - tick, margin + tick) if y1 >= die[3] else (margin + die_height - 1 - tick, margin + die_height - 1 + tick)
        left, right = left - 1, right + 1
    fill(left, top, right, bottom, colours.get(unit, pin_colour))
    if name == "clk":
        label_width = 17 * text_scale
        if top < margin:
            write((left + right) // 2 - label_width // 2, top - glyph_height - 4, "clk", pin_colour)
        elif bottom > margin + die_height:
            write((left + right) // 2 - label_width // 2, bottom + 4, "clk", pin_colour)
        elif left < margin:
            write(left - label_width - 4, (top + bottom) // 2 - glyph_height // 2, "clk", pin_colour)
        else:
            write(right + 4, (top + bottom) // 2 - glyph_height // 2, "clk", pin_colour)

# legend
top = 2 * margin + die_height
for number, (colour, label) in enumerate(entries):
    left = margin + (number // legend_rows) * (die_width // 2)
    y = top + (number % legend_rows) * row_height
    fill(left, y, left + glyph_height - 1, y + glyph_height - 1, colour)
    write(left + glyph_height + 10, y, label, text_colour)
write(margin, top + legend_rows * row_height, note, text_colour)

raw = b"".join(b"\x00" + bytes(pixel_row) for pixel_row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(image_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for tag, data in chunks:
        png.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data)))
