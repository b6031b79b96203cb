#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
           "workload_energy_nj"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums are compared in mW, to the last digit that the tables print. Sign-off
# rounds nothing, so the margin only covers the sum of half a million floats.
TOLERANCE_MW = 0.001

HOLD_NAME = re.compile(r"^(hold\d+|link_hold_)")
REPAIR_NAME = re.compile(r"^(rebuffer|max_cap|load_slew|max_length|split|input\d|output\d|wire\d|place\d)")
SCAN_BUFFER_NAME = re.compile(r"^eco_scan_buffer_")
SPARE_NAME = re.compile(r"^spare_")
MACRO_CLOCK_PIN = "clk"
SCAN_PIN = "SI"

UNITS = {
    "u_linebuf": "linebuf",
    "u_window": "window",
    "u_direction": "direction",
    "u_recon": "recon",
    "u_interp0": "phase_interp",
    "u_interp1": "phase_interp",
    "u_out_fifo": "out_fifo",
    "u_stripe_ctrl": "stripe_ctrl",
    "u_writer": "writer",
    "u_ring": "ring",
    "u_mbist": "mbist",
    "u_core_reset": "reset_sync",
    "u_ring_reset": "reset_sync",
    "u_ring_reset_core": "reset_sync",
    "u_ring_clock_mux": "clock_mux",
    "u_datapath_gate": "top",
    "u_writer_gate": "writer",
    "u_mbist_gate": "mbist",
}

# Register groups that the plan judges apart from the rest of their unit
SUBGROUPS = [
    (re.compile(r"^u_linebuf\.g_pair\[\d+\]\.(addr_q|ce_lo_q|ce_hi_q|we_q|wdata_q)$"), "pair inputs"),
    (re.compile(r"^u_linebuf\.g_pair\[\d+\]\.(data_lo_q|data_hi_q)$"), "read data"),
    (re.compile(r"^u_linebuf\."), "read control"),
    (re.compile(r"^u_window\.g_row\[\d+\]\.slot_q$"), "staging slots"),
    (re.compile(r"^u_window\.g_row\[\d+\]\.window_q$"), "window rows"),
    (re.compile(r"^u_window\."), "control"),
]

CLASS_ORDER = ["clock tree", "clock gates", "flops", "hold and delay", "scan-link buffers", "repair buffers",
               "logic", "spares", "macros", "macros, locked estimate", "fill and tap"]


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def open_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# INPUTS

def read_report(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} columns, expected {len(COLUMNS)}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed power {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} given twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_macro_adders(config):
    """The fixed power that sign-off adds to each macro, by master, from the
    configuration and the files that it includes."""
    adders = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"no sign-off configuration {path}")
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            adders[master] = float(value)
        include = data.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(Path(name))
    return adders


class Library:
    def __init__(self):
        self.kind = {}
        self.directions = {}
        self.clock_pins = {}

    def read_lef(self, path):
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    self.kind[macro] = "core"
                    self.directions[macro] = {}
                    self.clock_pins[macro] = set()
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        self.kind[macro] = "block"
                    elif words[1] == "CORE" and len(words) > 2 and words[2] in ("SPACER", "WELLTAP", "ANTENNACELL"):
                        self.kind[macro] = "physical"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    self.clock_pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def check(self, master):
        if master not in self.kind:
            fail(f"cell {master} is in no LEF given")

    def is_output(self, master, pin):
        direction = self.directions[master].get(pin)
        if direction is None:
            base = pin.split("[")[0]
            direction = next((d for p, d in self.directions[master].items() if p.split("[")[0] == base), None)
        if direction is None:
            fail(f"cell {master} has no pin {pin}")
        return direction == "OUTPUT"

    def bus_width(self, master, pin):
        indices = [int(p[len(pin) + 1:-1]) for p in self.directions[master] if p.startswith(pin + "[")]
        return max(indices) + 1 if indices else 0


# NETLIST

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}.,;:#=]))")


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            break
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastindex
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


