#!/usr/bin/env python3
# =============================================================================
# trace_loop.py  Find a repeated state in a rumur error trace
# =============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: trace_loop.py LOG COUNTER_FIELDS")
log_path = sys.argv[1]
counters = re.compile(sys.argv[2])

# Rebuild each state of the trace from the printed differences
lines = open(log_path).read().splitlines()
starts = [i for i, line in enumerate(lines) if "error trace for the error" in line]
if not starts:
    sys.exit(f"{log_path}: no error trace")

states = []
current = {}
step = None
for line in lines[starts[0]:]:
    if line.startswith(("Startstate", "Rule")) or "End of the error trace" in line:
        if step is not None:
            states.append((step, dict(current)))
        step = line
        if "End of the error trace" in line:
            break
        continue
    field = re.match(r"^\s*([A-Za-z_][\w\[\].]*):(.*)$", line)
    if field and step is not None:
        current[field.group(1)] = field.group(2)

# The last state is the one in which the error was raised, so leave it out
states = states[:-1]


def climbs(first, last):
    """A counter that rises over the loop and never falls, so its walk never hits"""
    for name in states[last][1]:
        if not counters.search(name):
            continue
        values = [states[index][1].get(name, "Undefined") for index in range(first, last + 1)]
        if not all(value.isdigit() for value in values):
            continue
        numbers = [int(value) for value in values]
        if numbers[-1] > numbers[0] and all(b >= a for a, b in zip(numbers, numbers[1:])):
            return name
    return None


# A state seen again, apart from the counters, closes a loop that can repeat
seen = {}
for index, (step, state) in enumerate(states):
    key = tuple(sorted((name, value) for name, value in state.items()
                       if not counters.search(name)))
    for earlier in seen.get(key, []):
        counter = climbs(earlier, index)
        if counter:
            print(f"loop of {index - earlier} steps, from step {earlier} to step {index}, "
                  f"in which {counter} rises")
            sys.exit(0)
    seen.setdefault(key, []).append(index)

sys.exit(f"{log_path}: no state repeats with a counter that only rises")
