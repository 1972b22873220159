# ==============================================================================
# eco_metal_moved_wire.py  One held net's wire moved in a DEF copy
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--use", default="SIGNAL", choices=["SIGNAL", "CLOCK"])
parser.add_argument("--layer", default="M3")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.nets) as nets_file:
    changed = {line.strip() for line in nets_file if line.strip()}

# A horizontal or vertical segment, whose first point moves one track across it
segment = re.compile(rf"^(\s+NEW {arguments.layer} \( )(-?\d+) (-?\d+)( \) \( (\S+) (\S+) \)\s*)$")
in_nets = False
name = None
use = None
moved = None
with open(arguments.def_path) as source, open(arguments.out, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and moved is None:
            if line.startswith("    - "):
                name = line.split()[1]
                use = None
            if "+ USE " in line:
                use = line.split("+ USE ")[1].split()[0]
            match = segment.match(line)
            if match and use == arguments.use and name not in changed:
                x, y = int(match.group(2)), int(match.group(3))
                if match.group(5) == "*":
                    line = f"{match.group(1)}{x + 36} {y}{match.group(4)}"
                    line = line.replace(f"( * {match.group(6)} )", f"( {x + 36} {match.group(6)} )")
                else:
                    line = f"{match.group(1)}{x} {y + 36}{match.group(4)}"
                    line = line.replace(f"( {match.group(5)} * )", f"( {match.group(5)} {y + 36} )")
                moved = (name, x, y)
        out.write(line)

if moved is None:
    sys.exit(f"eco_metal_moved_wire: no {arguments.use} net with a {arguments.layer} segment")
print(f"eco_metal_moved_wire: net {moved[0]} has its {arguments.layer} segment at "
      f"({moved[1]}, {moved[2]}) moved by 36 nm")
