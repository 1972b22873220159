# ==============================================================================
# congestion_map.py  Global-route track use by gcell as a PNG picture
# ==============================================================================

import bisect
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


if len(sys.argv) != 6:
    fail("arguments are GCELL_REPORT SEGMENTS CONGESTION_REPORT DEF PNG")
gcell_path, segment_path, report_path, def_path, png_path = sys.argv[1:6]
cell_pixels = 3

# ------------------------------------------------------------------------------
# Gcell grid
# ------------------------------------------------------------------------------

lines = read_lines(gcell_path)


def header(index, key):
    if index >= len(lines) or lines[index].split()[:1] != [key]:
        fail(f"{gcell_path}:{index + 1}: no '{key}' line")
    return lines[index].split()[1:]


try:
    units = float(header(0, "units")[0])
    x_edges = [round(float(value)) for value in header(1, "x_edges")]
    y_edges = [round(float(value)) for value in header(2, "y_edges")]
    layers = [field.split(":") for field in header(3, "layers")]
    columns, rows = (int(value) for value in header(4, "gcells"))
except (ValueError, IndexError):
    fail(f"{gcell_path}: unreadable header")
if columns * rows == 0:
    fail(f"{gcell_path}: no gcells")
if len(x_edges) != columns + 1 or len(y_edges) != rows + 1:
    fail(f"{gcell_path}: {len(x_edges)} x and {len(y_edges)} y edges for {columns} x {rows} gcells")
if x_edges != sorted(set(x_edges)) or y_edges != sorted(set(y_edges)):
    fail(f"{gcell_path}: gcell edges not in rising order")
if not layers or any(len(layer) != 2 or layer[1] not in ("HORIZONTAL", "VERTICAL") for layer in layers):
    fail(f"{gcell_path}: layers must be NAME:HORIZONTAL or NAME:VERTICAL")
direction = dict(layers)
heading = ["x", "y"] + [f"{name}_{kind}" for name, _ in layers for kind in ("capacity", "usage")]
if header(5, "x") != heading[1:]:
    fail(f"{gcell_path}:6: columns are not {' '.join(heading)}")

# Tracks left after blockages, adjustments and wires, by direction
count = columns * rows
spare = {"HORIZONTAL": [0.0] * count, "VERTICAL": [0.0] * count}
seen = bytearray(count)
table = lines[6:]
if not table:
    fail(f"{gcell_path}: no gcells")
for number, line in enumerate(table, 7):
    fields = line.split()
    if len(fields) != len(heading):
        fail(f"{gcell_path}:{number}: {len(fields)} fields, not {len(heading)}")
    try:
        x, y = int(fields[0]), int(fields[1])
        values = [float(value) for value in fields[2:]]
    except ValueError:
        fail(f"{gcell_path}:{number}: not a number")
    if not (0 <= x < columns and 0 <= y < rows) or seen[y * columns + x]:
        fail(f"{gcell_path}:{number}: gcell {x} {y} outside the grid or repeated")
    index = y * columns + x
    seen[index] = 1
    for (_, layer_direction), capacity, usage in zip(layers, values[0::2], values[1::2]):
        spare[layer_direction][index] += capacity - usage
if len(table) != count:
    fail(f"{gcell_path}: {len(table)} gcells, not {count}")

# ------------------------------------------------------------------------------
# Wires by gcell edge
# ------------------------------------------------------------------------------

