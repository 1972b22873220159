# ==============================================================================
# scan_shift.py  Scan chains traced from a netlist for shift simulation
# ==============================================================================

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--chains", default="")
parser.add_argument("--edit", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
problems = []


def problem(text):
    problems.append(text)
    print(f"scan_shift: {text}")


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The PDK ships models of the RVT cells only. The LVT and SLVT cells have the
# same function, so they are written as renamed copies.
model_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v")))
if not model_files:
    sys.exit(f"scan_shift: no cell models in {arguments.cells}")

outputs = {}
models = []
for path in model_files:
    with open(path) as model_file:
        text = model_file.read()
    models.append(text)
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        pins = set()
        for declaration in re.findall(r"\boutput\s+([^;]+);", body):
            pins.update(re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", declaration)))
        outputs[re.sub(r"_ASAP7_75t_R$", "", name)] = pins

with open(os.path.join(arguments.out, "cells.v"), "w") as cells_file:
    for suffix in ("R", "L", "SL"):
        for text in models:
            cells_file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            cells_file.write("\n")

for path in arguments.macros:
    with open(path) as macro_file:
        text = macro_file.read()
    for name, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
        outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))


def base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_scan_flop(cell):
    return base(cell).startswith("SDFH")


def buffer_inverts(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    name = base(cell)
    if name.startswith(("BUF", "HB")) or name == "assign":
        return 0
    if name.startswith(("INV", "CKINV")):
        return 1
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

with open(arguments.netlist) as netlist_file:
    statements = netlist_file.read().split(";")

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")

header = []
footer = ""
instances = {}
order = []
assigns = []
scan_in_width = 0
dropped = 0
for statement in statements:
    words = statement.split(None, 1)
    if not words:
        continue
    keyword = words[0]
    if keyword in ("module", "input", "output", "inout", "wire"):
        header.append(statement)
        match = re.match(r"\s*input\s*\[(\d+):(\d+)\]\s*scan_in\s*$", statement)
        if match:
            scan_in_width = abs(int(match.group(1)) - int(match.group(2))) + 1
        continue
    if keyword == "endmodule":
        footer = statement
        continue
    if keyword == "assign":
        left, right = [side.strip() for side in words[1].split("=", 1)]
        assigns.append((left, right))
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f"scan_shift: cannot read the statement '{statement.strip()[:80]}'")
    cell, name, body = match.groups()
    if physical.match(cell):
        dropped += 1
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = [cell, pins]
    order.append(name)

print(f"scan_shift: {len(instances)} cells read from {arguments.netlist}, {dropped} physical cells left out")


def plain(name):
    """Instance name as the layout database writes it."""
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

loads = {}
drivers = {}


def connect_maps():
    loads.clear()
    drivers.clear()
    for name in order:
        cell, pins = instances[name]
        out_pins = outputs.get(base(cell), set())
        for pin, net in pins.items():
            if not net or net.startswith("{") or "'" in net:
                continue
            if pin in out_pins:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for index, (left, right) in enumerate(assigns):
        name = f"assign:{index}"
        instances[name] = ["assign", {"A": right, "Y": left}]
        drivers[left] = (name, "Y")
        loads.setdefault(right, []).append((name, "A"))


def next_stages(net, parity, chain_ends):
    """Scan inputs and chain ends that a net reaches through buffers."""
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in chain_ends:
            found.append(("port", chain_ends[net], parity))
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if pin == "SI" and is_scan_flop(cell):
                found.append(("flop", name, parity))
            elif pin == "A" and buffer_inverts(cell) is not None and pins.get("Y"):
                stack.append((pins["Y"], parity ^ buffer_inverts(cell)))
    return found


def trace(chain, chain_ends):
    """Flops of a chain from scan_in to scan_out, its inversion and faults."""
    flops = []
    faults = []
    visited = set()
    net = f"scan_in[{chain}]"
    parity = 0
    where = f"scan_in[{chain}]"
    while True:
        found = next_stages(net, parity, chain_ends)
        if not found:
            faults.append(f"ends after {where} without reaching scan_out[{chain}]")
            break
        if len(found) > 1:
            faults.append(f"forks after {where} into {len(found)} branches")
            break
        kind, target, parity = found[0]
        if kind == "port":
            if target != chain:
                faults.append(f"ends at scan_out[{target}]")
            break
        if target in visited:
            faults.append(f"loops back to {plain(target)}")
            break
        visited.add(target)
        flops.append(target)
        parity ^= 1
        where = plain(target)
        net = instances[target][1].get("QN", "")
        if not net:
            faults.append(f"{where} has no QN connection")
            break
    return flops, parity, faults


clock_memo = {}


def clock_of(net):
    """Clock port behind a net, through buffers and clock gates."""
    path = []
    while net not in clock_memo:
        path.append(net)
        if net not in drivers:
            clock_memo[net] = net
            break
        name, _ = drivers[net]
        cell, pins = instances[name]
        if buffer_inverts(cell) is not None:
            net = pins.get("A", "")
        elif base(cell).startswith("ICG"):
            net = pins.get("CLK", "")
        else:
            clock_memo[net] = f"{plain(name)} ({cell})"
            break
    for step in path:
        clock_memo[step] = clock_memo[net]
    return clock_memo[net]