class Netlist:
    """A flat netlist as nets with their driver and loads."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        with open_text(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.parse(tokenize(text, path))
        self.connect()

    def parse(self, tokens):
        self.tokens = tokens
        self.at = 0
        modules = 0
        while self.at < len(tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path} holds more than one module; give a flat netlist")
                self.skip_to(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                fail(f"{self.path}: assign statements are not read")
            else:
                self.instance(word)
        if modules != 1:
            fail(f"{self.path} holds no module")
        del self.tokens

    def take(self):
        if self.at >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        kind, value = self.tokens[self.at]
        self.at += 1
        return value[1:] if kind == 1 else value

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def expect(self, value):
        seen = self.take()
        if seen != value:
            fail(f"{self.path}: expected {value!r}, read {seen!r}")

    def skip_to(self, value):
        while self.take() != value:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            self.ranges[name] = bits
            if kind in ("input", "output"):
                for net in self.expand(name):
                    (self.inputs if kind == "input" else self.outputs).add(net)
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                fail(f"{self.path}: unparsed declaration of {name}")

    def expand(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        step = -1 if bits[0] >= bits[1] else 1
        return [f"{name}[{i}]" for i in range(bits[0], bits[1] + step, step)]

    def expression(self):
        """Bit nets of one connection, most significant first; None is a constant or no net."""
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"{self.path}: unparsed concatenation")
        kind, value = self.tokens[self.at]
        self.at += 1
        if kind == 3:
            width = int(value.split("'")[0])
            return [None] * width
        if kind not in (1, 2):
            fail(f"{self.path}: unparsed connection at {value!r}")
        name = value[1:] if kind == 1 else value
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.expand(name)

    def instance(self, master):
        self.library.check(master)
        name = self.take()
        if name in self.cells:
            fail(f"{self.path}: instance {name} given twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = self.expression()
            self.expect(")")
            width = self.library.bus_width(master, pin)
            if width:
                if len(bits) != width:
                    fail(f"{self.path}: {name} pin {pin} takes {width} bits, {len(bits)} given")
                for index, net in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                fail(f"{self.path}: {name} pin {pin} takes one bit, {len(bits)} given")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.cells[name] = master
        self.pins[name] = pins

    def connect(self):
        for net in self.inputs:
            self.driver[net] = (None, net)
        for net in self.outputs:
            self.loads[net].append((None, net))
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.library.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs_of(self, name):
        master = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items()
                if net is not None and not self.library.is_output(master, pin)]

    def outputs_of(self, name):
        master = self.cells[name]
        return [net for pin, net in self.pins[name].items()
                if net is not None and self.library.is_output(master, pin)]


# CLASSES

def register_group(name):
    """RTL register of a flop: its name without the synthesis suffix and bit indices."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    top = name.split(".")[0]
    if "." not in name:
        return "top"
    return UNITS.get(top, top[2:] if top.startswith("u_") else top)


def flop_unit(group):
    unit = unit_of(group)
    for pattern, label in SUBGROUPS:
        if pattern.match(group):
            return f"{unit}, {label}"
    return unit


