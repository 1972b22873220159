#!/usr/bin/env python3
# ==============================================================================
# eco_channel.py  ECO cell changes that lie in the channel between the list columns
# ==============================================================================
#
# Usage: eco_channel.py ECO_DIR
#
# Reads the ECO script's list of changed cells (reports/eco_changes.txt) and
# the revision's DEF (6_final.def), and counts the changes by kind over the
# whole design and inside the list channel: between the east edge of list
# data macros 0 and 1 and the west edge of macros 2 and 3, from the bottom of
# macro 1 to the top of macro 0, as placed by flow/macros.tcl. A changed cell
# without a placement in the DEF stops the script.

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco_channel.py ECO_DIR")
eco = sys.argv[1]

component = re.compile(r"^\s+- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
units = None
places = {}
masters = {}
with open(f"{eco}/6_final.def") as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            masters[match.group(1)] = match.group(2)
if units is None:
    sys.exit("eco_channel: the DEF gives no units")

macro = "u_list_cache.g_data\\[{}\\].u_data.u_macro"
size = {"fakeram7_64x256": (33.25, 46.8)}
corners = {}
for index in range(4):
    name = macro.format(index)
    if name not in places:
        sys.exit(f"eco_channel: {name} is not in the DEF")
    x, y = places[name]
    width, height = size[masters[name]]
    corners[index] = (x / units, y / units, x / units + width, y / units + height)
west = max(corners[0][2], corners[1][2])
east = min(corners[2][0], corners[3][0])
south = min(corners[0][1], corners[1][1])
north = max(corners[0][3], corners[1][3])

total = {}
inside = {}
with open(f"{eco}/reports/eco_changes.txt") as changes:
    for line in changes:
        fields = line.split()
        if not fields:
            continue
        name, kind = fields[0], fields[1]
        key = name if name in places else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in places:
            sys.exit(f"eco_channel: changed cell {name} has no placement")
        x, y = (value / units for value in places[key])
        total[kind] = total.get(kind, 0) + 1
        if west <= x <= east and south <= y <= north:
            inside[kind] = inside.get(kind, 0) + 1

print(f"channel x {west:.2f} to {east:.2f} um, y {south:.2f} to {north:.2f} um")
for kind in sorted(total):
    print(f"{kind:16s} {total[kind]:6d} changed, {inside.get(kind, 0):6d} in the channel")
