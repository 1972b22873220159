# ==============================================================================
# congestion_map.py  Global-route overflow map as a PNG picture
# ==============================================================================

import re
import struct
import sys
import zlib

report_path, def_path, png_path = sys.argv[1:4]
scale = 4  # pixels per um

# ------------------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------------------

die = None
macros = []
units = 1000.0
with open(def_path) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(fake\S+).*?\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
            if match:
                macros.append((match.group(1), float(match.group(2)) / units,
                               float(match.group(3)) / units))
if die is None:
    sys.exit(f"congestion_map: no die area in {def_path}")

# Macro sizes, um
sizes = {
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_128x64": (16.72, 21.6),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeram7_64x28": (14.63, 6.0),
    "fakeregfile_64x64": (8.36, 28.0),
}

# ------------------------------------------------------------------------------
# Overflow by gcell edge
# ------------------------------------------------------------------------------

width = int(die[0] * scale) + 1
height = int(die[1] * scale) + 1
overflow = [[0.0] * width for _ in range(height)]
edges = 0
with open(report_path) as report:
    text = report.read()
for block in text.split("violation type:")[1:]:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    load = re.search(r"capacity:(\d+) usage:(\d+)", block)
    if not box or not load:
        sys.exit("congestion_map: a violation without its box or load")
    edges += 1
    excess = int(load.group(2)) - int(load.group(1))
    x0, y0, x1, y1 = (float(v) for v in box.groups())
    for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            overflow[y][x] = max(overflow[y][x], excess)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

pixels = [[(24, 24, 32)] * width for _ in range(height)]
for name, x, y in macros:
    w, h = sizes.get(name, (0, 0))
    for py in range(int(y * scale), min(height, int((y + h) * scale))):
        for px in range(int(x * scale), min(width, int((x + w) * scale))):
            pixels[py][px] = (70, 110, 70)
for py in range(height):
    for px in range(width):
        if overflow[py][px] > 0:
            level = min(1.0, overflow[py][px] / 8.0)
            pixels[py][px] = (255, int(200 * (1 - level)), 0)

rows = b"".join(
    b"\x00" + bytes(value for pixel in pixels[height - 1 - row] for value in pixel)
    for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion_map: {edges} gcell edges over capacity, {len(macros)} macros, {png_path}")
