# ==============================================================================
# def_file.py  DEF sections, statements and net wiring as text
# ==============================================================================

import re

# Statements that stand outside any section
PLAIN_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "END"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

section_start = re.compile(r"^([A-Z]+) (\d+) ;$")


class DefError(Exception):
    pass


class Statement:
    def __init__(self, lines, line_number):
        self.lines = lines
        self.line_number = line_number
        self.name = lines[0].split()[1]

    def text(self):
        return "".join(self.lines)

    def tokens(self):
        return self.text().split()


class Section:
    def __init__(self, name, head):
        self.name = name
        self.head = head
        self.statements = []
        self.end = None

    def by_name(self):
        return {statement.name: statement for statement in self.statements}


class Def:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.sections = {}
        self.read()

    def read(self):
        section = None
        statement = None
        with open(self.path) as def_file:
            for number, line in enumerate(def_file, 1):
                stripped = line.strip()
                if section is None:
                    match = section_start.match(stripped)
                    if match:
                        section = Section(match.group(1), line)
                        continue
                    if not stripped:
                        self.items.append(line)
                        continue
                    if stripped.split()[0] not in PLAIN_KEYWORDS:
                        raise DefError(f"{self.path}:{number}: unknown statement: {stripped[:60]}")
                    self.items.append(line)
                    continue
                if statement is None:
                    if stripped == f"END {section.name}":
                        section.end = line
                        if len(section.statements) != int(section.head.split()[1]):
                            raise DefError(f"{self.path}:{number}: {section.name} holds "
                                           f"{len(section.statements)} statements, its head "
                                           f"gives {section.head.split()[1]}")
                        self.sections[section.name] = section
                        self.items.append(section)
                        section = None
                        continue
                    if not stripped.startswith("- ") or len(stripped.split()) < 2:
                        raise DefError(f"{self.path}:{number}: no statement start in "
                                       f"{section.name}: {stripped[:60]}")
                    statement = Statement([line], number)
                else:
                    statement.lines.append(line)
                if stripped.endswith(";"):
                    section.statements.append(statement)
                    statement = None
        if section is not None:
            raise DefError(f"{self.path}: section {section.name} has no END")
        if "NETS" not in self.sections:
            raise DefError(f"{self.path}: no NETS section")

    def plain_lines(self):
        return [item for item in self.items if isinstance(item, str)]

    def units(self):
        for line in self.plain_lines():
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
        raise DefError(f"{self.path}: no UNITS line")

    def write(self, path):
        with open(path, "w") as out:
            for item in self.items:
                if isinstance(item, str):
                    out.write(item)
                    continue
                out.write(item.head)
                for statement in item.statements:
                    out.write(statement.text())
                out.write(item.end)


def split_wiring(statement):
    """Header lines and wiring lines of a net, the final semicolon taken off the header."""
    for index, line in enumerate(statement.lines):
        words = line.split()
        if words[:1] == ["+"] and len(words) > 1 and words[1] in WIRING_KEYWORDS:
            return statement.lines[:index], statement.lines[index:]
        for position in range(1, len(words) - 1):
            if words[position] == "+" and words[position + 1] in WIRING_KEYWORDS:
                raise DefError(f"line {statement.line_number + index}: wiring inside a header "
                               f"line of net {statement.name}")
    header = list(statement.lines)
    last = header[-1].rstrip()
    if not last.endswith(";"):
        raise DefError(f"line {statement.line_number}: net {statement.name} does not end with ;")
    header[-1] = last[:-1].rstrip() + "\n"
    return header, []


def net_use(statement):
    tokens = statement.tokens()
    for index, token in enumerate(tokens[:-1]):
        if token == "USE" and tokens[index - 1] == "+":
            return tokens[index + 1]
    return None


# ------------------------------------------------------------------------------
# Wiring elements
# ------------------------------------------------------------------------------

def lef_layers_and_vias(lef_path):
    """Routing and cut layers in order, and the layers of each fixed via."""
    layers = []
    vias = {}
    with open(lef_path) as lef:
        lines = [line.split() for line in lef]
    index = 0
    while index < len(lines):
        words = lines[index]
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            while index < len(lines) and lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
        elif len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            index += 1
            while index < len(lines) and lines[index][:2] != ["END", name]:
                if lines[index][:1] == ["TYPE"] and lines[index][1] in ("ROUTING", "CUT") \
                        and name not in layers:
                    layers.append(name)
                index += 1
        elif len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
            name = words[1]
            via_layers = []
            index += 1
            while index < len(lines) and lines[index][:2] != ["END", name]:
                if lines[index][:1] == ["LAYER"]:
                    via_layers.append(lines[index][1])
                index += 1
            vias[name] = via_layers
        index += 1
    if not layers:
        raise DefError(f"{lef_path}: no routing or cut layer")
    return layers, vias


def def_vias(definition):
    """Layers of each via that a DEF defines."""
    vias = {}
    section = definition.sections.get("VIAS")
    if section is None:
        return vias
    for statement in section.statements:
        tokens = statement.tokens()
        via_layers = []
        for index, token in enumerate(tokens[:-1]):
            if token == "LAYERS" and tokens[index - 1] == "+":
                via_layers = tokens[index + 1:index + 4]
                break
            if token == "RECT" and tokens[index - 1] == "+" and tokens[index + 1] not in via_layers:
                via_layers.append(tokens[index + 1])
        if not via_layers:
            raise DefError(f"line {statement.line_number}: no layers for via {statement.name}")
        vias[statement.name] = via_layers
    return vias


def wiring_elements(lines, vias, special=False):
    """Wires, patches and vias of a net's wiring as (layer, element) pairs, and its wire length."""
    tokens = "".join(lines).split()
    elements = []
    length = 0
    layer = None
    attributes = ()
    point = None
    index = 0

    def fail(message):
        raise DefError(f"{message} at token {index}: {' '.join(tokens[max(0, index - 4):index + 4])}")

    def start_path(at):
        nonlocal layer, attributes, point
        layer = tokens[at]
        attributes = ()
        point = None
        at += 1
        if special:
            attributes = (tokens[at],)
            at += 1
        return at

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in WIRING_KEYWORDS:
                index = start_path(index + 2)
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                attributes = attributes + (keyword, tokens[index + 2])
                index += 3
            elif keyword == "RECT" and special:
                rect = tokens[index + 2:index + 11]
                elements.append((rect[0], ("rect",) + tuple(rect[1:])))
                index += 11
            else:
                fail(f"unknown wiring keyword {keyword}")
        elif token == "NEW":
            index = start_path(index + 1)
        elif token == "TAPER":
            attributes = attributes + ("TAPER",)
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            attributes = attributes + (token, tokens[index + 1])
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                fail("bad point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else ""
            if point is not None:
                start = min((point[0], point[1]), (x, y))
                end = max((point[0], point[1]), (x, y))
                elements.append((layer, ("wire",) + attributes + start + end + (extension,)))
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail("bad patch")
            elements.append((layer, ("rect", point[0] + values[0], point[1] + values[1],
                                     point[0] + values[2], point[1] + values[3])))
            index += 7
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            point = (point[0] if values[0] == "*" else int(values[0]),
                     point[1] if values[1] == "*" else int(values[1]))
            index = close + 1
        elif token == ";":
            index += 1
        else:
            if token not in vias:
                fail(f"unknown via {token}")
            if point is None:
                fail(f"via {token} without a point")
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            for via_layer in vias[token]:
                elements.append((via_layer, ("via", token, orient) + point))
            index += 1
    return elements, length
