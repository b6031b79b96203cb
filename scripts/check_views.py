#!/usr/bin/env python3
"""Hand-off views of the block against the pin plan and the final netlist."""

import argparse
import csv
import hashlib
import re
import struct
import sys
from collections import Counter
from pathlib import Path

TOP = "rze"
MACRO = "fakeram_256x64"
CORNERS = ("ss", "tt", "ff")
TIMING_MODES = ("func", "shift")
SDC_MODES = ("func", "mbist", "shift")

# Clock of each pin plan group in each timed mode. In shift the ring node
# runs on clk_core. The scan ports carry no data in func, and two chains start
# in the ring node, so their arcs there are not held to a clock.
GROUP_CLOCKS = {
    "func": {"ring": "clk_ring", "input": "clk_core", "output": "clk_core"},
    "shift": {"ring": "clk_core", "input": "clk_core", "output": "clk_core", "test": "clk_core"},
}
# Clocks, asynchronous resets and the static test controls have no arcs to check.
UNTIMED = re.compile(r"^(clk_\w+|rst_\w+|test_mode|scan_en)$")

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
OBSTRUCTION_LAYERS = SIGNAL_LAYERS + ["M8"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005   # um

# Kit GDS numbers of the metal layers and purposes
GDS_LAYERS = {f"M{index}": number for index, number in
              zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
PIN_PURPOSE = 251
OBSTRUCTION_PURPOSE = 4


class Unparsed(Exception):
    def __init__(self, path, line, text):
        super().__init__(f"{path}:{line}: unparsed: {text.strip()[:100]}")


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(path, line, text) from None


def expand_bus(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# PIN PLAN AND OUTLINE
def read_plan(path):
    plan = {}
    with open(path) as file:
        lines = [(index, line) for index, line in enumerate(file, 1) if not line.startswith("#")]
    header = [field.strip() for field in lines[0][1].split(",")]
    if header != ["port", "direction", "group", "edge", "layer", "x_um", "y_um"]:
        raise Unparsed(path, lines[0][0], lines[0][1])
    for line_number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != 7 or fields[1] not in ("input", "output") or fields[3] not in ("north", "south", "east", "west"):
            raise Unparsed(path, line_number, line)
        port, direction, group, edge, layer = fields[:5]
        plan[port] = {"direction": direction, "group": group, "edge": edge, "layer": layer,
                      "x": number(path, line_number, fields[5]), "y": number(path, line_number, fields[6])}
    return plan


def read_outline(path):
    match = re.search(r"set die_area \{([^}]*)\}", Path(path).read_text())
    if not match:
        raise Unparsed(path, 1, "no die_area")
    return [float(value) for value in match.group(1).split()]


# NETLIST
# An instance's connections, each to a plain or an escaped net name, or to a
# concatenation of them on a bus pin
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("{"):
        return "{" + ",".join(net_name(part) for part in text[1:-1].split(",")) + "}"
    return text.lstrip("\\")


def read_netlist(path, macro=MACRO, detail=None):
    """The top module's name, its ports as {bit: direction}, and its macro count.

    A dict given as detail gets every instance as {name: (master, {pin: net})}
    under "instances" and every assign as {net: source} under "assigns".
    """
    if detail is not None:
        detail.update(instances={}, assigns={})
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    header = []
    module = None
    state = "before"
    macros = 0
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = " ".join(statement.split())
        if not body:
            continue
        if state == "inside" and body.startswith("endmodule"):
            state = "after"
            if body != "endmodule":
                raise Unparsed(path, start, f"text after endmodule: {body[9:]}")
            continue
        if state != "inside":
            match = re.fullmatch(r"module (\S+) \((.*)\)", body)
            if state == "after" or not match:
                raise Unparsed(path, start, statement)
            module = match.group(1)
            header = [name.strip() for name in match.group(2).split(",") if name.strip()]
            state = "inside"
            continue
        match = re.fullmatch(r"(input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(.+)", body)
        if match:
            kind, msb, lsb, names = match.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip()
                if name not in header:
                    raise Unparsed(path, start, f"{name} is not in the module header")
                for bit in expand_bus(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                    ports[bit] = kind
            continue
        if re.fullmatch(r"assign \S+ = \S+", body):
            if detail is not None:
                target, source = body[len("assign "):].split(" = ")
                detail["assigns"][net_name(target)] = net_name(source)
            continue
        match = re.fullmatch(r"(\S+) (\\\S+ |\S+ ?)\((.*)\)", body)
        if match:
            macros += match.group(1) == macro
            if detail is not None:
                connections = match.group(3)
                if CONNECTION.sub("", connections).replace(",", "").strip():
                    raise Unparsed(path, start, statement)
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
                detail["instances"][net_name(match.group(2))] = (match.group(1), pins)
            continue
        raise Unparsed(path, start, statement)
    if state != "after":
        raise Unparsed(path, line, "no complete module")
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    missing = [name for name in header if name not in declared]
    if missing:
        raise Unparsed(path, 1, f"ports without a direction: {', '.join(missing)}")
    return module, ports, macros


# LEF
def read_lef(path):
    """Macros as {name: {size, pins: {name: {direction, use, rects}}, obstructions}}."""
    macros = {}
    stack = []
    macro = pin = None
    layer = None
    line_number = 0
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            state = stack[-1] if stack else "top"
            key = words[0]
            closed = words[-1] == ";"
            if state == "top" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if state == "top" and key in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                stack.append(key)
                continue
            if state == "UNITS" and key == "DATABASE" and closed:
                continue
            if state == "PROPERTYDEFINITIONS" and key in ("MACRO", "PIN", "LIBRARY") and closed:
                continue
            if state in ("UNITS", "PROPERTYDEFINITIONS") and words == ["END", state]:
                stack.pop()
                continue
            if state == "top" and key == "MACRO" and len(words) == 2:
                macro = macros[words[1]] = {"name": words[1], "size": None, "pins": {}, "obstructions": [], "class": None}
                stack.append("MACRO")
                continue
            if state == "top" and words == ["END", "LIBRARY"]:
                stack.append("done")
                continue
            if state == "MACRO":
                if key in ("FOREIGN", "SYMMETRY", "SITE", "ORIGIN", "PROPERTY") and closed:
                    continue
                if key == "CLASS" and closed:
                    macro["class"] = " ".join(words[1:-1])
                    continue
                if key == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
                    macro["size"] = (number(path, line_number, words[1]), number(path, line_number, words[3]))
                    continue
                if key == "PIN" and len(words) == 2:
                    pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": None, "rects": []}
                    stack.append("PIN")
                    continue
                if words == ["OBS"]:
                    stack.append("OBS")
                    layer = None
                    continue
                if words == ["END", macro["name"]]:
                    stack.pop()
                    continue
            if state == "PIN":
                if key in ("DIRECTION", "USE") and len(words) == 3 and closed:
                    pin[key.lower()] = words[1]
                    continue
                if key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA") and closed:
                    continue
                if words == ["PORT"]:
                    stack.append("PORT")
                    layer = None
                    continue
                if words == ["END", pin["name"]]:
                    stack.pop()
                    continue
            if state in ("PORT", "OBS"):
                if key == "LAYER" and len(words) == 3 and closed:
                    layer = words[1]
                    continue
                if key == "RECT" and len(words) == 6 and closed and layer is not None:
                    rect = tuple(number(path, line_number, word) for word in words[1:5])
                    target = pin["rects"] if state == "PORT" else macro["obstructions"]
                    target.append((layer, rect))
                    continue
                if words == ["END"]:
                    stack.pop()
                    continue
            raise Unparsed(path, line_number, line)
    if stack != ["done"]:
        raise Unparsed(path, line_number, "file ends inside a block or without END LIBRARY")
    return macros


def pin_edge(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if abs(y1) < TOLERANCE:
        edges.append("south")
    if abs(y2 - height) < TOLERANCE:
        edges.append("north")
    if abs(x1) < TOLERANCE:
        edges.append("west")
    if abs(x2 - width) < TOLERANCE:
        edges.append("east")
    return edges


def check_lef(lef_path, plan, outline, stripes, faults):
    macros = read_lef(lef_path)
    if list(macros) != [TOP]:
        faults.append(f"LEF holds {', '.join(macros) or 'no macro'}, not {TOP} alone")
        return
    macro = macros[TOP]
    size = (outline[2] - outline[0], outline[3] - outline[1])
    if macro["size"] is None or any(abs(a - b) > TOLERANCE for a, b in zip(macro["size"], size)):
        faults.append(f"LEF size {macro['size']}, outline {size[0]:.3f} by {size[1]:.3f}")
    if macro["class"] != "BLOCK":
        faults.append(f"LEF class {macro['class']}, not BLOCK")

    # SIGNAL PINS
    pins = macro["pins"]
    for port in sorted(set(pins) - set(plan) - set(SUPPLIES)):
        faults.append(f"LEF pin {port} is not in the pin plan")
    for port, entry in plan.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"LEF has no pin {port}")
            continue
        if (pin["direction"] or "").lower() != entry["direction"] or pin["use"] != "SIGNAL":
            faults.append(f"LEF pin {port} is {pin['direction']} {pin['use']}, plan: {entry['direction']} signal")
        if len(pin["rects"]) != 1:
            faults.append(f"LEF pin {port} has {len(pin['rects'])} shapes, not one")
            continue
        layer, rect = pin["rects"][0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        edges = pin_edge(rect, macro["size"] or size)
        along = 0 if entry["edge"] in ("south", "north") else 1
        planned = (entry["x"], entry["y"])[along]
        if layer != entry["layer"] or edges != [entry["edge"]] or abs(centre[along] - planned) > TOLERANCE:
            faults.append(f"LEF pin {port} on {layer} at ({centre[0]:.3f}, {centre[1]:.3f}) on the "
                          f"{'/'.join(edges) or 'no'} edge, plan: {entry['layer']} at "
                          f"{'xy'[along]} {planned:.3f} on the {entry['edge']} edge")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"LEF has no supply pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER]:
            faults.append(f"LEF pin {name} is {pin['use']} on {', '.join(layers) or 'no layer'}, "
                          f"not {use} on {SUPPLY_LAYER}")
        for stripe in stripes.get(name, []):
            if not any(layer == SUPPLY_LAYER and all(
                    rect[i] <= stripe[i] + TOLERANCE for i in (0, 1)) and all(
                    rect[i] >= stripe[i] - TOLERANCE for i in (2, 3)) for layer, rect in pin["rects"]):
                faults.append(f"LEF pin {name} does not cover the {SUPPLY_LAYER} strap at "
                              f"x {stripe[0]:.3f} to {stripe[2]:.3f}")

    # OBSTRUCTIONS
    whole = (0.0, 0.0) + size
    covered = {layer for layer, rect in macro["obstructions"]
               if all(abs(a - b) <= TOLERANCE for a, b in zip(rect, whole))}
    for layer in SIGNAL_LAYERS:
        if layer not in covered:
            faults.append(f"LEF obstructions do not cover the outline on {layer}")
    for layer in sorted({layer for layer, _ in macro["obstructions"]} - set(OBSTRUCTION_LAYERS)):
        faults.append(f"LEF obstructs {layer}, outside {OBSTRUCTION_LAYERS[0]} to {OBSTRUCTION_LAYERS[-1]}")


def read_stripes(path):
    """Supply straps on the supply pin layer from the special nets of a DEF, in um."""
    stripes = {}
    net = None
    scale = None
    inside = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = number(path, line_number, line.split()[3])
                inside = line.startswith("SPECIALNETS")
                continue
            words = line.split()
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            elif words[:1] == ["-"]:
                net = words[1]
            elif SUPPLY_LAYER in words and "STRIPE" in words:
                match = re.search(rf"\b{SUPPLY_LAYER} (\d+) .*\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if not match or scale is None:
                    raise Unparsed(path, line_number, line)
                width, x1, y1, x2, y2 = match.groups()
                x1, y1, width = int(x1), int(y1), int(width)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if x1 == x2:
                    box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                stripes.setdefault(net, []).append(tuple(value / scale for value in box))
    if not stripes:
        raise Unparsed(path, 1, f"no {SUPPLY_LAYER} straps among the special nets")
    return stripes


# LIBERTY
class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, name):
        return [child for child in self.children if child.name == name]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(path, line, text[position:text.find("\n", position)])
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    tokens.append((None, line))
    index = 0

    def expect(value):
        nonlocal index
        token, token_line = tokens[index]
        if token != value:
            raise Unparsed(path, token_line, f"expected {value!r}, found {token!r}")
        index += 1

    def word():
        nonlocal index
        token, token_line = tokens[index]
        if token is None or token in "(){}:;,":
            raise Unparsed(path, token_line, f"expected a value, found {token!r}")
        index += 1
        return token.strip('"')

    def statements(group):
        nonlocal index
        while True:
            token, token_line = tokens[index]
            if token == "}" or token is None:
                return
            name = word()
            following = tokens[index][0]
            if following == ":":
                index += 1
                group.attributes[name] = word()
                expect(";")
            elif following == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    args.append(word())
                    if tokens[index][0] == ",":
                        index += 1
                expect(")")
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args, token_line)
                    statements(child)
                    expect("}")
                    group.children.append(child)
                else:
                    expect(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unparsed(path, token_line, f"{name} {following}")

    root = Group("file", [], 1)
    statements(root)
    if tokens[index][0] is not None:
        raise Unparsed(path, tokens[index][1], f"unmatched {tokens[index][0]!r}")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes:
        raise Unparsed(path, 1, "not one library group")
    return libraries[0]


def table_shape(table, templates, path):
    """Checks that a table's values fill its indexes; returns False if not."""
    template = templates.get(table.args[0] if table.args else "", {})
    indexes = []
    for axis in ("index_1", "index_2", "index_3"):
        entry = table.attributes.get(axis) or template.get(axis)
        if entry:
            indexes.append(len(entry[0][0].split(",")))
    values = table.attributes.get("values")
    if not values:
        return False
    rows = values[0]
    if not indexes or table.args == ["scalar"]:
        return len(rows) == 1 and len(rows[0].split(",")) == 1
    if len(indexes) == 1:
        return len(rows) == 1 and len(rows[0].split(",")) == indexes[0]
    return len(rows) == indexes[0] and all(len(row.split(",")) == indexes[1] for row in rows)


def liberty_pins(cell):
    """{pin: (direction, group)} of a cell, bus members included."""
    pins = {}
    for child in cell.children:
        if child.name == "pin":
            pins[child.args[0]] = (child.attributes.get("direction"), child)
        elif child.name == "bus":
            for member in child.find("pin"):
                pins[member.args[0]] = (member.attributes.get("direction", child.attributes.get("direction")), member)
    return pins


def check_liberty(path, plan, ports, faults):
    library = read_liberty(path)
    name = library.args[0] if library.args else ""
    match = re.fullmatch(rf"{TOP}_({'|'.join(TIMING_MODES)})_({'|'.join(CORNERS)})", name)
    if not match:
        faults.append(f"{path}: library {name} is not named {TOP}_MODE_CORNER")
        return
    mode = match.group(1)
    templates = {group.args[0]: group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        faults.append(f"{name}: cells {[cell.args for cell in cells]}, not {TOP} alone")
        return
    pins = liberty_pins(cells[0])

    # PINS
    for pin in sorted(set(pins) - set(ports)):
        faults.append(f"{name}: pin {pin} is not a port of the netlist")
    for port, direction in ports.items():
        if port not in pins:
            faults.append(f"{name}: no pin {port}")
        elif pins[port][0] != direction:
            faults.append(f"{name}: pin {port} is {pins[port][0]}, the netlist's port {direction}")
    supplies = sorted(group.args[0] for group in cells[0].find("pg_pin"))
    if supplies != sorted(SUPPLIES):
        faults.append(f"{name}: supply pins {supplies}, not {sorted(SUPPLIES)}")

    # ARCS
    for pin_name, (direction, pin) in pins.items():
        for arc in pin.find("timing"):
            for table in arc.children:
                if not table_shape(table, templates, path):
                    faults.append(f"{name}: {pin_name} has a {table.name} table (line {table.line}) "
                                  f"whose values do not fill its indexes")
    clocks = GROUP_CLOCKS[mode]
    for clock in sorted(set(clocks.values())):
        if clock not in pins or pins[clock][1].attributes.get("clock") != "true":
            faults.append(f"{name}: {clock} is no clock pin")
    for port, entry in plan.items():
        clock = clocks.get(entry["group"])
        if clock is None or UNTIMED.match(port) or port not in pins:
            continue
        arcs = [arc for arc in pins[port][1].find("timing") if arc.attributes.get("related_pin") == clock]
        needed = {"input": {"setup_rising": ("rise_constraint", "fall_constraint"),
                            "hold_rising": ("rise_constraint", "fall_constraint")},
                  "output": {"rising_edge": ("cell_rise", "cell_fall")}}[entry["direction"]]
        for kind, tables in needed.items():
            found = [arc for arc in arcs if arc.attributes.get("timing_type") == kind
                     and all(arc.find(table) for table in tables)]
            if not found:
                faults.append(f"{name}: {port} has no {kind} arc to {clock}")


# SPEF
SPEF_HEADER = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|'
                         r'T_UNIT|C_UNIT|R_UNIT|L_UNIT)\b')
SPEF_BODY = re.compile(r'^(\*D_NET \S+ \S+|\*CONN|\*CAP|\*RES|\*END|\*[IP] \S+ [IOB]( \*[CLD] .*)?|'
                       r'\d+ \S+( \S+)? [-+0-9.eE]+)$')


def check_spef(path, ports, faults):
    names = {}
    spef_ports = {}
    design = None
    section = "header"
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            line = line.rstrip()
            if not line or line.startswith("//"):
                continue
            if section == "header":
                if line == "*NAME_MAP":
                    section = "names"
                    continue
                if not SPEF_HEADER.match(line):
                    raise Unparsed(path, line_number, line)
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip('"')
                continue
            if section == "names":
                match = re.fullmatch(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
            if section == "ports":
                match = re.fullmatch(r"(\*\d+|\S+) ([IOB])( \*[CLD] .*)?", line)
                if match and not line.startswith("*D_NET"):
                    spef_ports[names.get(match.group(1), match.group(1))] = match.group(2)
                    continue
                section = "nets"
            if section == "nets" and SPEF_BODY.match(line):
                continue
            raise Unparsed(path, line_number, line)
    if design != TOP:
        faults.append(f"{path}: design {design}, not {TOP}")
    expected = {port: {"input": "I", "output": "O", "inout": "B"}[direction] for port, direction in ports.items()}
    if spef_ports != expected:
        differ = sorted(set(spef_ports.items()) ^ set(expected.items()))
        faults.append(f"{path}: ports differ from the netlist's: {', '.join(map(str, differ[:5]))}")


# GDS
def read_gds(path):
    """{structure: {"refs": {name: count}, "shapes": {(layer, type)}, "texts": {text}}}"""
    data = Path(path).read_bytes()
    structures = {}
    structure = element = None
    position = 0
    size = len(data)
    while position + 4 <= size:
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > size:
            raise Unparsed(path, position, f"record of length {length}")
        start = position + 4
        position += length
        if kind == 0x10:                                # XY
            continue
        body = data[start:position]
        if kind == 0x06:                                # STRNAME
            structure = structures[body.rstrip(b"\0").decode()] = {"refs": {}, "shapes": set(), "texts": set()}
        elif kind in (0x08, 0x09, 0x2D):                # BOUNDARY, PATH, BOX
            element = ["shape", None, None]
        elif kind in (0x0A, 0x0B):                      # SREF, AREF
            element = ["ref", None, 1]
        elif kind == 0x0C:                              # TEXT
            element = ["text", None, None]
        elif kind == 0x0D:                              # LAYER
            element[1] = struct.unpack(">h", body)[0]
        elif kind in (0x0E, 0x16, 0x2E):                # DATATYPE, TEXTTYPE, BOXTYPE
            element[2] = struct.unpack(">h", body)[0]
        elif kind == 0x12:                              # SNAME
            element[1] = body.rstrip(b"\0").decode()
        elif kind == 0x13:                              # COLROW
            columns, rows = struct.unpack(">hh", body)
            element[2] = columns * rows
        elif kind == 0x19:                              # STRING
            element[1] = body.rstrip(b"\0").decode()
        elif kind == 0x11:                              # ENDEL
            if element[0] == "shape":
                structure["shapes"].add((element[1], element[2]))
            elif element[0] == "ref":
                structure["refs"][element[1]] = structure["refs"].get(element[1], 0) + element[2]
            else:
                structure["texts"].add(element[1])
        elif kind == 0x04:                              # ENDLIB
            return structures
    raise Unparsed(path, position, "no ENDLIB record")


def check_gds(path, plan, macro_lef, macro, macros, faults):
    structures = read_gds(path)
    referenced = {name for structure in structures.values() for name in structure["refs"]}
    tops = sorted(set(structures) - referenced)
    if tops != [TOP]:
        faults.append(f"GDS top cells {tops}, not {TOP} alone")
        return
    top = structures[TOP]
    if top["refs"].get(macro, 0) != macros:
        faults.append(f"GDS places {top['refs'].get(macro, 0)} {macro}, the netlist {macros}")
    for port in sorted(set(plan) - top["texts"]):
        faults.append(f"GDS has no label {port} in {TOP}")

    # MACRO ABSTRACT
    abstract = read_lef(macro_lef)[macro]
    cell = structures.get(macro, {"shapes": set(), "texts": set()})
    for layer in sorted({layer for pin in abstract["pins"].values() for layer, _ in pin["rects"]}):
        if (GDS_LAYERS[layer], PIN_PURPOSE) not in cell["shapes"]:
            faults.append(f"GDS {macro} has no pin shapes on {layer}")
    for pin in sorted(set(abstract["pins"]) - cell["texts"]):
        faults.append(f"GDS {macro} has no label {pin}")
    for layer in sorted({layer for layer, _ in abstract["obstructions"]}):
        if (GDS_LAYERS[layer], OBSTRUCTION_PURPOSE) not in cell["shapes"]:
            faults.append(f"GDS {macro} has no obstruction on {layer}")


# STAND-ALONE SDC
# A timer outside the sign-off installation lacks the helper, its procs and
# the SDC's own folder, so none of them may be named.
SDC_FOREIGN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"info script|::env"), "depends on where it is read"),
]


def check_sdc_text(path, faults):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, fault in SDC_FOREIGN:
            if pattern.search(line):
                faults.append(f"{path}:{number} {fault}: {line.strip()[:80]}")
        # Object names in braces may hold a $, as in u_x.q$_DFF_P_/CLK.
        outside = re.sub(r"\{[^{}]*\}", "", line)
        for name in re.findall(r"\$(\w+)", outside):
            faults.append(f"{path}:{number} uses the variable ${name}, which a timer lacks")


def read_session(path):
    """The report of a timer session on one SDC: its lines by kind, and whether it ran to the end."""
    report = {"sdc": None, "helper": None, "complete": False, "messages": [], "errors": [], "slacks": {}, "worst": {},
              "ended": False}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "sdc" and len(words) == 2:
            report["sdc"] = words[1]
        elif kind == "helper" and len(words) == 2:
            report["helper"] = words[1]
        elif line == "constraints complete":
            report["complete"] = True
        elif kind == "message":
            report["messages"].append(line[8:])
        elif kind == "error":
            report["errors"].append(line[6:])
        elif kind == "slack" and len(words) == 5:
            report["slacks"][tuple(words[1:4])] = words[4]
        elif kind == "worst" and len(words) == 4:
            report["worst"][tuple(words[1:3])] = words[3]
        elif line == "end":
            report["ended"] = True
        else:
            raise Unparsed(path, number, line)
    return report


def effective_constraints(path):
    """Constraint lines that the timer wrote after reading, and the reference pins of each clock."""
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    pins = {}
    for line in lines:
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    return lines, pins


def check_sdc_sessions(path, sessions, against_helper, faults):
    """Faults of the stand-alone session on one SDC, and the line that sums it up if it has none."""
    stem = Path(path).stem
    label = f"sdc {stem}"
    standalone = Path(sessions) / f"{stem}.standalone"
    helper = Path(sessions) / f"{stem}.helper"
    if not standalone.is_file():
        faults.append(f"{label}: not judged, no session report {standalone}")
        return None

    # ALONE
    alone = read_session(standalone)
    count = len(faults)
    for message in alone["messages"]:
        faults.append(f"{label}: reading gave {message[:200]}")
    for error in alone["errors"]:
        faults.append(f"{label}: the timer stopped: {error[:200]}")
    if alone["errors"]:
        return None
    if alone["helper"] != "none":
        faults.append(f"{label}: after reading, the session holds the helper's {alone['helper']}")
    if not alone["complete"] or not alone["ended"] or not alone["slacks"]:
        faults.append(f"{label}: not judged, the session report {standalone} stops early")
    if not Path(f"{standalone}.sdc").is_file():
        faults.append(f"{label}: not judged, no {standalone}.sdc")
        return None
    lines, pins = effective_constraints(f"{standalone}.sdc")
    pin_text = ", ".join(f"{clock} at {' and '.join(sorted(found))}" for clock, found in sorted(pins.items()))
    if not against_helper:
        return f"{label}: read alone, {pin_text or 'no reference pins'}"

    # AGAINST THE HELPER
    if not helper.is_file() or not Path(f"{helper}.sdc").is_file():
        faults.append(f"{label}: not judged, no session with the helper ({helper})")
        return None
    reference = read_session(helper)
    if reference["errors"] or not reference["ended"] or not reference["complete"]:
        faults.append(f"{label}: not judged, the session with the helper did not finish ({helper})")
        return None
    if reference["helper"] == "none":
        faults.append(f"{label}: not judged, {reference['sdc']} did not load the helper")
    reference_lines, reference_pins = effective_constraints(f"{helper}.sdc")
    if pins != reference_pins:
        faults.append(f"{label}: reference pins {pin_text or 'none'}, with the helper "
                      + ", ".join(f"{clock} at {' and '.join(sorted(found))}"
                                  for clock, found in sorted(reference_pins.items())))
    differ = sorted(set(lines) ^ set(reference_lines))
    if differ:
        faults.append(f"{label}: {len(differ)} lines of the timer's constraints differ from those with the "
                      f"helper, first: {differ[0][:160]}")
    keys = set(alone["slacks"]) | set(reference["slacks"])
    changed = [key for key in sorted(keys) if alone["slacks"].get(key) != reference["slacks"].get(key)]
    for key in changed[:5]:
        faults.append(f"{label}: slack of {' '.join(key)} {alone['slacks'].get(key, 'missing')} ps, "
                      f"with the helper {reference['slacks'].get(key, 'missing')} ps")
    if len(changed) > 5:
        faults.append(f"{label}: {len(changed) - 5} more port slacks differ")
    if alone["worst"] != reference["worst"] or len(alone["worst"]) != 4:
        def listed(worst):
            return ", ".join(f"{corner} {delay} {value} ps" for (corner, delay), value in sorted(worst.items()))
        faults.append(f"{label}: worst slacks {listed(alone['worst']) or 'none'}, "
                      f"with the helper {listed(reference['worst']) or 'none'}")
    if len(faults) > count:
        return None
    worst = alone["worst"]
    return (f"{label}: {pin_text}; {len(keys)} port slacks and the worst slacks (setup "
            f"{float(worst[('slow', 'max')]):+.3f} ps at SS, hold {float(worst[('fast', 'min')]):+.3f} ps at FF) "
            f"as with the helper")


# MACRO MAP
# BIST_FAIL is two ring registers. Fail bit f, that of buffer f, is bit f % 8
# of register 0x24 + f // 8, and every bit without a macro reads zero.
MAP_HEADER = ["register", "bit", "reads", "buffer", "instance", "master", "x_um", "y_um", "orientation"]
FAIL_REGISTERS = (0x24, 0x25)


def read_components(path, master):
    """{name: (x, y, orientation)} of the DEF's placed components of one master, in um."""
    placed = {}
    scale = None
    inside = False
    statement = ""
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = number(path, line_number, line.split()[3])
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) > 2 and words[0] == "-" and words[2] == master:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if not match or scale is None:
                    raise Unparsed(path, line_number, statement)
                placed[words[1].replace("\\", "")] = (int(match.group(1)) / scale, int(match.group(2)) / scale,
                                                      match.group(3))
            statement = ""
        else:
            raise Unparsed(path, 1, "no complete COMPONENTS section")
    return placed


def check_map(path, def_path, macro, template, count, instances, faults):
    with open(path) as file:
        lines = [(index, line) for index, line in enumerate(file, 1) if not line.startswith("#")]
    if not lines or [field.strip() for field in lines[0][1].split(",")] != MAP_HEADER:
        raise Unparsed(path, lines[0][0] if lines else 1, lines[0][1] if lines else "no header")
    placed = read_components(def_path, macro)
    rows = {}
    buffers = {}
    for line_number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(MAP_HEADER) or fields[0] not in [f"0x{address:02X}" for address in FAIL_REGISTERS] \
                or not fields[1].isdigit() or int(fields[1]) > 7 or fields[2] not in ("fail", "zero"):
            raise Unparsed(path, line_number, line)
        row = dict(zip(MAP_HEADER, fields))
        key = (row["register"], int(row["bit"]))
        if key in rows:
            faults.append(f"bist map: {key[0]} bit {key[1]} is listed twice")
        rows[key] = row
        if row["reads"] == "zero":
            if any(fields[3:]):
                faults.append(f"bist map: {key[0]} bit {key[1]} reads zero and names a macro")
            continue
        if not row["buffer"].isdigit():
            raise Unparsed(path, line_number, line)
        buffer = int(row["buffer"])
        if buffer in buffers:
            faults.append(f"bist map: buffer {buffer} is listed twice")
        buffers[buffer] = row
        expected = (f"0x{FAIL_REGISTERS[0] + buffer // 8:02X}", buffer % 8)
        if key != expected:
            faults.append(f"bist map: buffer {buffer} at {key[0]} bit {key[1]}, expected {expected[0]} bit {expected[1]}")
        name = row["instance"]
        if name != template.format(buffer=buffer):
            faults.append(f"bist map: buffer {buffer} is {name}, expected {template.format(buffer=buffer)}")
        if row["master"] != macro:
            faults.append(f"bist map: {name} is a {row['master']}, not a {macro}")
        if name not in placed:
            faults.append(f"bist map: {name} is not a {macro} of the DEF")
        else:
            x, y, orientation = placed[name]
            for field, value in (("x_um", f"{x:.3f}"), ("y_um", f"{y:.3f}"), ("orientation", orientation)):
                if row[field] != value:
                    faults.append(f"bist map: {name} {field}: map '{row[field]}', DEF '{value}'")
        if instances is not None and instances.get(name, (None,))[0] != macro:
            faults.append(f"bist map: {name} is not a {macro} of the netlist")
    for name in sorted(set(placed) - {row["instance"] for row in buffers.values()}):
        faults.append(f"bist map: {name} is in the DEF and not in the map")
    if len(placed) != count:
        faults.append(f"bist map: the DEF holds {len(placed)} {macro}, expected {count}")
    for address in FAIL_REGISTERS:
        for bit in range(8):
            register = f"0x{address:02X}"
            if (register, bit) not in rows:
                faults.append(f"bist map: no row for {register} bit {bit}")
                continue
            fail = (address - FAIL_REGISTERS[0]) * 8 + bit
            if rows[(register, bit)]["reads"] != ("fail" if fail < count else "zero"):
                faults.append(f"bist map: {register} bit {bit} reads {rows[(register, bit)]['reads']}, "
                              f"expected {'fail' if fail < count else 'zero'}")
    return f"map of {len(buffers)} macros to BIST_FAIL"


# SCAN CHAINS
# A chain is traced from its scan_out port back to its scan_in port through
# each flop's SI and through the buffers, delay cells and inverters of its
# links. Every stage of the kit's scan flop (QN only) inverts.
LINK_CELL = re.compile(r"^(BUF|HB|INV)")


def read_chains(path):
    """{chain: [flop, ...]} in order from scan_in."""
    chains = {}
    with open(path) as file:
        lines = list(enumerate(file, 1))
    if not lines or lines[0][1].strip() != "chain,position,name":
        raise Unparsed(path, 1, lines[0][1] if lines else "no header")
    for line_number, line in lines[1:]:
        fields = line.rstrip("\n").split(",")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unparsed(path, line_number, line)
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise Unparsed(path, line_number, f"position {fields[1]} follows {len(chain) - 1}")
        chain.append(fields[2].replace("\\", ""))
    return chains


def trace_chain(chain, detail, drivers):
    """The flops of one chain from scan_in and the inverters of its links, or a fault."""
    instances = detail["instances"]
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    for _ in range(len(instances) + len(detail["assigns"]) + 1):
        if net in detail["assigns"]:
            net = detail["assigns"][net]
            continue
        if net == f"scan_in[{chain}]":
            return flops[::-1], inverters, None
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver that a scan link may have"
        name, pin = drivers[net]
        master, pins = instances[name]
        if pin == "QN" and "SI" in pins:
            flops.append(name)
            net = pins["SI"]
        elif pin == "Y" and LINK_CELL.match(master) and "A" in pins:
            inverters += master.startswith("INV")
            net = pins["A"]
        else:
            return flops, inverters, f"the link at net {net} passes {name} ({master})"
    return flops, inverters, "the trace does not end"


def check_chains(path, lengths_path, detail, ports, faults):
    chains = read_chains(path)
    instances = detail["instances"]
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    count = sum(port.startswith("scan_in[") for port in ports)
    if sorted(chains) != list(range(count)):
        faults.append(f"scan chains: {path} holds chains {sorted(chains)}, the netlist {count} scan_in ports")

    # ORDER
    parity = {}
    for chain, listed in sorted(chains.items()):
        flops, inverters, fault = trace_chain(chain, detail, drivers)
        if fault:
            faults.append(f"scan chains: chain {chain}: {fault}, {len(flops)} flops from scan_out[{chain}]")
            continue
        parity[chain] = (len(flops) + inverters) % 2
        if flops != listed:
            index = next((index for index, pair in enumerate(zip(flops, listed)) if pair[0] != pair[1]),
                         min(len(flops), len(listed)))
            faults.append(f"scan chains: chain {chain} position {index}: netlist "
                          f"{flops[index] if index < len(flops) else 'ends'}, chain file "
                          f"{listed[index] if index < len(listed) else 'ends'} ({len(flops)} and {len(listed)} flops)")
    listed = [flop for chain in chains.values() for flop in chain]
    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in pins}
    for flop in sorted(scan_flops - set(listed))[:5]:
        faults.append(f"scan chains: scan flop {flop} is in no chain")
    for flop in sorted(flop for flop, times in Counter(listed).items() if times > 1)[:5]:
        faults.append(f"scan chains: {flop} is listed more than once")

    # LENGTHS
    with open(lengths_path) as file:
        lines = [(index, line) for index, line in enumerate(file, 1) if not line.startswith("#")]
    header = ["chain", "flops", "scan_in", "scan_out", "inverts"]
    if not lines or lines[0][1].strip().split(",") != header:
        raise Unparsed(lengths_path, lines[0][0] if lines else 1, lines[0][1] if lines else "no header")
    stated = {}
    for line_number, line in lines[1:]:
        fields = line.strip().split(",")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("yes", "no"):
            raise Unparsed(lengths_path, line_number, line)
        stated[int(fields[0])] = fields[1:]
    for chain in sorted(set(chains) | set(stated)):
        expected = [str(len(chains.get(chain, []))), f"scan_in[{chain}]", f"scan_out[{chain}]",
                    {0: "no", 1: "yes"}.get(parity.get(chain), "?")]
        if stated.get(chain) != expected:
            faults.append(f"scan lengths: chain {chain}: {','.join(stated.get(chain, ['missing']))}, "
                          f"expected {','.join(expected)}")
    lengths = sorted(len(chain) for chain in chains.values()) or [0]
    return f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops traced"


# FINAL NETLIST
# The hand-off netlist is the final netlist without the cells that have no
# signal pins (fill, tap and decap cells).
def check_final_netlist(path, macro, ports, detail, faults):
    final = {}
    _, final_ports, _ = read_netlist(path, macro, final)
    if final_ports != ports:
        faults.append(f"final netlist {path}: ports differ: "
                      f"{', '.join(sorted(set(final_ports.items()) ^ set(ports.items()))[:5])}")
    logical = {name: entry for name, entry in final["instances"].items() if entry[1]}
    handed = detail["instances"]
    for name in sorted(set(logical) - set(handed))[:5]:
        faults.append(f"final netlist: {name} ({logical[name][0]}) is missing from the hand-off netlist")
    for name in sorted(set(handed) - set(logical))[:5]:
        faults.append(f"final netlist: {name} ({handed[name][0]}) is not in the final netlist")
    changed = sorted(name for name in set(logical) & set(handed) if logical[name] != handed[name])
    for name in changed[:5]:
        faults.append(f"final netlist: {name} differs: {logical[name][0]} {sorted(logical[name][1].items())[:4]}, "
                      f"hand-off {handed[name][0]} {sorted(handed[name][1].items())[:4]}")
    if final["assigns"] != detail["assigns"]:
        faults.append("final netlist: the assigns differ from the hand-off netlist's")
    differ = len(set(logical) ^ set(handed)) + len(changed)
    if differ > 5:
        faults.append(f"final netlist: {differ} instances differ in all")
    return f"{len(handed)} instances as in the final netlist"


# RELEASE
# The content of a file is its lines without comments and spacing, so that a
# tool's header or layout does not count.
def content_digest(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            lines.append(" ".join(words))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_release(path):
    digests = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
            raise Unparsed(path, number, line)
        digests[words[0]] = words[1]
    return digests


def check_release(path, files, faults):
    recorded = read_release(path)
    for key, name in files.items():
        if key not in recorded:
            faults.append(f"{path} records no {key} digest")
            continue
        digest = content_digest(name)
        if digest != recorded[key]:
            faults.append(f"{key} {name} content digest {digest[:16]}, the release's {recorded[key][:16]}")
    return ", ".join(f"{key} as released ({recorded[key][:16]})" for key in files if key in recorded)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--views", help="folder of the views, which names every file below")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--macro-lef", help="the kit's LEF of the macro, which the GDS must carry")
    parser.add_argument("--macro", default=MACRO, help="the line buffers' macro master")
    parser.add_argument("--sdc", nargs="*", default=[], help="stand-alone SDCs")
    parser.add_argument("--sdc-sessions", help="folder of the timer sessions' reports on the SDCs")
    parser.add_argument("--against-helper", action="store_true",
                        help="compare each SDC's session with that of its source SDC, which loads the helper")
    parser.add_argument("--release", help="content digests of the released LEF and pin plan")
    parser.add_argument("--digest", nargs="+", help="print the content digest of each file and stop")
    parser.add_argument("--readme")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose supply straps the LEF pins must cover")
    parser.add_argument("--first-release", action="store_true",
                        help="no earlier release has this outline, so no LEF or pin plan is compared with one")
    parser.add_argument("--macros", type=int, help="the number of line buffer macros that the netlist must hold")
    parser.add_argument("--final-netlist", help="final netlist, which the hand-off netlist must equal but for "
                                                "cells without signal pins")
    parser.add_argument("--handoff-plan", help="the pin plan of the hand-off, which must equal --plan")
    parser.add_argument("--bist-map", help="map of the macros to their BIST_FAIL bits, held to the DEF")
    parser.add_argument("--map-instance", help="instance name of buffer {buffer}'s macro")
    parser.add_argument("--chains", help="scan chain file, traced through the netlist")
    parser.add_argument("--chain-lengths", help="length and inversion of each chain")
    args = parser.parse_args()
    if args.release and args.first_release:
        parser.error("--release and --first-release exclude each other")

    if args.digest:
        for path in args.digest:
            print(f"{content_digest(path)}  {path}")
        return 0

    if args.views:
        views = Path(args.views)
        args.netlist = args.netlist or views / f"{TOP}.v"
        args.lef = args.lef or views / f"{TOP}.lef"
        args.gds = args.gds or views / f"{TOP}.gds"
        args.readme = args.readme or views / "README.rst"
        args.liberty += [views / f"{TOP}_{mode}_{corner}.lib" for mode in TIMING_MODES for corner in CORNERS]
        args.spef += [views / f"{TOP}_{corner}.spef" for corner in CORNERS]
        args.sdc += [views / f"{mode}.sdc" for mode in SDC_MODES]
    if not args.netlist:
        parser.error("name --views or --netlist")

    faults = []
    named = [args.plan, args.outline, args.netlist, args.lef, args.gds, args.macro_lef, args.readme,
             args.def_file, args.release, *args.liberty, *args.spef, *args.sdc, args.final_netlist,
             args.handoff_plan, args.bist_map, args.chains, args.chain_lengths]
    missing = [str(path) for path in named if path is not None and not Path(path).is_file()]
    for path in missing:
        faults.append(f"missing file {path}")
    if args.gds and not args.macro_lef:
        faults.append("the GDS needs --macro-lef")
    if args.sdc and not args.sdc_sessions:
        faults.append("the SDCs are not judged without --sdc-sessions")
    if args.views and not (args.against_helper and (args.release or args.first_release)):
        faults.append("the views are judged with --against-helper and --release")
    if args.bist_map and not (args.def_file and args.map_instance and args.macros is not None):
        faults.append("the macro map needs --def, --map-instance and --macros")
    if bool(args.chains) != bool(args.chain_lengths):
        faults.append("the scan chains are judged with --chains and --chain-lengths together")

    checked = []
    try:
        if not missing:
            plan = read_plan(args.plan)
            outline = read_outline(args.outline)
            detail = {} if args.bist_map or args.chains or args.final_netlist else None
            module, ports, macros = read_netlist(args.netlist, args.macro, detail)
            checked.append(f"netlist {len(ports)} ports")
            if module != TOP:
                faults.append(f"the netlist's top is {module}, not {TOP}")
            for port in sorted(set(plan) ^ set(ports)):
                faults.append(f"port {port} is in {'the plan' if port in plan else 'the netlist'} alone")
            for port in sorted(set(plan) & set(ports)):
                if plan[port]["direction"] != ports[port]:
                    faults.append(f"port {port} is an {ports[port]} in the netlist, an {plan[port]['direction']} in the plan")
            if args.lef:
                stripes = read_stripes(args.def_file) if args.def_file else {}
                check_lef(args.lef, plan, outline, stripes, faults)
                checked.append(f"LEF over {sum(map(len, stripes.values()))} supply straps")
            for path in args.liberty:
                check_liberty(path, plan, ports, faults)
            checked.append(f"{len(args.liberty)} Liberty")
            for path in args.spef:
                check_spef(path, ports, faults)
            checked.append(f"{len(args.spef)} SPEF")
            if args.gds:
                check_gds(args.gds, plan, args.macro_lef, args.macro, macros, faults)
                checked.append("GDS")
            for path in args.sdc:
                before = len(faults)
                check_sdc_text(path, faults)
                if args.sdc_sessions:
                    summary = check_sdc_sessions(path, args.sdc_sessions, args.against_helper, faults)
                    found = len(faults) - before
                    if found or not summary:
                        summary = f"sdc {Path(path).stem}: {found} fault{'s' * (found != 1)}, listed below"
                    print(f"views check: {summary}")
            checked.append(f"{len(args.sdc)} SDC")
            if args.release:
                files = {"pin_plan": args.plan}
                if args.lef:
                    files["lef"] = args.lef
                checked.append(check_release(args.release, files, faults))
            if args.first_release:
                checked.append("no earlier release of this outline")
            if args.macros is not None:
                if macros != args.macros:
                    faults.append(f"the netlist holds {macros} {args.macro}, expected {args.macros}")
                checked.append(f"{macros} {args.macro}")
            if args.handoff_plan:
                if Path(args.handoff_plan).read_bytes() != Path(args.plan).read_bytes():
                    faults.append(f"pin plan {args.handoff_plan} differs from {args.plan}")
                checked.append("pin plan")
            if args.bist_map and args.def_file and args.map_instance and args.macros is not None:
                checked.append(check_map(args.bist_map, args.def_file, args.macro, args.map_instance, args.macros,
                                         detail["instances"], faults))
            if args.chains and args.chain_lengths:
                checked.append(check_chains(args.chains, args.chain_lengths, detail, ports, faults))
            if args.final_netlist:
                checked.append(check_final_netlist(args.final_netlist, args.macro, ports, detail, faults))
    except Unparsed as error:
        faults.append(str(error))

    for fault in faults:
        print(f"views check: {fault}")
    if faults:
        print(f"views check: FAIL, {len(faults)} fault{'s' * (len(faults) > 1)}")
        return 1
    print(f"views check: PASS, {', '.join(checked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