class Breakdown:
    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.kind = {}
        self.find_kinds()
        self.find_clock_tree()
        self.label = {}
        self.find_classes()
        self.find_logic_units()

    def find_kinds(self):
        for name, master in self.netlist.cells.items():
            kind = self.library.kind[master]
            if kind == "core" and self.library.clock_pins[master]:
                outputs = [p for p, d in self.library.directions[master].items() if d == "OUTPUT"]
                kind = "gate" if outputs == ["GCLK"] else "flop"
            self.kind[name] = kind

    def clock_sinks(self):
        for name, kind in self.kind.items():
            if kind in ("flop", "gate"):
                for pin in self.library.clock_pins[self.netlist.cells[name]]:
                    net = self.netlist.pins[name].get(pin)
                    if net is not None:
                        yield name, net
            elif kind == "block":
                net = self.netlist.pins[name].get(MACRO_CLOCK_PIN)
                if net is not None:
                    yield name, net

    def find_clock_tree(self):
        """Cells between the clock ports and the clock pins, and for each cell of
        the tree the flops and macros that it clocks."""
        self.clock_parent = {}
        self.tree = set()
        pending = list(self.clock_sinks())
        seen = set()
        while pending:
            sink, net = pending.pop()
            driver, _ = self.netlist.driver.get(net, (None, None))
            self.clock_parent[sink] = driver
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if self.kind[driver] == "core":
                self.tree.add(driver)
                pending += [(driver, n) for _, n in self.netlist.inputs_of(driver)]
        self.children = collections.defaultdict(list)
        for sink, parent in self.clock_parent.items():
            if parent is not None:
                self.children[parent].append(sink)
        self.sinks = {}

    def sink_count(self, name):
        if name not in self.sinks:
            if name in self.tree or self.kind.get(name) == "gate":
                total = 0
                stack = [name]
                while stack:
                    cell = stack.pop()
                    for child in self.children.get(cell, []):
                        if child in self.tree or self.kind[child] == "gate":
                            stack.append(child)
                        else:
                            total += 1
                self.sinks[name] = total
            else:
                self.sinks[name] = 1
        return self.sinks[name]

    def single_input(self, name):
        return self.kind[name] == "core" and len(self.netlist.inputs_of(name)) == 1 \
            and len(self.netlist.outputs_of(name)) == 1

    def scan_only(self, name):
        """True when every pin that the cell's output reaches, through buffers and
        inverters, is a scan input or a scan output port."""
        stack = list(self.netlist.outputs_of(name))
        seen = set()
        reached = False
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                if load is None:
                    if not net.startswith("scan_out"):
                        return False
                    reached = True
                elif self.single_input(load) and load not in self.tree:
                    stack += self.netlist.outputs_of(load)
                elif self.kind[load] == "flop" and pin == SCAN_PIN:
                    reached = True
                else:
                    return False
        return reached

    def find_classes(self):
        for name, master in self.netlist.cells.items():
            kind = self.kind[name]
            if kind == "physical":
                self.label[name] = ("fill and tap", "")
            elif kind == "block":
                self.label[name] = ("macros", unit_of(name))
            elif SPARE_NAME.match(name):
                self.label[name] = ("spares", self.spare_use(name))
            elif kind == "gate":
                self.label[name] = ("clock gates", unit_of(name))
            elif kind == "flop":
                self.label[name] = ("flops", flop_unit(register_group(name)))
            elif name in self.tree:
                self.label[name] = ("clock tree", "")
            elif HOLD_NAME.match(name) or re.match(r"^(HB\d|DLY)", master):
                self.label[name] = ("hold and delay", "scan link" if self.scan_only(name) else "functional")
            elif SCAN_BUFFER_NAME.match(name):
                self.label[name] = ("scan-link buffers", "")
            elif REPAIR_NAME.match(name):
                self.label[name] = ("repair buffers", "")

    def spare_use(self, name):
        """A spare is in use when its output reaches, through other spares and
        buffers, a pin other than a scan input."""
        kind = "flop" if self.kind[name] == "flop" else "cell"
        stack = list(self.netlist.outputs_of(name))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                if load is None:
                    if not net.startswith("scan_out"):
                        return f"{kind}, in use"
                elif pin == SCAN_PIN and self.kind[load] == "flop":
                    continue
                elif SPARE_NAME.match(load) and self.kind[load] != "flop" or self.single_input(load):
                    stack += self.netlist.outputs_of(load)
                else:
                    return f"{kind}, in use"
        return f"{kind}, idle"

    def endpoint_unit(self, load, pin):
        if load is None:
            return "ports"
        if self.kind[load] == "flop" and not SPARE_NAME.match(load):
            return unit_of(register_group(load))
        if self.kind[load] in ("gate", "block", "flop"):
            return "spares" if SPARE_NAME.match(load) else unit_of(load)
        return None

    def find_logic_units(self):
        """Each combinational cell takes the unit that most of its loads belong
        to, the flops, macros and ports by name and other cells in turn."""
        logic = [name for name, kind in self.kind.items()
                 if kind == "core" and name not in self.tree and not SPARE_NAME.match(name)]
        logic_set = set(logic)
        fanout = {}
        waiting = {}
        users = collections.defaultdict(list)
        for name in logic:
            loads = [load for net in self.netlist.outputs_of(name) for load in self.netlist.loads.get(net, [])]
            fanout[name] = loads
            inner = {load for load, _ in loads if load in logic_set}
            waiting[name] = len(inner)
            for load in inner:
                users[load].append(name)
        self.unit = {}
        ready = collections.deque(sorted(name for name in logic if waiting[name] == 0))
        while ready:
            name = ready.popleft()
            votes = collections.Counter()
            for load, pin in fanout[name]:
                unit = self.unit.get(load) if load in logic_set else self.endpoint_unit(load, pin)
                if unit:
                    votes[unit] += 1
            self.unit[name] = min(votes, key=lambda u: (-votes[u], u)) if votes else "unloaded"
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.unit) != len(logic):
            fail(f"{len(logic) - len(self.unit)} cells lie on combinational loops")
        for name in logic:
            if name not in self.label:
                self.label[name] = ("logic", self.unit[name])


