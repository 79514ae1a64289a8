"""Usage: python3 scripts/ir_map.py NET.voltage.csv NET SUPPLY_V OUT.png [PADS.txt]

Draws the static drop of one net as a picture, 4 pixels a micron: each instance
pin takes the colour of its drop, from dark blue at none to red at 3% of the
supply and white above it. PADS.txt (net x0 y0 x1 y1 in microns, one a line)
outlines the pads, in black for the net drawn and grey for the other.
"""
import csv
import struct
import sys
import zlib

SCALE = 4

# INPUTS
voltage_file, net, supply, png_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
points = []
with open(voltage_file) as stream:
    for row in csv.DictReader(stream):
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"FAIL ir_map: no points in {voltage_file}")
pads = []
if len(sys.argv) > 5:
    with open(sys.argv[5]) as stream:
        for line in stream:
            pad_net, *box = line.split()
            pads.append((pad_net, [float(value) for value in box]))

width = int(max(x for x, _, _ in points) * SCALE) + 2 * SCALE
height = int(max(y for _, y, _ in points) * SCALE) + 2 * SCALE
limit = 0.03 * supply


def colour(drop):
    share = drop / limit
    if share > 1.0:
        return (255, 255, 255)
    share = max(share, 0.0)
    if share < 0.5:
        return (0, int(510 * share), int(191 * (1 - 2 * share) + 64))
    return (int(510 * (share - 0.5)), int(255 * (1 - share) * 2), 0)


# RASTER
worst = {}
for x, y, drop in points:
    key = (int(x * SCALE), int(y * SCALE))
    if drop > worst.get(key, -1.0):
        worst[key] = drop
pixels = [[(24, 24, 24)] * width for _ in range(height)]
for (px, py), drop in worst.items():
    for dy in range(SCALE):
        for dx in range(SCALE):
            if 0 <= py + dy < height and 0 <= px + dx < width:
                pixels[height - 1 - (py + dy)][px + dx] = colour(drop)
for pad_net, (x0, y0, x1, y1) in pads:
    ink = (0, 0, 0) if pad_net == net else (128, 128, 128)
    for px in range(int(x0 * SCALE), int(x1 * SCALE) + 1):
        for py in (int(y0 * SCALE), int(y1 * SCALE)):
            if 0 <= py < height and 0 <= px < width:
                pixels[height - 1 - py][px] = ink
    for py in range(int(y0 * SCALE), int(y1 * SCALE) + 1):
        for px in (int(x0 * SCALE), int(x1 * SCALE)):
            if 0 <= py < height and 0 <= px < width:
                pixels[height - 1 - py][px] = ink

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
worst_drop = max(drop for _, _, drop in points)
print(f"IR MAP {net}: {len(points)} points, worst {worst_drop * 1e3:.1f} mV, {png_file}")
