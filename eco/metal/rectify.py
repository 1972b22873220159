# ==============================================================================
# rectify.py  Smallest patch of a netlist toward changed logic
# ==============================================================================

import argparse
import gzip
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"rectify: {message}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            node = ("or" if operator == "+" else "xor", node, term())
        return node

    def term():
        node = factor()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unreadable function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        fail(f"unreadable function {text}")
    return node


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(|\blatch\s*\(", body):
                cell["kind"] = "register"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
            parts.append(clean(part))
        return parts
    return [clean(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.setdefault(head, []).append(f"{name}[{bit}]")
                else:
                    ports.setdefault(head, []).append(name)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", body, re.S):
            pins[pin.group(1)] = split_connection(pin.group(2))
        instances[name] = (master, pins)
    return ports, instances, assigns


# ------------------------------------------------------------------------------
# Circuit
# ------------------------------------------------------------------------------

class Circuit:
    """Combinational view: register states, macro outputs and inputs are free."""

    def __init__(self, ports, instances, assigns, cells, held):
        self.gates = {}        # net -> (instance, tree, {pin: net})
        self.free = set()
        self.observed = {}     # key -> net
        self.loads = {}        # net -> [(instance, pin)]
        self.constants = {}
        for name in ports["input"]:
            if name in held:
                self.constants[name] = held[name]
            else:
                self.free.add(name)
        for name in ports["output"]:
            self.observed[f"port:{name}"] = name
        for target, source in assigns:
            self.gates[target] = ("assign", ("pin", "A"), {"A": source})
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    fail(f"no Liberty cell {master} for {name}")
                continue
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["kind"] == "register":
                for pin, function in cell["outputs"].items():
                    for net in pins.get(pin, []):
                        self.gates[net] = (name, ("not", ("pin", "STATE")) if pin.startswith("QN") else
                                           ("pin", "STATE"), {"STATE": f"state:{name}"})
                        self.free.add(f"state:{name}")
                for pin in cell["inputs"]:
                    if pin in ("D",) or "SET" in pin or "RESET" in pin:
                        for net in pins.get(pin, []):
                            self.observed[f"register:{name}/{pin}"] = net
            elif cell["kind"] == "clock_gate":
                for net in pins.get("ENA", []):
                    self.observed[f"clock_gate:{name}/ENA"] = net
            elif all(function is None for function in cell["outputs"].values()) and cell["outputs"]:
                for pin in cell["outputs"]:
                    for index, net in enumerate(pins.get(pin, [])):
                        self.gates[net] = (name, ("pin", "FREE"), {"FREE": f"macro:{name}/{pin}/{index}"})
                        self.free.add(f"macro:{name}/{pin}/{index}")
                for pin in cell["inputs"]:
                    if "clk" in pin.lower():
                        continue
                    for index, net in enumerate(pins.get(pin, [])):
                        self.observed[f"macro:{name}/{pin}/{index}"] = net
            else:
                for pin, function in cell["outputs"].items():
                    if function is None:
                        continue
                    for net in pins.get(pin, []):
                        inputs = {input_pin: pins[input_pin][0] for input_pin in cell["inputs"] if pins.get(input_pin)}
                        self.gates[net] = (name, parse_function(function), inputs)
        self.order = self.levelize()

    def sources(self, net):
        gate = self.gates.get(net)
        return list(gate[2].values()) if gate else []

    def levelize(self):
        order = []
        state = {}
        for root in self.gates:
            if root in state:
                continue
            stack = [(root, 0)]
            while stack:
                net, index = stack.pop()
                if index == 0:
                    if state.get(net) == 2:
                        continue
                    state[net] = 1
                sources = [source for source in self.sources(net) if source in self.gates]
                if index < len(sources):
                    stack.append((net, index + 1))
                    source = sources[index]
                    if state.get(source) == 1:
                        fail(f"combinational loop through {source}")
                    if state.get(source) != 2:
                        stack.append((source, 0))
                else:
                    state[net] = 2
                    order.append(net)
        return order

    def fanin(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.gates.get(net)
            if gate and not gate[1] == ("pin", "STATE") and gate[1] != ("not", ("pin", "STATE")) \
                    and gate[1] != ("pin", "FREE"):
                stack.extend(gate[2].values())
        return seen


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def simulate(circuit, inputs, nets=None, override=None, base=None):
    values = dict(base) if base is not None else dict(circuit.constants)
    values.update(inputs)
    override = override or {}
    for net in circuit.order if nets is None else nets:
        if net in override:
            values[net] = override[net]
            continue
        instance, tree, pins = circuit.gates[net]
        local = {}
        for pin, source in pins.items():
            if source.startswith(("state:", "macro:")):
                local[pin] = inputs[source]
            elif source in values:
                local[pin] = values[source]
            elif source in ("1'b0", "1'h0"):
                local[pin] = 0
            elif source in ("1'b1", "1'h1"):
                local[pin] = MASK
            else:
                local[pin] = inputs.setdefault(source, random.getrandbits(WIDTH))
        values[net] = evaluate(tree, local)
    return values


def value_of(values, net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    return values[net]


# ------------------------------------------------------------------------------
# Satisfiability of a difference
# ------------------------------------------------------------------------------

def smt_tree(tree, pins, prefix):
    kind = tree[0]
    if kind == "pin":
        return smt_net(pins[tree[1]], prefix)
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(tree[1], pins, prefix)})"
    word = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({word} {smt_tree(tree[1], pins, prefix)} {smt_tree(tree[2], pins, prefix)})"


def smt_name(net):
    return "|" + net.replace("|", "_") + "|"


def smt_net(net, prefix):
    if net in ("1'b0", "1'h0"):
        return "false"
    if net in ("1'b1", "1'h1"):
        return "true"
    if net.startswith(("state:", "macro:")):
        return smt_name(net)
    return smt_name(prefix + net)


def smt_cone(circuit, roots, prefix, lines, declared, patch=None):
    cone = circuit.fanin(roots)
    for net in circuit.order:
        if net not in cone:
            continue
        instance, tree, pins = circuit.gates[net]
        name = smt_net(net, prefix)
        if patch and net in patch:
            expression = patch[net](lambda other: smt_net(other, prefix), smt_tree(tree, pins, prefix))
        else:
            expression = smt_tree(tree, pins, prefix)
        lines.append(f"(declare-const {name} Bool)")
        lines.append(f"(assert (= {name} {expression}))")
    for net in cone:
        if net in circuit.gates:
            continue
        name = smt_net(net, prefix)
        if name in ("true", "false") or name in declared:
            continue
        if net in circuit.constants:
            lines.append(f"(define-fun {name} () Bool {'true' if circuit.constants[net] else 'false'})")
        else:
            lines.append(f"(declare-const {name} Bool)")
        declared.add(name)
    for net in cone:
        gate = circuit.gates.get(net)
        if not gate:
            continue
        for source in gate[2].values():
            if source.startswith(("state:", "macro:")) and smt_name(source) not in declared:
                lines.append(f"(declare-const {smt_name(source)} Bool)")
                declared.add(smt_name(source))


def find_difference(old, new, keys, patch, extra, timeout):
    """A vector on which the patched old circuit and the new one differ, or None."""
    lines = ["(set-option :produce-models true)"]
    declared = set()
    old_roots = [old.observed[key] for key in keys]
    new_roots = [new.observed[key] for key in keys]
    old_lines, new_lines = [], []
    smt_cone(old, old_roots + extra, "old:", old_lines, declared, patch)
    smt_cone(new, new_roots, "new:", new_lines, declared)
    # Primary inputs and free names are shared between the two
    shared = []
    for net in set(old.fanin(old_roots + extra)) | set(new.fanin(new_roots)):
        if net in old.gates or net in new.gates or net.startswith(("state:", "macro:")):
            continue
        if net in old.constants or net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            continue
        shared.append(net)
    body = []
    for line in old_lines + new_lines:
        body.append(line)
    declarations = []
    for net in shared:
        for prefix in ("old:", "new:"):
            name = smt_net(net, prefix)
            if name not in declared:
                declarations.append(f"(declare-const {name} Bool)")
                declared.add(name)
        declarations.append(f"(assert (= {smt_net(net, 'old:')} {smt_net(net, 'new:')}))")
    everything = declarations + body
    lines += [line for line in everything if not line.startswith("(assert")]
    lines += [line for line in everything if line.startswith("(assert")]
    differences = [f"(not (= {smt_net(o, 'old:')} {smt_net(n, 'new:')}))" for o, n in zip(old_roots, new_roots)]
    lines.append(f"(assert (or false {' '.join(differences)}))")
    lines.append("(check-sat)")
    frees = sorted(name for name in declared if name.startswith("|state:") or name.startswith("|macro:")
                   or name.startswith("|old:"))
    lines.append(f"(get-value ({' '.join(frees)}))" if frees else "")
    script = "\n".join(lines) + "\n"
    result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input=script, capture_output=True, text=True)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return None
    if answer != "sat":
        fail(f"the solver gave no answer ({answer or result.stderr.strip()[:200]})")
    vector = {}
    for name, value in re.findall(r"\(\|([^|]+)\| (true|false)\)", result.stdout):
        if name.startswith("old:"):
            name = name[4:]
        vector[name] = value == "true"
    return vector


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

GATES = {
    "AND2": lambda a, b: a & b,
    "OR2": lambda a, b: a | b,
    "NAND2": lambda a, b: ~(a & b) & MASK,
    "NOR2": lambda a, b: ~(a | b) & MASK,
    "XOR2": lambda a, b: a ^ b,
    "XNOR2": lambda a, b: ~(a ^ b) & MASK,
}
SMT_GATES = {
    "AND2": "(and {a} {b})",
    "OR2": "(or {a} {b})",
    "NAND2": "(not (and {a} {b}))",
    "NOR2": "(not (or {a} {b}))",
    "XOR2": "(xor {a} {b})",
    "XNOR2": "(not (xor {a} {b}))",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = MASK if value == "1" else 0
    old = Circuit(*read_netlist(arguments.old), cells, held)
    new = Circuit(*read_netlist(arguments.new), cells, held)
    ignore = [re.compile(pattern) for pattern in arguments.ignore]

    # Changed observation points on random vectors
    frees = sorted(old.free | new.free)
    inputs = {name: random.getrandbits(WIDTH) for name in frees}
    old_values = simulate(old, dict(inputs))
    new_values = simulate(new, dict(inputs))
    common = sorted(key for key in set(old.observed) & set(new.observed)
                    if not any(pattern.search(key) for pattern in ignore))
    only_old = sorted(key for key in set(old.observed) - set(new.observed)
                      if not any(pattern.search(key) for pattern in ignore))
    only_new = sorted(set(new.observed) - set(old.observed))
    if only_new:
        fail(f"{len(only_new)} points of the new netlist are not in the old one, such as {only_new[:3]}")
    changed = [key for key in common
               if value_of(old_values, old.observed[key]) != value_of(new_values, new.observed[key])]
    print(f"rectify: {len(common)} points compared, {len(changed)} changed, {len(only_old)} only in the old netlist")
    for key in changed:
        print(f"rectify: changed {key}")
    if not changed:
        fail("no point changed on random vectors")

    # Observation points by net, for the fanout of a candidate
    observed_by_net = {}
    for key in common:
        observed_by_net.setdefault(old.observed[key], []).append(key)
    fanout = {}
    for net in old.order:
        for source in old.sources(net):
            fanout.setdefault(source, []).append(net)

    def forward(net):
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for following in fanout.get(current, []):
                instance, tree, pins = old.gates[following]
                if tree in (("pin", "STATE"), ("not", ("pin", "STATE")), ("pin", "FREE")):
                    continue
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
        return seen

    position = {net: index for index, net in enumerate(old.order)}
    cone = old.fanin([old.observed[key] for key in changed])
    candidates = [net for net in cone if net in old.gates]
    candidates.sort(key=lambda net: -position[net])
    others = sorted(net for net in cone if net in old.gates)

    vectors = [inputs]
    for round_number in range(1, arguments.rounds + 1):
        found = []
        old_runs = [simulate(old, dict(vector)) for vector in vectors]
        new_runs = [simulate(new, dict(vector)) for vector in vectors]
        for net in candidates:
            reach = forward(net)
            keys = sorted({key for following in reach for key in observed_by_net.get(following, [])})
            if not set(changed) <= set(keys):
                continue
            order = [following for following in old.order if following in reach and following != net]
            targets = []
            care_sets = []
            feasible = True
            for vector, old_run, new_run in zip(vectors, old_runs, new_runs):
                flipped = simulate(old, {}, order, None, dict(old_run, **{net: ~old_run[net] & MASK}))
                keep_ok = MASK
                flip_ok = MASK
                for key in keys:
                    wanted = value_of(new_run, new.observed[key])
                    keep_ok &= ~(value_of(old_run, old.observed[key]) ^ wanted) & MASK
                    flip_ok &= ~(value_of(flipped, old.observed[key]) ^ wanted) & MASK
                must_flip = ~keep_ok & MASK
                must_keep = ~flip_ok & MASK
                if must_flip & must_keep:
                    feasible = False
                    break
                targets.append(old_run[net] ^ must_flip)
                care_sets.append(must_flip | must_keep)
            if not feasible:
                continue
            for other in others:
                if other in reach:
                    continue
                for invert_net in (False, True):
                    for invert_other in (False, True):
                        for gate, function in GATES.items():
                            good = True
                            for old_run, target, care in zip(old_runs, targets, care_sets):
                                a = old_run[net] if net in old_run else 0
                                b = old_run.get(other)
                                if b is None:
                                    b = vectors[0].get(other, 0)
                                if invert_net:
                                    a = ~a & MASK
                                if invert_other:
                                    b = ~b & MASK
                                if (function(a, b) ^ target) & care:
                                    good = False
                                    break
                            if good:
                                found.append({"net": net, "other": other, "gate": gate,
                                              "invert_net": invert_net, "invert_other": invert_other,
                                              "keys": keys,
                                              "cost": 1 + invert_net + invert_other})
            if len(found) >= 400:
                break
        found.sort(key=lambda item: (item["cost"], -position[item["net"]]))
        print(f"rectify: round {round_number}, {len(vectors)} vector sets, {len(found)} patches fit")
        if not found:
            fail("no patch of one gate and its input inverters fits")

        # Prove the first few; a counterexample joins the vectors
        proved = []
        counterexample = None
        for item in found:
            def patch_expression(name_of, original, item=item):
                a = original
                b = name_of(item["other"])
                if item["invert_net"]:
                    a = f"(not {a})"
                if item["invert_other"]:
                    b = f"(not {b})"
                return SMT_GATES[item["gate"]].format(a=a, b=b)
            difference = find_difference(old, new, item["keys"], {item["net"]: patch_expression},
                                         [item["other"]], arguments.timeout)
            if difference is None:
                proved.append(item)
                print(f"rectify: proved {item['gate']} of {'~' if item['invert_net'] else ''}{item['net']} "
                      f"and {'~' if item['invert_other'] else ''}{item['other']}")
                if len(proved) >= arguments.candidates:
                    break
            elif counterexample is None:
                counterexample = difference
                if not proved:
                    break
        if proved:
            with open(arguments.out, "w") as handle:
                for key in changed:
                    handle.write(f"changed {key}\n")
                for item in proved:
                    handle.write(f"patch {item['gate']} {item['net']} {item['other']} {int(item['invert_net'])} "
                                 f"{int(item['invert_other'])} {item['cost']}\n")
            print(f"rectify: {len(proved)} proved patches written to {arguments.out}")
            return
        vector = {}
        for name in frees:
            value = counterexample.get(name)
            if value is None:
                value = random.getrandbits(1)
            vector[name] = MASK if value else 0
        # Spread the counterexample with random flips of one input each
        spread = {}
        for name in frees:
            base = vector[name]
            flips = 0
            for bit in range(1, WIDTH):
                if random.random() < 0.02:
                    flips |= 1 << bit
            spread[name] = base ^ flips
        vectors.append(spread)
    fail(f"no proved patch after {arguments.rounds} rounds")


if __name__ == "__main__":
    main()