# REPORT

def rows_of(breakdown, instances, adders):
    names = set(breakdown.netlist.cells)
    missing = sorted(names - set(instances))
    extra = sorted(set(instances) - names)
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} power rows name no instance of the netlist, first {extra[0]}")
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in instances.items():
        if cell != breakdown.netlist.cells[name]:
            fail(f"{name} is {cell} in the power rows and {breakdown.netlist.cells[name]} in the netlist")
        row = rows[breakdown.label[name]]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value
    for name, (cell, values) in instances.items():
        if breakdown.kind[name] == "block":
            if cell not in adders:
                fail(f"the configuration gives no fixed power for the macro {cell}")
            row = rows[("macros, locked estimate", unit_of(name))]
            row[4] += adders[cell]
    return rows


def check_totals(rows, figures):
    faults = []
    total = sum(row[4] for row in rows.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        faults.append(f"classes add up to {total:.4f} mW, sign-off gives power_mw {figures['power_mw']:.4f}")
    for index, name in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        part = sum(row[index] for row in rows.values())
        if abs(part - figures[name]) > TOLERANCE_MW:
            faults.append(f"{name} adds up to {part:.4f} mW, sign-off gives {figures[name]:.4f}")
    macros = sum(row[4] for key, row in rows.items() if key[0].startswith("macros"))
    if abs(macros - figures["macro_power_mw"]) > TOLERANCE_MW:
        faults.append(f"macros add up to {macros:.4f} mW, sign-off gives macro_power_mw {figures['macro_power_mw']:.4f}")
    return faults


def group_power(breakdown, instances):
    """Flop power of each register group, and its share of the clock tree and
    clock gates above it, split evenly over the flops and macros below each cell."""
    share = {}

    def tree_share(cell):
        if cell is None:
            return 0.0
        if cell not in share:
            chain = []
            while cell is not None and cell not in share:
                chain.append(cell)
                cell = breakdown.clock_parent.get(cell)
            above = share.get(cell, 0.0)
            for link in reversed(chain):
                above += instances[link][1][3] / breakdown.sink_count(link)
                share[link] = above
            return share[chain[0]]
        return share[cell]

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in breakdown.kind.items():
        if kind != "flop" or SPARE_NAME.match(name):
            continue
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += instances[name][1][3]
        group[2] += tree_share(breakdown.clock_parent.get(name))
    return groups


def read_activity(path):
    with open_text(path) as handle:
        reader = csv.DictReader(handle)
        needed = {"group", "changed_cycles", "cycles", "change_pct"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
        return {row["group"]: row for row in reader}


def ordered(rows):
    def key(item):
        (cls, unit), row = item
        return (CLASS_ORDER.index(cls) if cls in CLASS_ORDER else len(CLASS_ORDER), cls, -row[4], unit)
    return sorted(rows.items(), key=key)


def print_table(rows, figures):
    total = figures["power_mw"]
    print(f"{'class':<24} {'unit':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    last = None
    for (cls, unit), row in ordered(rows):
        if cls != last and last is not None:
            print()
        last = cls
        print(f"{cls:<24} {unit:<28} {row[0]:>7} {row[1]:>9.3f} {row[2]:>9.3f} {row[3]:>8.3f} {row[4]:>9.3f} "
              f"{100 * row[4] / total:>5.1f}%")
    print()
    classes = collections.defaultdict(lambda: [0, 0.0])
    for (cls, _), row in rows.items():
        classes[cls][0] += row[0]
        classes[cls][1] += row[4]
    print(f"{'class':<24} {'cells':>7} {'total mW':>9} {'share':>6}")
    for cls in sorted(classes, key=lambda c: CLASS_ORDER.index(c) if c in CLASS_ORDER else len(CLASS_ORDER)):
        print(f"{cls:<24} {classes[cls][0]:>7} {classes[cls][1]:>9.3f} {100 * classes[cls][1] / total:>5.1f}%")
    logic = sum(row[4] for key, row in rows.items() if not key[0].startswith("macros"))
    print(f"{'all but the macros':<24} {'':>7} {logic:>9.3f} {100 * logic / total:>5.1f}%")
    print(f"{'total':<24} {'':>7} {sum(r[4] for r in rows.values()):>9.3f}")


def print_figures(figures, rows):
    print("sign-off figures (estimates: the macros rest on a typical view and a fixed power)")
    for name in FIGURES:
        print(f"  {name:<24} {figures[name]:.3f}")
    print(f"  {'logic_power_mw':<24} {figures['power_mw'] - figures['macro_power_mw']:.3f}")
    clock = sum(row[4] for key, row in rows.items() if key[0] in ("clock tree", "clock gates"))
    flops = sum(row[4] for key, row in rows.items() if key[0] == "flops" or key[1].startswith("flop"))
    print(f"  clock tree and gates here {clock:.3f} mW, sign-off's clock group {figures['clock_power_mw']:.3f} mW")
    print(f"  flops here {flops:.3f} mW, sign-off's sequential group {figures['sequential_power_mw']:.3f} mW")
    print()


def group_rows(groups, activity):
    rows = []
    for group, (flops, power, tree) in groups.items():
        seen = activity.get(group, {}) if activity is not None else {}
        rows.append([group, flops, seen.get("clock", ""), power, tree, power + tree, seen.get("change_pct", "")])
    return sorted(rows, key=lambda row: (-row[5], row[0]))


def print_groups(groups, activity, count):
    print("register groups by clock power: their flops, and their share of the tree and gates above them")
    print(f"{'group':<36} {'flops':>5} {'clock':<9} {'flops mW':>8} {'tree mW':>8} {'sum mW':>8} {'changes':>8}")
    for group, flops, clock, power, tree, total, change in group_rows(groups, activity)[:count]:
        change = f"{float(change):.1f}%" if change else "n/a"
        print(f"{group:<36} {flops:>5} {clock:<9} {power:>8.3f} {tree:>8.3f} {total:>8.3f} {change:>8}")
    print()


def write_csv(path, rows, figures):
    total = figures["power_mw"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
        for (cls, unit), row in ordered(rows):
            writer.writerow([cls, unit, row[0]] + [f"{value:.4f}" for value in row[1:]] + [f"{100 * row[4] / total:.2f}"])


def write_groups(path, groups, activity):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "flops", "clock", "flop_mw", "tree_mw", "clock_mw", "change_pct"])
        for row in group_rows(groups, activity):
            writer.writerow(row[:3] + [f"{value:.4f}" for value in row[3:6]] + [row[6]])


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off layout by class and unit.")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", help="power/instances.tsv beside the report")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the macros' fixed power")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--activity", help="register activity CSV")
    parser.add_argument("--csv", help="write the classes here")
    parser.add_argument("--groups-csv", help="write the register groups here")
    parser.add_argument("--top", type=int, default=20, help="register groups printed")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
        instances = read_instances(args.instances or str(Path(args.report).parent / "power" / "instances.tsv"))
        adders = read_macro_adders(args.config)
        library = Library()
        for path in args.lef:
            library.read_lef(path)
        netlist = Netlist(args.netlist, library)
        breakdown = Breakdown(netlist)
        rows = rows_of(breakdown, instances, adders)
        activity = read_activity(args.activity) if args.activity else None
        groups = group_power(breakdown, instances)
        if activity is not None:
            missing = sorted(set(groups) - set(activity))
            if missing:
                fail(f"{len(missing)} register groups have no activity, first {missing[0]}")
    except Failure as failure:
        print(f"power breakdown: FAIL, {failure}")
        return 1

    print_figures(figures, rows)
    print_table(rows, figures)
    print()
    print_groups(groups, activity, args.top)
    if args.csv:
        write_csv(args.csv, rows, figures)
    if args.groups_csv:
        write_groups(args.groups_csv, groups, activity)
    faults = check_totals(rows, figures)
    for fault in faults:
        print(f"power breakdown: FAIL, {fault}")
    if faults:
        return 1
    print(f"power breakdown: PASS, {len(instances)} instances in {len(rows)} rows add up to "
          f"{figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