# ------------------------------------------------------------------------------
# Expected chains
# ------------------------------------------------------------------------------

planned = {}
if arguments.chains:
    if not os.path.exists(arguments.chains):
        sys.exit(f"scan_shift: no chain report {arguments.chains}")
    with open(arguments.chains) as report_file:
        chain = None
        for line in report_file:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                chain = int(match.group(1))
                planned[chain] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif line.strip() and chain is not None:
                planned[chain]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    chains = sorted(planned)
    print(f"scan_shift: {len(chains)} chains expected from {arguments.chains}")
else:
    chains = list(range(scan_in_width))
    print(f"scan_shift: no chain report, {len(chains)} chains expected from the width of scan_in")
if not chains:
    problem("no scan chain is expected")


def chain_ends_of(chains):
    return {f"scan_out[{chain}]": chain for chain in chains}


# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

class Netlist:
    """What an edit script sees of the netlist."""

    def chain(self, number):
        return trace(number, chain_ends_of(chains))[0]

    def connect(self, name, pin, net):
        instances[name][1][pin] = net

    def cell(self, name):
        return instances[name][0]


connect_maps()
if arguments.edit:
    with open(arguments.edit) as edit_file:
        exec(compile(edit_file.read(), arguments.edit, "exec"), {"netlist": Netlist()})
    for name in [name for name in instances if name.startswith("assign:")]:
        del instances[name]
    connect_maps()

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

results = {}
on_chain = {}
for chain in chains:
    flops, parity, faults = trace(chain, chain_ends_of(chains))
    broken = bool(faults)
    clocks = sorted({clock_of(instances[name][1].get("CLK", "")) for name in flops})
    for name in flops:
        if name in on_chain:
            faults.append(f"shares {plain(name)} with chain {on_chain[name]}")
        on_chain[name] = chain
    if len(clocks) > 1:
        faults.append(f"mixes clocks {', '.join(clocks)}")
    if chain in planned:
        plan = planned[chain]
        names = [plain(name) for name in flops]
        if clocks and clocks != [plan["clock"]]:
            faults.append(f"is on {', '.join(clocks)}, the report gives {plan['clock']}")
        if names != plan["flops"]:
            index = next((i for i, (a, b) in enumerate(zip(names, plan["flops"])) if a != b), min(len(names), len(plan["flops"])))
            faults.append(f"differs from the report at flop {index} ({len(names)} traced, {plan['length']} reported)")
    results[chain] = {
        "flops": flops,
        "length": -1 if broken else len(flops),
        "inverts": parity,
        "clock": clocks[0] if len(clocks) == 1 else "mixed" if clocks else "none",
    }
    for fault in faults:
        problem(f"chain {chain} {fault}")

scan_flops = [name for name in order if is_scan_flop(instances[name][0])]
loose = [name for name in scan_flops if name not in on_chain]
if loose:
    problem(f"{len(loose)} of {len(scan_flops)} scan flops are on no chain, first {plain(loose[0])}")

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


with open(os.path.join(arguments.out, "mkr_shift.v"), "w") as netlist_file:
    netlist_file.write(";".join(header) + ";\n")
    for name in order:
        cell, pins = instances[name]
        connections = ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
        netlist_file.write(f" {cell} {net_text(name)} ({connections});\n")
    for left, right in assigns:
        netlist_file.write(f" assign {left} = {right};\n")
    netlist_file.write(footer)

longest = max([result["length"] for result in results.values()] + [0])
if longest <= 0:
    longest = len(scan_flops)
with open(os.path.join(arguments.out, "shift.f"), "w") as options_file:
    options_file.write(os.path.join(arguments.out, "cells.v") + "\n")
    for path in arguments.macros:
        options_file.write(path + "\n")
    options_file.write(os.path.join(arguments.out, "mkr_shift.v") + "\n")
    options_file.write(f"+chains={len(chains)}\n+longest={longest}\n")
    for index, chain in enumerate(chains):
        result = results[chain]
        options_file.write(f"+chain{index}_port={chain}\n")
        options_file.write(f"+chain{index}_length={result['length']}\n")
        options_file.write(f"+chain{index}_inverts={result['inverts']}\n")
        options_file.write(f"+chain{index}_clock={result['clock']}\n")

with open(os.path.join(arguments.out, "chains.rpt"), "w") as report_file:
    report_file.write(f"netlist     {arguments.netlist}\n")
    report_file.write(f"report      {arguments.chains or 'none'}\n")
    report_file.write(f"scan flops  {len(scan_flops)}\n")
    for chain in chains:
        result = results[chain]
        flops = result["flops"]
        report_file.write(f"chain {chain} clock {result['clock']} length {len(flops)} inverts {result['inverts']}"
                          f" first {plain(flops[0]) if flops else '-'} last {plain(flops[-1]) if flops else '-'}\n")
    for text in problems:
        report_file.write(f"fault {text}\n")

for chain in chains:
    result = results[chain]
    print(f"scan_shift: chain {chain} on {result['clock']}, {len(result['flops'])} flops traced,"
          f" {'inverting' if result['inverts'] else 'not inverting'}")
print(f"scan_shift: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(problems)} faults in the netlist")
sys.exit(1 if problems else 0)
