# ==============================================================================
# cell_map.py  Cells of a DEF as a PNG picture, some marked
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--mark", required=True, help="regular expression of the marked instances")
parser.add_argument("--nets", help="file of nets whose wiring is drawn, and around which the picture is cut")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"cell_map: {message}")


# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

sizes = {}
for path in arguments.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                           re.S | re.M):
        sizes[macro] = (float(width), float(height))
if not sizes:
    fail("no cell sizes in the LEF files")

# ------------------------------------------------------------------------------
# Components and wiring
# ------------------------------------------------------------------------------

marked = re.compile(arguments.mark)
wanted = set()
if arguments.nets:
    wanted = {line.strip() for line in open(arguments.nets) if line.strip()}

units = None
die = None
cells = []
wires = []
section = None
statement = []
with open(arguments.def_path) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif re.match(r"^(COMPONENTS|NETS) \d+", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no size of {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / units, float(y) / units
                cells.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
            elif wanted:
                name = text.split()[1]
                if name not in wanted or "ROUTED" not in text:
                    continue
                for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                                                text):
                    previous = None
                    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                        point = (previous[0] if x == "*" else float(x) / units,
                                 previous[1] if y == "*" else float(y) / units)
                        if previous:
                            wires.append((layer, previous, point))
                        previous = point
if units is None or die is None:
    fail(f"no units or die area in {arguments.def_path}")
if not cells:
    fail(f"no placed components in {arguments.def_path}")
if wanted and not wires:
    fail("none of the listed nets has wiring")

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

if wanted:
    xs = [x for _, a, b in wires for x in (a[0], b[0])]
    ys = [y for _, a, b in wires for y in (a[1], b[1])]
    left, bottom = min(xs) - 3, min(ys) - 3
    right, top = max(xs) + 3, max(ys) + 3
else:
    left, bottom, right, top = 0.0, 0.0, die[0], die[1]
scale = arguments.scale
width = int((right - left) * scale) + 1
height = int((top - bottom) * scale) + 1
if width * height > 40_000_000:
    fail("picture too large")
pixels = [bytearray(b"\x18\x18\x20" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, border=None):
    px0 = max(0, int((x0 - left) * scale))
    px1 = min(width - 1, int((x1 - left) * scale))
    py0 = max(0, int((y0 - bottom) * scale))
    py1 = min(height - 1, int((y1 - bottom) * scale))
    for py in range(py0, py1 + 1):
        row = pixels[height - 1 - py]
        for px in range(px0, px1 + 1):
            edge = border and (px in (px0, px1) or py in (py0, py1))
            row[3 * px:3 * px + 3] = bytes(border if edge else colour)


# Macros grey, cells dim, marked cells bright, wires by layer
layer_colours = {"M1": (90, 160, 255), "M2": (80, 220, 120), "M3": (255, 200, 60), "M4": (255, 110, 200),
                 "M5": (255, 255, 255), "M6": (255, 60, 60), "M7": (200, 120, 255)}
count = 0
for name, master, x0, y0, x1, y1 in cells:
    if x1 < left or x0 > right or y1 < bottom or y0 > top:
        continue
    if master.startswith("fake"):
        fill(x0, y0, x1, y1, (70, 74, 84))
    elif marked.search(name):
        continue
    elif wanted:
        fill(x0, y0, x1, y1, (40, 46, 60), (75, 85, 105))
    else:
        fill(x0, y0, x1, y1, (38, 44, 70))
for name, master, x0, y0, x1, y1 in cells:
    if marked.search(name) and not (x1 < left or x0 > right or y1 < bottom or y0 > top):
        grow = 0.0 if wanted else 0.5
        fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, (255, 70, 40))
        count += 1
thickness = 0.04
for layer, a, b in wires:
    fill(min(a[0], b[0]) - thickness, min(a[1], b[1]) - thickness, max(a[0], b[0]) + thickness,
         max(a[1], b[1]) + thickness, layer_colours.get(layer, (255, 255, 255)))

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(arguments.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"cell_map: {count} marked cells, {len(wires)} wire segments, {width} x {height} pixels, {arguments.out}")