# A wire crossing the edge from gcell k to k + 1 is counted at gcell k, as the
# grid and the congestion markers count it
wires = {"HORIZONTAL": [0] * count, "VERTICAL": [0] * count}
segments = 0
for number, line in enumerate(read_lines(segment_path), 1):
    fields = line.split()
    if len(fields) == 1:
        continue
    if len(fields) != 6:
        fail(f"{segment_path}:{number}: not a net, a bracket or a segment")
    try:
        x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
    except ValueError:
        fail(f"{segment_path}:{number}: not a number")
    layer = fields[2]
    if layer != fields[5] or (x1 == x2 and y1 == y2):
        continue
    if layer not in direction:
        fail(f"{segment_path}:{number}: wire on {layer}, which the gcell report lacks")
    column1 = bisect.bisect_right(x_edges, x1) - 1
    column2 = bisect.bisect_right(x_edges, x2) - 1
    row1 = bisect.bisect_right(y_edges, y1) - 1
    row2 = bisect.bisect_right(y_edges, y2) - 1
    if not all(0 <= column < columns for column in (column1, column2)) or \
            not all(0 <= row < rows for row in (row1, row2)):
        fail(f"{segment_path}:{number}: segment outside the grid")
    if direction[layer] == "HORIZONTAL" and row1 == row2:
        for column in range(min(column1, column2), max(column1, column2)):
            wires["HORIZONTAL"][row1 * columns + column] += 1
    elif direction[layer] == "VERTICAL" and column1 == column2:
        for row in range(min(row1, row2), max(row1, row2)):
            wires["VERTICAL"][row * columns + column1] += 1
    else:
        fail(f"{segment_path}:{number}: segment across the direction of {layer}")
    segments += 1
if segments == 0:
    fail(f"{segment_path}: no wire segments")

# ------------------------------------------------------------------------------
# Share of free tracks by gcell
# ------------------------------------------------------------------------------

# Tracks are summed over the layers of each direction, as the router counts
# overflow, and the worse direction is drawn. A direction with no free track
# and no wire has no share.
share = [None] * count
grid_overflow = 0
for index in range(count):
    for layer_direction in ("HORIZONTAL", "VERTICAL"):
        used = wires[layer_direction][index]
        free = spare[layer_direction][index] + used
        if free > 0:
            value = used / free
        elif used > 0:
            value = float("inf")
        else:
            continue
        if value > 1:
            grid_overflow += 1
        if share[index] is None or value > share[index]:
            share[index] = value

# ------------------------------------------------------------------------------
# Overflow markers
# ------------------------------------------------------------------------------

report_lines = read_lines(report_path)
text = "\n".join(report_lines)
markers = []
if [line.strip() for line in report_lines if line.strip()] != ["no gcell edge over capacity"]:
    blocks = text.split("violation type:")
    if len(blocks) < 2 or blocks[0].strip():
        fail(f"{report_path}: neither markers nor 'no gcell edge over capacity'")
    for block in blocks[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        if not box or not load:
            fail(f"{report_path}: a marker without its box or load")
        markers.append([round(float(value) * units) for value in box.groups()])

# ------------------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------------------

# Macro sizes, um
sizes = {
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_128x64": (16.72, 21.6),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeram7_64x28": (14.63, 6.0),
    "fakeregfile_64x64": (8.36, 28.0),
}

macros = []
die = None
in_components = False
for line in read_lines(def_path):
    if line.startswith("DIEAREA"):
        die = [int(value) for value in re.findall(r"-?\d+", line)]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*-\s+\S+\s+(fake\S+).*?\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
        if match:
            if match.group(1) not in sizes:
                fail(f"{def_path}: no size for macro {match.group(1)}")
            width, height = sizes[match.group(1)]
            x, y = int(match.group(2)), int(match.group(3))
            macros.append((x, y, x + round(width * units), y + round(height * units)))
if die is None:
    fail(f"no die area in {def_path}")
if [die[2], die[3]] != [x_edges[-1], y_edges[-1]]:
    fail(f"die of {def_path} ends at {die[2]} {die[3]}, the gcells at {x_edges[-1]} {y_edges[-1]}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

background = (24, 24, 32)
bands = [
    ("<50%", background),
    ("50%", (40, 90, 190)),
    ("75%", (40, 170, 90)),
    ("90%", (240, 200, 0)),
    ("100%", (230, 40, 30)),
    (">100%", (255, 0, 255)),
]
marker_colour = (255, 255, 255)
macro_colour = (170, 170, 180)


def band(value):
    if value is None or value < 0.5:
        return 0
    if value > 1:
        return 5
    if value == 1:
        return 4
    return 3 if value >= 0.9 else 2 if value >= 0.75 else 1


width = columns * cell_pixels
map_height = rows * cell_pixels
height = map_height + 64
pixels = bytearray(bytes((16, 16, 20)) * width * height)

swatches = [bytes(colour) * cell_pixels for _, colour in bands]
for row in range(rows):
    line = b"".join(swatches[band(share[row * columns + column])] for column in range(columns))
    for repeat in range(cell_pixels):
        top = ((rows - 1 - row) * cell_pixels + repeat) * width * 3
        pixels[top:top + width * 3] = line


def to_pixels(value, edges):
    cell = min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)
    return round((cell + (value - edges[cell]) / (edges[cell + 1] - edges[cell])) * cell_pixels)


def fill(x0, y0, x1, y1, colour):
    for py in range(max(0, y0), min(height, y1)):
        for px in range(max(0, x0), min(width, x1)):
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)


