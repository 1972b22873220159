# ==============================================================================
# gds.py  GDS of the routed block from its DEF and cell layouts
# ==============================================================================

import re
import sys

import pya

design = globals()["design"]
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allowed_empty = re.compile(globals()["empty"])

# ------------------------------------------------------------------------------
# Design from DEF, with the platform's layer map
# ------------------------------------------------------------------------------

# The LEF files are given with full paths, since those in the technology file
# count from the DEF's folder and vias would be lost without a word.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# ------------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ------------------------------------------------------------------------------

masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for gds in cell_files:
    layout.read(gds)

# Only the design's own tree is written, not every cell of the libraries
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

result.write(out_file)
print(f"gds: wrote {out_file}, {result.cells()} cells")
