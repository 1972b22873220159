# ==============================================================================
# compare_wires.py  Wires of two DEFs compared layer by layer
# ==============================================================================

import argparse
import collections
import re
import sys

from def_file import Def, DefError, def_vias, lef_layers_and_vias, net_use, split_wiring, wiring_elements

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--result", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"compare_wires: {message}")


try:
    with open(arguments.nets) as nets_file:
        changed = list(dict.fromkeys(line.strip() for line in nets_file if line.strip()))
    layers, vias = lef_layers_and_vias(arguments.lef)
    reference = Def(arguments.reference)
    result = Def(arguments.result)
    vias.update(def_vias(reference))
    vias.update(def_vias(result))
except (OSError, DefError) as error:
    print(f"compare_wires: FAIL {error}")
    sys.exit(1)
if not changed:
    print(f"compare_wires: FAIL no net listed in {arguments.nets}")
    sys.exit(1)
changed_set = set(changed)
units = reference.units()

# ------------------------------------------------------------------------------
# Sections other than the nets
# ------------------------------------------------------------------------------

if reference.plain_lines() != result.plain_lines():
    fail("the statements outside the sections differ")
for name in sorted(set(reference.sections) | set(result.sections)):
    if name in ("NETS", "SPECIALNETS"):
        continue
    if name not in reference.sections or name not in result.sections:
        fail(f"section {name} is in one DEF only")
        continue
    ours = reference.sections[name].by_name()
    theirs = result.sections[name].by_name()
    if name == "VIAS":
        added = sorted(set(theirs) - set(ours))
        if added:
            print(f"compare_wires: vias defined for the new wires: {' '.join(added)}")
        theirs = {via: theirs[via] for via in ours if via in theirs}
    if name == "GROUPS":
        same = {group: sorted(statement.tokens()) for group, statement in ours.items()} == \
            {group: sorted(statement.tokens()) for group, statement in theirs.items()}
    else:
        same = {key: value.text() for key, value in ours.items()} == \
            {key: value.text() for key, value in theirs.items()}
    if not same:
        fail(f"section {name} differs")

# ------------------------------------------------------------------------------
# Wires and vias by layer
# ------------------------------------------------------------------------------

held_changes = collections.Counter()
before = collections.Counter()
after = collections.Counter()
changed_masks = collections.Counter()
lengths = {}


def elements_of(statement, special):
    return wiring_elements(split_wiring(statement)[1], vias, special)


def compare_section(name, special):
    ours = reference.sections[name].by_name()
    theirs = result.sections[name].by_name()
    # A net that the patch adds is listed as changed and has no wiring before
    added = set() if special else (changed_set & set(theirs)) - set(ours)
    counts = [int(re.search(r"\d+", section.head).group()) for section in
              (reference.sections[name], result.sections[name])]
    if counts[1] != counts[0] + len(added):
        fail(f"the {name} counts differ by more than the {len(added)} added nets")
    if not special:
        for net in sorted(added):
            print(f"compare_wires: net {net} is added by the patch")
        for net in sorted(changed_set - set(theirs)):
            fail(f"changed net {net} is not in {arguments.result}")
    differing = []
    for net, statement in ours.items():
        twin = theirs.get(net)
        if twin is None:
            fail(f"net {net} is missing from {arguments.result}")
            continue
        if net in changed_set:
            if split_wiring(statement)[0] != split_wiring(twin)[0]:
                print(f"compare_wires: changed net {net} connects differently")
            old, old_length = elements_of(statement, special)
            new, new_length = elements_of(twin, special)
            lengths[net] = (old_length / units, new_length / units)
            for layer, _ in old:
                before[layer] += 1
            for layer, _ in new:
                after[layer] += 1
            for layer, _ in set(old) ^ set(new):
                changed_masks[layer] += 1
            continue
        if twin.text() == statement.text():
            continue
        differing.append(net)
        old, _ = elements_of(statement, special)
        new, _ = elements_of(twin, special)
        for layer, _ in set(old) ^ set(new):
            held_changes[layer] += 1
        if set(old) == set(new):
            held_changes["text only"] += 1
    for net in sorted(added):
        new, new_length = elements_of(theirs[net], special)
        lengths[net] = (0.0, new_length / units)
        for layer, _ in new:
            after[layer] += 1
            changed_masks[layer] += 1
    for net in set(theirs) - set(ours) - added:
        fail(f"net {net} is missing from {arguments.reference}")
    return differing


for definition in (reference, result):
    if "SPECIALNETS" not in definition.sections:
        print(f"compare_wires: FAIL no SPECIALNETS section in {definition.path}")
        sys.exit(1)
try:
    special_differing = compare_section("SPECIALNETS", True)
    net_differing = compare_section("NETS", False)
except DefError as error:
    print(f"compare_wires: FAIL {error}")
    sys.exit(1)
if special_differing:
    fail(f"special nets differ: {' '.join(special_differing)}")
if net_differing:
    fail(f"{len(net_differing)} held nets differ, the first {' '.join(net_differing[:5])}")

# Elements of held nets in one DEF only, and elements of the changed nets
print()
print(f"{'layer':10} {'held nets':>10} {'changed nets':>13} {'changed nets':>13}  mask")
print(f"{'':10} {'differ':>10} {'before':>13} {'after':>13}")
for layer in layers + [layer for layer in held_changes if layer not in layers]:
    mask = "changed" if changed_masks[layer] or held_changes[layer] else "same"
    print(f"{layer:10} {held_changes[layer]:>10} {before[layer]:>13} {after[layer]:>13}  {mask}")
used = [layer for layer in layers if after[layer]]
masks = [layer for layer in layers if changed_masks[layer] or held_changes[layer]]
print()
print(f"compare_wires: layers of the new wiring: {' '.join(used)}")
print(f"compare_wires: masks changed: {' '.join(masks) if masks else 'none'}")

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

clocks = [statement for statement in reference.sections["NETS"].statements
          if net_use(statement) == "CLOCK"]
result_nets = result.sections["NETS"].by_name()
clock_differing = [statement.name for statement in clocks
                   if statement.name not in result_nets
                   or result_nets[statement.name].text() != statement.text()]
if not clocks:
    fail("no net of USE CLOCK in the reference")
elif clock_differing:
    fail(f"{len(clock_differing)} of {len(clocks)} clock nets differ, the first "
         f"{' '.join(clock_differing[:5])}")
else:
    print(f"compare_wires: {len(clocks)} of {len(clocks)} clock nets byte-identical")
specials = reference.sections["SPECIALNETS"].statements
if not special_differing:
    print(f"compare_wires: {len(specials)} of {len(specials)} special nets byte-identical "
          f"({' '.join(statement.name for statement in specials)})")
held = len(reference.sections["NETS"].statements) - len(changed_set)
if not net_differing:
    print(f"compare_wires: {held} of {held} held nets byte-identical")

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

print()
print(f"{'changed net':24} {'before um':>10} {'after um':>10}")
for net in changed:
    if net in lengths:
        print(f"{net:24} {lengths[net][0]:>10.2f} {lengths[net][1]:>10.2f}")
total_before = sum(value[0] for value in lengths.values())
total_after = sum(value[1] for value in lengths.values())
print(f"{'total':24} {total_before:>10.2f} {total_after:>10.2f}")
print()

if failures:
    print(f"compare_wires: FAIL {len(failures)} differences outside the changed nets")
    sys.exit(1)
print("compare_wires: PASS no wire, via or special net outside the changed nets differs")
