# ==============================================================================
# splice_def.py  Routed wiring of changed nets into the patched DEF
# ==============================================================================

import argparse
import sys

from def_file import Def, DefError, split_wiring

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def stop(message):
    print(f"splice_def: FAIL {message}")
    sys.exit(1)


try:
    with open(arguments.nets) as nets_file:
        changed = list(dict.fromkeys(line.strip() for line in nets_file if line.strip()))
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
except (OSError, DefError) as error:
    stop(error)
if not changed:
    stop(f"no net listed in {arguments.nets}")

# ------------------------------------------------------------------------------
# Everything outside the nets
# ------------------------------------------------------------------------------

# The global router sizes its own gcells from the top layer, and the patched
# DEF keeps its grid
def plain(definition, grid):
    return [line for line in definition.plain_lines() if line.startswith("GCELLGRID") == grid]


if plain(patched, False) != plain(routed, False):
    stop("the statements outside the sections differ")
if plain(patched, True) != plain(routed, True):
    print("splice_def: the routed DEF has a gcell grid of its own, the patched one is kept")
if set(patched.sections) != set(routed.sections):
    stop(f"the sections differ: {sorted(set(patched.sections) ^ set(routed.sections))}")

added_vias = []
for name, section in patched.sections.items():
    other = routed.sections[name]
    if name == "NETS":
        continue
    if name == "VIAS":
        # The router may define vias of its own for the new wires
        known = section.by_name()
        for statement in other.statements:
            if statement.name not in known:
                added_vias.append(statement)
            elif statement.text() != known[statement.name].text():
                stop(f"via {statement.name} is defined differently")
        missing = set(known) - set(other.by_name())
        if missing:
            stop(f"vias missing from the routed DEF: {sorted(missing)[:5]}")
    elif name == "GROUPS":
        # Reading a DEF reverses the order of a group's members
        for statement in section.statements:
            twin = other.by_name().get(statement.name)
            if twin is None or sorted(twin.tokens()) != sorted(statement.tokens()):
                stop(f"group {statement.name} differs")
        if len(section.statements) != len(other.statements):
            stop("the groups differ")
    elif section.head != other.head or [s.text() for s in section.statements] != \
            [s.text() for s in other.statements]:
        stop(f"section {name} differs")

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

patched_nets = patched.sections["NETS"]
routed_nets = routed.sections["NETS"].by_name()
if patched_nets.head != routed.sections["NETS"].head:
    stop("the net counts differ")
names = {statement.name for statement in patched_nets.statements}
for name in changed:
    if name not in names:
        stop(f"net {name} is not in {arguments.patched}")
    if name not in routed_nets:
        stop(f"net {name} is not in {arguments.routed}")

changed_set = set(changed)
differing = []
spliced = []
try:
    for statement in patched_nets.statements:
        twin = routed_nets.get(statement.name)
        if twin is None:
            stop(f"net {statement.name} is not in {arguments.routed}")
        if statement.name not in changed_set:
            if twin.text() != statement.text():
                differing.append(statement.name)
            spliced.append(statement)
            continue
        header, wiring = split_wiring(statement)
        routed_header, routed_wiring = split_wiring(twin)
        if header != routed_header:
            stop(f"net {statement.name} connects differently in the two DEFs")
        if wiring:
            stop(f"net {statement.name} has wiring in {arguments.patched}")
        if not routed_wiring:
            stop(f"net {statement.name} has no wiring in {arguments.routed}")
        spliced.append(twin)
except DefError as error:
    stop(error)
if differing:
    stop(f"{len(differing)} other nets differ, the first {differing[:5]}")

# ------------------------------------------------------------------------------
# Spliced DEF
# ------------------------------------------------------------------------------

patched_nets.statements = spliced
if added_vias:
    vias = patched.sections["VIAS"]
    vias.statements += added_vias
    vias.head = f"VIAS {len(vias.statements)} ;\n"
patched.write(arguments.out)
print(f"splice_def: {len(changed)} nets spliced, {len(names) - len(changed)} other nets identical, "
      f"{len(added_vias)} vias added")
print(f"splice_def: wrote {arguments.out}")
