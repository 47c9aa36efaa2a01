import struct
import sys
import zlib

colours = {
    "die": (40, 40, 40), "core": (20, 20, 20), "blockage": (120, 40, 40), "tap": (90, 90, 90),
    "cell": (60, 120, 200), "flop": (80, 190, 80), "macro": (210, 160, 50), "pin": (255, 255, 255),
}
shapes_file, image_file = sys.argv[1:3]
width = 1800

shapes = []
with open(shapes_file) as text:
    for line in text:
        kind, *corners = line.split()
        shapes.append((kind, *map(int, corners)))
die = next(shape for shape in shapes if shape[0] == "die")
scale = (width - 1) / (die[3] - die[1])
height = int((die[4] - die[2]) * scale) + 1
pixels = [bytearray(width * 3) for _ in range(height)]

for kind in colours:
    colour = bytes(colours[kind])
    for name, x0, y0, x1, y1 in shapes:
        if name != kind:
            continue
        left, right = int((x0 - die[1]) * scale), max(int((x1 - die[1]) * scale), int((x0 - die[1]) * scale) + 1)
        low, high = int((y0 - die[2]) * scale), max(int((y1 - die[2]) * scale), int((y0 - die[2]) * scale) + 1)
        if kind == "pin":
            left, right, low, high = left - 2, right + 2, low - 2, high + 2
        left, right = max(left, 0), min(right, width)
        for row in range(max(low, 0), min(high, height)):
            pixels[height - 1 - row][left * 3:right * 3] = colour * (right - left)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(image_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for tag, data in chunks:
        png.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data)))
