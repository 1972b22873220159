#!/usr/bin/env python3
# ==============================================================================
# path_groups.py  Ten worst endpoints of each path group, from the views' reports
# ==============================================================================
#
# Usage: path_groups.py VIEWS_DIR
#
# Reads timing_func_slow.rpt (setup) and timing_func_fast.rpt (hold) that
# flow/views.tcl writes, and prints the ten worst endpoints of each group of
# the block's timing risks, as the run records quote them. A report that is
# missing, or a group without an endpoint line, stops the script.

import re
import sys

GROUPS = [
    ("macro_read", "macro read stages (from the SRAMs)"),
    ("direct_in", "direct path, into the mid-die stage"),
    ("direct_out", "direct path, from the mid-die stage"),
    ("to_fabric", "crossings, core to fabric"),
    ("to_core", "crossings, fabric to core"),
    ("ports_in", "port paths, from inputs"),
    ("ports_out", "port paths, to outputs"),
]
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$")


def read_groups(path, kind):
    groups = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                current = header.group(2) if header.group(1) == kind else None
                if current is not None:
                    groups.setdefault(current, [])
                continue
            if current is None:
                continue
            endpoint = ENDPOINT.match(line)
            if endpoint:
                groups[current].append((endpoint.group(1), float(endpoint.group(2))))
    return groups


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_groups.py VIEWS_DIR")
    views = sys.argv[1]
    for title, name, kind in (("Setup in func at SS", "timing_func_slow.rpt", "max_delay/setup"),
                              ("Hold in func at FF", "timing_func_fast.rpt", "min_delay/hold")):
        groups = read_groups(f"{views}/{name}", kind)
        if not groups:
            sys.exit(f"path_groups: no {kind} group in {views}/{name}")
        print(f"{title}, slack in ps")
        for group, label in GROUPS:
            if group not in groups:
                print(f"  {label}: no path in the report")
                continue
            if not groups[group]:
                sys.exit(f"path_groups: group {group} of {name} has no endpoint line")
            print(f"  {label}:")
            for endpoint, slack in groups[group][:10]:
                print(f"    {slack:7.1f}  {endpoint}")
        print()


main()