def outline(x0, y0, x1, y1, colour, thickness):
    fill(x0, y0, x1, y0 + thickness, colour)
    fill(x0, y1 - thickness, x1, y1, colour)
    fill(x0, y0, x0 + thickness, y1, colour)
    fill(x1 - thickness, y0, x1, y1, colour)


def box_pixels(box):
    x0, y0, x1, y1 = box
    return (to_pixels(x0, x_edges), map_height - to_pixels(y1, y_edges),
            to_pixels(x1, x_edges), map_height - to_pixels(y0, y_edges))


for macro in macros:
    outline(*box_pixels(macro), macro_colour, 1)

# Markers are one gcell, so the ring is drawn well outside it
for marker in markers:
    x0, y0, x1, y1 = box_pixels(marker)
    outline(x0 - 5, y0 - 5, x1 + 5, y1 + 5, marker_colour, 2)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# 5 x 7 glyphs, one row of bits a line
font = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "<": (0x02, 0x04, 0x08, 0x10, 0x08, 0x04, 0x02),
    ">": (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    " ": (0x00,) * 7,
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
}
glyph_scale = 2
text_colour = (230, 230, 230)


def write(x, y, text):
    for character in text:
        for line, bits in enumerate(font[character]):
            for bit in range(5):
                if bits & (0x10 >> bit):
                    fill(x + bit * glyph_scale, y + line * glyph_scale,
                         x + (bit + 1) * glyph_scale, y + (line + 1) * glyph_scale, text_colour)
        x += 6 * glyph_scale
    return x


x = 12
top = map_height + 10
for label, colour in bands:
    fill(x, top, x + 18, top + 14, colour)
    outline(x, top, x + 18, top + 14, text_colour, 1)
    x = write(x + 26, top, label) + 20
outline(x, top - 2, x + 18, top + 16, marker_colour, 2)
x = write(x + 26, top, "OVERFLOW") + 20
outline(x, top, x + 18, top + 14, macro_colour, 1)
write(x + 26, top, "MACRO")
write(12, top + 26, "WIRES / FREE TRACKS, WORSE DIRECTION")

rows_data = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
    png.write(chunk(b"IEND", b""))

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

shares = [value for value in share if value is not None]
worst = max(shares) if shares else 0.0
at_least = {limit: sum(value >= limit for value in shares) for limit in (0.5, 0.75, 0.9, 1.0)}
print(f"congestion_map: {columns} x {rows} gcells, most used {100 * worst:.1f}%")
print("congestion_map: gcells at or over " + ", ".join(
    f"{100 * limit:.0f}% {number}" for limit, number in at_least.items()))
print(f"congestion_map: gcells over 90% {sum(value > 0.9 for value in shares)}, "
      f"over 100% {sum(value > 1 for value in shares)}")
print(f"congestion_map: gcell edges over capacity {len(markers)} in the report, {grid_overflow} in the grid")
print(f"congestion_map: {len(macros)} macros, {png_path}")
