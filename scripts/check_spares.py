#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

CHECKS = ("reach", "ties", "clocks", "chains", "map")

# CLUSTER MIX
# Name part of each spare gate, its cell and its count in one cluster
MIX = {
    "inv": ("INVx3_ASAP7_75t_L", 2),
    "buf": ("BUFx4_ASAP7_75t_L", 1),
    "hb": ("HB1xp67_ASAP7_75t_L", 1),
    "nand": ("NAND2x1_ASAP7_75t_L", 2),
    "nor": ("NOR2x1_ASAP7_75t_L", 2),
    "aoi": ("AOI22x1_ASAP7_75t_L", 1),
    "oai": ("OAI22x1_ASAP7_75t_L", 1),
    "xor": ("XOR2x1_ASAP7_75t_L", 1),
    "tie": ("TIELOx1_ASAP7_75t_L", 2),
}
CLUSTER_SIZE = sum(count for _, count in MIX.values())
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
TIE_PIN = "L"

SPARE = re.compile(r"^spare_")
SPARE_GATE = re.compile(r"^spare_c(\d{2})_([a-z]+?)(\d+)$")
SPARE_FLOP_NAME = re.compile(r"^spare_f(\d{2})$")

# CELL CLASSES
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(CK)?(BUF|INV|HB)")
INVERTER = re.compile(r"^(CK)?INV")

# Clock gates by instance name, release 1.3's unless a grade names its own.
# Spares may sit only behind the allowed ones.
GATE_NAMES = (
    ("datapath", r"^u_datapath_gate\.u_cell$"),
    ("writer", r"^u_writer_gate\.u_cell$"),
    ("mbist", r"^u_mbist_gate\.u_cell$"),
    ("data", r"^u_linebuf\.g_pair\[\d+\]\.u_data_(lo|hi)_gate\.u_cell$"),
    ("data", r"^u_out_fifo\.g_entry\[\d+\]\.u_gate\.u_cell$"),
)
ALLOWED_GATES = ("none", "datapath", "writer")

MAP_FIELDS = ("name", "master", "kind", "cluster", "region", "x_um", "y_um", "orient",
              "clock_net", "clock_gate", "domain", "chain")
MAP_NUMBERS = ("x_um", "y_um")
MAP_TOLERANCE = 0.0005


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF

class Master:
    __slots__ = ("name", "kind", "width", "height", "inputs", "outputs", "clocks")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = self.height = None
        self.inputs = []
        self.outputs = []
        self.clocks = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="strict")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        found = 0
        try:
            with handle:
                for number, line in enumerate(handle, 1):
                    tokens = line.split()
                    if not tokens:
                        continue
                    key = tokens[0]
                    if macro is None:
                        if key == "MACRO" and len(tokens) == 2:
                            macro = Master(tokens[1])
                        continue
                    if pin is not None:
                        if key == "DIRECTION":
                            direction = tokens[1]
                        elif key == "USE":
                            use = tokens[1]
                        elif key == "END" and tokens[1:] == [pin]:
                            if direction is None:
                                raise InputError(f"{path}:{number}: pin {macro.name} {pin} has no direction")
                            if use not in ("POWER", "GROUND"):
                                if direction == "INPUT":
                                    macro.inputs.append(pin)
                                    if use == "CLOCK":
                                        macro.clocks.append(pin)
                                elif direction == "OUTPUT":
                                    macro.outputs.append(pin)
                            pin = None
                        continue
                    if key == "PIN" and len(tokens) == 2:
                        pin, direction, use = tokens[1], None, None
                    elif key == "CLASS":
                        macro.kind = tokens[1]
                    elif key == "SIZE":
                        try:
                            macro.width, macro.height = float(tokens[1]), float(tokens[3])
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: unparsed: {line.strip()}")
                    elif key == "END" and tokens[1:] == [macro.name]:
                        masters[macro.name] = macro
                        macro = None
                        found += 1
        except UnicodeDecodeError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} has no END")
        if not found:
            raise InputError(f"{path}: no MACRO")
    return masters


# DEF
# Fill, tap and decap cells are counted and dropped, so that a layout of a
# million components stays small in memory.

class Component:
    __slots__ = ("master", "x", "y", "orient", "halo")

    def __init__(self, master, x, y, orient, halo=None):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.physical = 0
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.sections = set()
        self.seconds = 0.0


PLACEMENTS = ("PLACED", "FIXED", "COVER")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    start = time.time()
    layout = Layout(path)
    wanted = set(sections)
    try:
        handle = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    try:
        with handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                if line[:1] in (" ", "\t", "\n", "#") or not line:
                    continue
                tokens = line.split()
                key = tokens[0] if tokens else ""
                if key == "UNITS":
                    try:
                        layout.units = int(tokens[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed: {line.strip()}")
                elif key in wanted and key in ("COMPONENTS", "PINS", "NETS"):
                    count = declared_count(path, number, tokens)
                    reader = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}[key]
                    held = reader(layout, lines)
                    if held != count:
                        raise InputError(f"{path}: {key} declares {count} and holds {held}")
                    layout.sections.add(key)
                    if layout.sections == wanted:
                        break
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    skip_section(path, key, lines)
    except UnicodeDecodeError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    missing = [section for section in sections if section not in layout.sections]
    if missing:
        raise InputError(f"{path}: no {' or '.join(missing)} section")
    layout.seconds = time.time() - start
    return layout


def declared_count(path, number, tokens):
    try:
        return int(tokens[1])
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: unparsed: {' '.join(tokens)}")


def skip_section(path, key, lines):
    end = f"END {key}"
    for _, line in lines:
        if line.startswith(end):
            return
    raise InputError(f"{path}: {key} has no END")


def statements(layout, lines, key):
    # One statement per '- ' item, joined over its lines up to the ';'
    end = f"END {key}"
    pending = None
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if pending is not None:
            pending.append(text)
            if text.endswith(";"):
                yield first, " ".join(pending)
                pending = None
            continue
        if text.startswith("- "):
            if text.endswith(";"):
                yield number, text
            else:
                first, pending = number, [text]
        elif text.startswith(end):
            return
        else:
            raise InputError(f"{layout.path}:{number}: unparsed in {key}: {text[:100]}")
    raise InputError(f"{layout.path}: {key} has no END")


def read_components(layout, lines):
    held = 0
    for number, text in statements(layout, lines, "COMPONENTS"):
        held += 1
        tokens = text.split()
        if len(tokens) < 4:
            raise InputError(f"{layout.path}:{number}: unparsed component: {text[:100]}")
        master = tokens[2]
        if PHYSICAL.match(master):
            layout.physical += 1
            continue
        x = y = orient = None
        for index in range(3, len(tokens)):
            if tokens[index] in PLACEMENTS:
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ValueError
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                except (IndexError, ValueError):
                    raise InputError(f"{layout.path}:{number}: unparsed placement: {text[:100]}")
                break
        halo = None
        if "HALO" in tokens:
            index = tokens.index("HALO")
            try:
                halo = tuple(int(token) for token in tokens[index + 1:index + 5])
                if len(halo) != 4:
                    raise ValueError
            except ValueError:
                raise InputError(f"{layout.path}:{number}: unparsed halo: {text[:100]}")
        layout.components[unescape(tokens[1])] = Component(master, x, y, orient, halo)
    return held


def read_pins(layout, lines):
    held = 0
    for number, text in statements(layout, lines, "PINS"):
        held += 1
        tokens = text.split()
        direction = None
        if "DIRECTION" in tokens:
            index = tokens.index("DIRECTION")
            direction = tokens[index + 1] if index + 1 < len(tokens) else None
        layout.ports[unescape(tokens[1])] = direction
    return held


def read_nets(layout, lines):
    # Only the connections are read. Routing after the first '+' is skipped
    # line by line up to the ';', which keeps a routed DEF fast to read.
    path = layout.path
    held = 0
    net = None
    routing = False
    for number, line in lines:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                net = None
            continue
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "-":
            if net is not None:
                raise InputError(f"{path}:{number}: net before the ';' of the last: {line.strip()[:100]}")
            if len(tokens) < 2:
                raise InputError(f"{path}:{number}: unparsed net: {line.strip()[:100]}")
            net = unescape(tokens[1])
            if net in layout.nets:
                raise InputError(f"{path}:{number}: net {net} given twice")
            layout.nets[net] = []
            held += 1
            start = 2
        elif tokens[0] == "END" and tokens[1:2] == ["NETS"]:
            if net is not None:
                raise InputError(f"{path}:{number}: net {net} has no ';'")
            return held
        elif net is not None and tokens[0] in ("(", "+", ";"):
            start = 0
        else:
            raise InputError(f"{path}:{number}: unparsed in NETS: {line.strip()[:100]}")

        connections = layout.nets[net]
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                try:
                    instance, pin = tokens[index + 1], tokens[index + 2]
                    close = index + 3
                    if tokens[close] == "+":
                        close += 2
                    if tokens[close] != ")":
                        raise ValueError
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed connection: {line.strip()[:100]}")
                if instance == "*":
                    raise InputError(f"{path}:{number}: wildcard connections are not read: {line.strip()[:100]}")
                key = (None if instance == "PIN" else unescape(instance), unescape(pin))
                connections.append(key)
                layout.pin_net[key] = net
                index = close + 1
            elif token == "+":
                routing = not line.rstrip().endswith(";")
                if not routing:
                    net = None
                break
            elif token == ";" and index == len(tokens) - 1:
                net = None
                break
            else:
                raise InputError(f"{path}:{number}: unparsed in NETS: {line.strip()[:100]}")
    raise InputError(f"{path}: NETS has no END")


def read_names(path):
    # Component names of another release's DEF
    return set(read_def(path, sections=("COMPONENTS",)).components)


# CHAIN AND MAP FILES

def read_channels(path):
    # The floorplan's channels: x0, x1 and y0 in um of each
    channels = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            missing = [key for key in ("x0", "x1", "y0") if key not in (reader.fieldnames or [])]
            if missing:
                raise InputError(f"{path}: no column {', '.join(missing)}")
            for row in reader:
                try:
                    channels.append((float(row["x0"]), float(row["x1"]), float(row["y0"])))
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{reader.line_num}: unparsed: {row}")
    except OSError as error:
        raise InputError(f"cannot read channel file {path}: {error.strerror}")
    if not channels:
        raise InputError(f"{path}: no channel")
    return channels


def read_chain_file(path):
    chains = defaultdict(list)
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["chain", "position", "name"]:
                raise InputError(f"{path}: header {reader.fieldnames}, expected chain,position,name")
            for row in reader:
                try:
                    chains[int(row["chain"])].append((int(row["position"]), unescape(row["name"])))
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{reader.line_num}: unparsed: {row}")
    except OSError as error:
        raise InputError(f"cannot read chain file {path}: {error.strerror}")
    if not chains:
        raise InputError(f"{path}: no chain")
    order = {}
    for chain, stages in chains.items():
        stages.sort()
        if [position for position, _ in stages] != list(range(len(stages))):
            raise InputError(f"{path}: chain {chain} has gaps or repeats in its positions")
        order[chain] = [name for _, name in stages]
    return order


def read_map(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read map {path}: {error.strerror}")
    if not text or not text[0].startswith("#"):
        raise InputError(f"{path}: the first line is not a '#' comment")
    if len(text) < 2 or text[1] != ",".join(MAP_FIELDS):
        raise InputError(f"{path}:2: header is not {','.join(MAP_FIELDS)}")
    rows = {}
    names = []
    for number, fields in enumerate(csv.reader(text[2:]), 3):
        if len(fields) != len(MAP_FIELDS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(MAP_FIELDS)}")
        row = dict(zip(MAP_FIELDS, fields))
        if row["name"] in rows:
            raise InputError(f"{path}:{number}: {row['name']} given twice")
        rows[row["name"]] = row
        names.append(row["name"])
    return rows, names


# DESIGN VIEW

class Design:
    def __init__(self, layout, masters, options):
        self.layout = layout
        self.masters = masters
        self.options = options
        self.components = layout.components
        self.units = layout.units
        missing = sorted({c.master for c in self.components.values() if c.master not in masters})
        if missing:
            raise InputError(f"masters not in the LEF: {', '.join(missing[:8])}"
                             + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
        self.find_macro_row()
        self.find_spares()
        self.clock_traces = {}

    def um(self, value):
        return value / self.units

    def size(self, c):
        master = self.masters[c.master]
        if master.width is None:
            raise InputError(f"{c.master} has no SIZE in the LEF")
        if c.orient in ("E", "W", "FE", "FW"):
            return master.height, master.width
        return master.width, master.height

    def find_macro_row(self):
        # The channels lie between the macros of the row, or where a channel
        # file gives them. A channel reaches up from the row's bottom.
        macros = [(name, c) for name, c in self.components.items() if self.masters[c.master].kind == "BLOCK"
                  and (self.options.macro is None or c.master == self.options.macro)]
        placed = [(name, c) for name, c in macros if c.x is not None]
        self.halos = []
        for name, c in placed:
            if c.halo:
                width, height = self.size(c)
                left, bottom, right, top = (self.um(value) for value in c.halo)
                self.halos.append((name, self.um(c.x) - left, self.um(c.y) - bottom,
                                   self.um(c.x) + width + right, self.um(c.y) + height + top))
        if not placed:
            self.row_bottom = None
            self.channels = []
            return
        self.row_bottom = min(self.um(c.y) for _, c in placed)
        if self.options.channels:
            self.channels = [(x0, x1, y0) for x0, x1, y0 in read_channels(self.options.channels)]
            return
        row = []
        for name, c in placed:
            if abs(self.um(c.y) - self.row_bottom) > 1e-6:
                continue
            width, _ = self.size(c)
            row.append((self.um(c.x), self.um(c.x) + width))
        row.sort()
        self.channels = [(left[1], right[0], self.row_bottom) for left, right in zip(row, row[1:])
                         if right[0] - left[1] > 1e-6]

    def region_of_cell(self, x, y):
        # Without a channel file every cell from the row's bottom up is a
        # channel's, as in release 1.3's layout, whose macros span the row.
        if not self.options.channels:
            return "channel" if y >= self.row_bottom - 1e-9 else "row"
        for left, right, bottom in self.channels:
            if left - 1e-9 <= x < right - 1e-9 and y >= bottom - 1e-9:
                return "channel"
        return "row"

    def find_spares(self):
        self.bad_names = []
        self.gates = {}
        self.flops = {}
        members = defaultdict(lambda: defaultdict(dict))
        for name, c in self.components.items():
            if not SPARE.match(name):
                continue
            match = SPARE_GATE.match(name)
            if match and match.group(2) in MIX:
                cluster, short, index = f"c{match.group(1)}", match.group(2), int(match.group(3))
                self.gates[name] = (cluster, short)
                members[cluster][short][index] = name
            elif SPARE_FLOP_NAME.match(name):
                self.flops[name] = None
            else:
                self.bad_names.append(name)

        self.clusters = {}
        self.mix_faults = []
        for cluster in sorted(members):
            faults = []
            for short, (cell, count) in MIX.items():
                indices = members[cluster].get(short, {})
                if len(indices) != count:
                    faults.append(f"cluster {cluster} has {len(indices)} {short} of {count}")
                for index, name in sorted(indices.items()):
                    if index >= count:
                        faults.append(f"{name} is beyond the mix of {count} {short}")
                    master = self.components[name].master
                    if master != cell:
                        faults.append(f"{name} is {master}, not {cell}")
                    if self.components[name].x is None:
                        faults.append(f"{name} is not placed")
            anchor = members[cluster].get("inv", {}).get(0)
            if anchor is None:
                faults.append(f"cluster {cluster} has no first cell spare_{cluster}_inv0")
            position = None
            if anchor is not None and self.components[anchor].x is not None:
                position = (self.um(self.components[anchor].x), self.um(self.components[anchor].y))
            self.clusters[cluster] = {"anchor": position, "complete": not faults,
                                      "region": self.region_of_cluster(position)}
            self.mix_faults += faults

        for name in self.flops:
            c = self.components[name]
            if c.master != SPARE_FLOP:
                self.mix_faults.append(f"{name} is {c.master}, not {SPARE_FLOP}")
            if c.x is None:
                self.mix_faults.append(f"{name} is not placed")
                continue
            self.flops[name] = self.nearest_cluster(self.um(c.x), self.um(c.y), complete_only=False)[0]

    def region_of_cluster(self, position):
        # A cluster is the channel's where its first cell lies within the
        # channel's span and no lower than the foot below the macro row.
        if position is None:
            return ""
        x, y = position
        if self.row_bottom is not None:
            for left, right, bottom in self.channels:
                if left <= x <= right and y >= bottom - self.options.channel_foot:
                    return "channel"
        return "row"

    def nearest_cluster(self, x, y, complete_only=True):
        best = (None, None)
        for cluster, data in self.clusters.items():
            if data["anchor"] is None or (complete_only and not data["complete"]):
                continue
            distance = abs(x - data["anchor"][0]) + abs(y - data["anchor"][1])
            if best[1] is None or distance < best[1] - 1e-9:
                best = (cluster, distance)
        return best

    def position(self, name):
        c = self.components[name]
        return f"({self.um(c.x):.3f}, {self.um(c.y):.3f})"

    # Connectivity

    def drivers(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, ()):
            if instance is None:
                if self.layout.ports.get(pin) in ("INPUT", "INOUT"):
                    found.append((instance, pin))
            elif pin in self.masters[self.components[instance].master].outputs:
                found.append((instance, pin))
        return found

    def driver(self, net):
        found = self.drivers(net)
        if len(found) > 1:
            raise TraceError(f"net {net} has {len(found)} drivers")
        return found[0] if found else (None, None)

    def input_of(self, instance):
        inputs = self.masters[self.components[instance].master].inputs
        if len(inputs) != 1:
            raise TraceError(f"{instance} ({self.components[instance].master}) has {len(inputs)} inputs")
        return inputs[0]

    # Clock trace

    def trace_clock(self, leaf):
        if leaf in self.clock_traces:
            return self.clock_traces[leaf]
        gates = []
        seen = set()
        net = leaf
        try:
            while True:
                if net in seen:
                    raise TraceError(f"the clock of {leaf} loops at {net}")
                seen.add(net)
                instance, pin = self.driver(net)
                if pin is None:
                    raise TraceError(f"net {net} has no driver")
                if instance is None:
                    if pin != self.options.clock_root:
                        raise TraceError(f"net {net} comes from port {pin}")
                    domain = "core"
                    break
                if instance == self.options.ring_mux:
                    domain = "ring"
                    break
                master = self.components[instance].master
                if CLOCK_GATE.match(master):
                    gates.append(instance)
                    upstream = "CLK"
                elif PASS_THROUGH.match(master):
                    upstream = self.input_of(instance)
                else:
                    raise TraceError(f"net {net} is driven by {instance} ({master}) {pin}")
                net = self.layout.pin_net.get((instance, upstream))
                if net is None:
                    raise TraceError(f"{instance} {upstream} is open")
            if len(gates) > 1:
                raise TraceError(f"net {leaf} lies behind {len(gates)} clock gates: {', '.join(gates)}")
            gate = gate_of(gates[0], self.options.gate_patterns) if gates else "none"
            trace = {"gate": gate, "domain": domain, "gate_cell": gates[0] if gates else "", "fault": None}
        except TraceError as error:
            trace = {"gate": "", "domain": "", "gate_cell": "", "fault": str(error)}
        self.clock_traces[leaf] = trace
        return trace

    def registers_on(self, net):
        return [instance for instance, pin in self.layout.nets.get(net, ())
                if instance is not None and pin in ("CLK", *self.masters[self.components[instance].master].clocks)
                and REGISTER.match(self.components[instance].master)]

    # Scan trace

    def trace_chain(self, chain):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = self.layout.pin_net.get((None, scan_out))
        if net is None:
            raise TraceError(f"port {scan_out} is on no net")
        stages = []
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"chain {chain} loops at net {net}")
            seen.add(net)
            instance, pin = self.driver(net)
            if pin is None:
                raise TraceError(f"chain {chain}: net {net} has no driver")
            if instance is None:
                if pin != scan_in:
                    raise TraceError(f"chain {chain} reaches port {pin}, not {scan_in}")
                break
            master = self.components[instance].master
            if SCAN_FLOP.match(master):
                stages.append(instance)
                upstream = "SI"
            elif PASS_THROUGH.match(master):
                inverters += bool(INVERTER.match(master))
                upstream = self.input_of(instance)
            else:
                raise TraceError(f"chain {chain}: net {net} is driven by {instance} ({master}) {pin}")
            net = self.layout.pin_net.get((instance, upstream))
            if net is None:
                raise TraceError(f"chain {chain}: {instance} {upstream} is open")
        stages.reverse()
        return stages, inverters


class TraceError(Exception):
    pass


def gate_of(instance, gates):
    for gate, pattern in gates:
        if pattern.match(instance):
            return gate
    return "unknown"


# VERDICTS

class Verdict:
    def __init__(self, check, limit):
        self.check = check
        self.limit = limit
        self.faults = defaultdict(list)
        self.notes = []

    def fault(self, group, text):
        self.faults[group].append(text)

    def note(self, text):
        self.notes.append(text)

    def report(self, figures):
        for text in self.notes:
            print(f"spare {self.check}: {text}")
        for group, texts in self.faults.items():
            for text in texts[:self.limit]:
                print(f"spare {self.check}: {text}")
            if len(texts) > self.limit:
                print(f"spare {self.check}: ... {len(texts) - self.limit} more of {len(texts)} {group}")
        if self.faults:
            summary = ", ".join(f"{group}: {len(texts)}" for group, texts in self.faults.items())
            print(f"spare {self.check} check: FAIL, {summary}")
            return False
        print(f"spare {self.check} check: PASS, {figures}")
        return True


def no_spares(design, verdict):
    if not design.gates and not design.flops:
        verdict.fault("empty results", f"no spare cells (no component named spare_*) in {design.layout.path}")


# REACH AND MIX

def check_reach(design, options):
    verdict = Verdict("reach", options.list)
    if design.row_bottom is None:
        raise InputError("no placed macro in the DEF, so no macro row")
    no_spares(design, verdict)
    for name in design.bad_names:
        verdict.fault("names that do not parse", f"{name}: not spare_c<nn>_<cell><k> nor spare_f<nn>")
    for text in design.mix_faults:
        verdict.fault("faults of the mix", text)
    for name in sorted({**design.gates, **design.flops}):
        c = design.components[name]
        if c.x is None:
            continue
        x0, y0 = design.um(c.x), design.um(c.y)
        width, height = design.size(c)
        for macro, left, bottom, right, top in design.halos:
            if x0 < right - 1e-9 and x0 + width > left + 1e-9 and y0 < top - 1e-9 and y0 + height > bottom + 1e-9:
                verdict.fault("spares in a macro halo", f"{name} at ({x0:.3f}, {y0:.3f}) lies in the halo of {macro}")
        cluster = design.gates[name][0] if name in design.gates else design.flops[name]
        if design.clusters.get(cluster, {}).get("region") == "row" and design.region_of_cell(x0, y0) == "channel":
            verdict.fault("row spares in a channel", f"{name} of {cluster} at ({x0:.3f}, {y0:.3f}) lies in a channel")

    complete = [c for c, data in design.clusters.items() if data["complete"] and data["anchor"]]
    regions = Counter(design.clusters[c]["region"] for c in complete)
    limits = {"row": options.reach_row, "channel": options.reach_channel}
    worst = {"row": None, "channel": None}
    cells = Counter()
    for name, c in design.components.items():
        master = design.masters[c.master]
        if master.kind != "CORE":
            continue
        if c.x is None:
            verdict.fault("unplaced cells", f"{name} ({c.master}) is not placed")
            continue
        x, y = design.um(c.x), design.um(c.y)
        region = design.region_of_cell(x, y)
        cells[region] += 1
        cluster, distance = design.nearest_cluster(x, y)
        if cluster is None:
            continue
        if worst[region] is None or distance > worst[region][0]:
            worst[region] = (distance, name, cluster)
        if distance > limits[region] + 1e-9:
            verdict.fault("cells out of reach", f"{name} at ({x:.3f}, {y:.3f}) {region}: "
                          f"{distance:.3f} um from {cluster}, limit {limits[region]:g} um")
    if not complete:
        verdict.fault("empty results", f"no complete cluster, so none of {sum(cells.values())} cells is in reach")
    if not sum(cells.values()):
        verdict.fault("empty results", "no placed standard cell")

    # Flops per cluster, for information
    held = Counter(cluster for cluster in design.flops.values() if cluster)
    if held:
        far = max((abs(design.um(design.components[n].x) - design.clusters[c]["anchor"][0])
                   + abs(design.um(design.components[n].y) - design.clusters[c]["anchor"][1]), n)
                  for n, c in design.flops.items() if c)
        verdict.note(f"spare flops: {sum(held.values())} in {len(held)} clusters, at most "
                     f"{max(held.values())} in one, farthest {far[0]:.3f} um from its cluster's first cell ({far[1]})")

    labels = {"row": "outside the channels" if options.channels else "below the row", "channel": "in the channels"}
    for region in ("row", "channel"):
        if worst[region] is None:
            verdict.note(f"worst reach {labels[region]}: none, {cells[region]} cells")
        else:
            distance, name, cluster = worst[region]
            verdict.note(f"worst reach {labels[region]}: {distance:.3f} um, {name} at "
                         f"{design.position(name)} from {cluster}, {cells[region]} cells")
    figures = (f"{len(complete)} clusters ({regions['row']} row, {regions['channel']} channel) of "
               f"{CLUSTER_SIZE} cells, worst reach {fmt_worst(worst['row'])} {labels['row']} and "
               f"{fmt_worst(worst['channel'])} in the channels")
    return verdict.report(figures)


def fmt_worst(worst):
    return "none" if worst is None else f"{worst[0]:.3f} um ({worst[1]})"


# TIES

def check_ties(design, options):
    verdict = Verdict("ties", options.list)
    no_spares(design, verdict)
    layout = design.layout
    ties = {name for name, (_, short) in design.gates.items() if short == "tie"}
    floating = 0
    checked = 0

    def cluster_of(instance):
        if instance in design.gates:
            return design.gates[instance][0]
        return design.flops.get(instance)

    def source(name, pin):
        # The pin's net and driver, or None where the pin floats
        nonlocal floating
        net = layout.pin_net.get((name, pin))
        try:
            driver = design.driver(net) if net is not None else (None, None)
        except TraceError as error:
            verdict.fault("nets of several drivers", f"{name} {pin}: {error}")
            return None
        if driver[1] is None:
            floating += 1
            verdict.fault("floating pins", f"{name} {pin} floats" + (f" on net {net}" if net else ""))
            return None
        return net, driver

    def tied_low(name, pin, cluster):
        found = source(name, pin)
        if found is None:
            return
        net, (instance, driver_pin) = found
        if instance not in ties or driver_pin != TIE_PIN or cluster_of(instance) != cluster:
            if instance in ties:
                what = f"tie {instance} of {cluster_of(instance)}"
            else:
                what = f"{instance or 'port'} {driver_pin}"
            verdict.fault("pins not tied in their cluster", f"{name} {pin} is on net {net} from {what}, "
                          f"not a tie of {cluster or 'a cluster'}")

    for name, (cluster, short) in sorted(design.gates.items()):
        if short == "tie":
            continue
        master = design.masters[design.components[name].master]
        for pin in master.inputs:
            checked += 1
            tied_low(name, pin, cluster)
        for pin in master.outputs:
            net = layout.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                verdict.fault("connected outputs", f"{name} {pin} drives net {net} with "
                              f"{len(layout.nets[net]) - 1} pins")

    for name, cluster in sorted(design.flops.items()):
        for pin in design.masters[design.components[name].master].inputs:
            checked += 1
            if pin == "D":
                tied_low(name, pin, cluster)
            else:
                source(name, pin)

    loads = []
    for name in sorted(ties):
        net = layout.pin_net.get((name, TIE_PIN))
        if net is None:
            verdict.note(f"{name} drives no net")
            continue
        sinks = [(instance, pin) for instance, pin in layout.nets[net] if (instance, pin) != (name, TIE_PIN)]
        loads.append((len(sinks), name))
        if len(sinks) > options.tie_max:
            verdict.fault("ties above the limit", f"{name} drives {len(sinks)} pins on net {net}, "
                          f"limit {options.tie_max}")
        cluster = cluster_of(name)
        for instance, pin in sinks:
            if instance is None or cluster_of(instance) != cluster:
                verdict.fault("tie loads outside the cluster", f"{name} of {cluster} drives "
                              f"{instance or 'port'} {pin}")
    if design.gates and not loads:
        verdict.fault("empty results", "no tie drives a net")
    most = max(loads) if loads else (0, "none")
    figures = (f"{len(ties)} ties, at most {most[0]} pins on one tie ({most[1]}), "
               f"{checked} spare input pins, {floating} floating")
    return verdict.report(figures)


# CLOCKS

def check_clocks(design, options):
    verdict = Verdict("clocks", options.list)
    if not design.flops:
        verdict.fault("empty results", f"no spare flop (spare_f<nn>) in {design.layout.path}")
    layout = design.layout
    spares_on = defaultdict(list)
    classes = Counter()
    ring = []
    for name in sorted(design.flops):
        leaf = layout.pin_net.get((name, "CLK"))
        if leaf is None:
            verdict.fault("flops without a clock", f"{name} CLK is open")
            continue
        spares_on[leaf].append(name)
        trace = design.trace_clock(leaf)
        if trace["fault"]:
            verdict.fault("untraced clocks", f"{name}: {trace['fault']}")
            continue
        classes[(trace["domain"], trace["gate"])] += 1
        if trace["gate"] not in options.allowed_gates:
            verdict.fault("flops on forbidden leaves", f"{name} on leaf {leaf} behind {trace['gate_cell']} "
                          f"({trace['gate']}), which spares must not use")
        if trace["domain"] == "ring":
            ring.append(name)

    for leaf, names in sorted(spares_on.items()):
        released = [r for r in design.registers_on(leaf) if not SPARE.match(r)]
        if not released:
            verdict.fault("leaves without a released register", f"leaf {leaf} of {', '.join(names)} "
                          f"clocks no released register")
        if len(names) > options.leaf_max:
            verdict.fault("crowded leaves", f"leaf {leaf} carries {len(names)} spare flops "
                          f"({', '.join(names)}), limit {options.leaf_max}")

    ungated = classes[("core", "none")]
    if design.flops and ungated < options.ungated_min:
        verdict.fault("short counts", f"{ungated} spare flops on ungated core leaves, at least {options.ungated_min}")
    if design.flops and len(ring) != options.ring:
        verdict.fault("short counts", f"{len(ring)} spare flops in the ring domain, expected {options.ring}")
    if ring:
        ring_note(design, options, verdict, ring)

    if options.map:
        rows, _ = read_map(options.map)
        for name in sorted(design.flops):
            leaf = layout.pin_net.get((name, "CLK"))
            trace = design.trace_clock(leaf) if leaf else {"gate": "", "domain": ""}
            row = rows.get(name)
            if row is None:
                verdict.fault("map disagreements", f"{name} is not in {options.map}")
                continue
            traced = {"clock_net": leaf or "", "clock_gate": trace["gate"], "domain": trace["domain"]}
            for field, value in traced.items():
                if row[field] != value:
                    verdict.fault("map disagreements", f"{name} {field}: map {row[field]!r}, traced {value!r}")

    if options.base_def and options.start_def:
        added_report(design, options, verdict, spares_on)
    elif options.base_def or options.start_def:
        raise InputError("--base-def and --start-def go together")

    shares = ", ".join(f"{count} {domain}/{gate}" for (domain, gate), count in sorted(classes.items()))
    most = max((len(names) for names in spares_on.values()), default=0)
    figures = (f"{len(design.flops)} spare flops on {len(spares_on)} leaves ({shares or 'none traced'}), "
               f"{ungated} on ungated core leaves, {len(ring)} in the ring domain, at most {most} on one leaf")
    return verdict.report(figures)


def ring_note(design, options, verdict, ring):
    # Where the ring-domain spares sit against the centre of the ring node's
    # cells. Several clusters can border the ring node, so this is not judged.
    cells = [c for name, c in design.components.items() if name.startswith(options.ring_node) and c.x is not None]
    if not cells:
        verdict.note(f"no placed cell named {options.ring_node}*, so the ring spares' place is not reported")
        return
    x = sum(design.um(c.x) for c in cells) / len(cells)
    y = sum(design.um(c.y) for c in cells) / len(cells)

    def distance(cluster):
        anchor = design.clusters.get(cluster, {}).get("anchor")
        return abs(anchor[0] - x) + abs(anchor[1] - y) if anchor else float("nan")
    nearest = design.nearest_cluster(x, y, complete_only=False)[0]
    for cluster in sorted({design.flops[name] for name in ring}):
        names = ", ".join(name for name in ring if design.flops[name] == cluster)
        verdict.note(f"ring spares {names} sit in {cluster}, {distance(cluster):.1f} um from the centre of "
                     f"{len(cells)} ring node cells ({x:.3f}, {y:.3f}), the nearest cluster is {nearest} "
                     f"at {distance(nearest):.1f} um")


def added_report(design, options, verdict, spares_on):
    # Registers on each touched leaf that release 1.0 did not have, split
    # into those of the start release and the spares. Information only.
    base = read_names(options.base_def)
    start = read_names(options.start_def)
    most = (0, "none")
    for leaf in sorted(spares_on):
        registers = design.registers_on(leaf)
        added = [r for r in registers if r not in base]
        earlier = [r for r in added if r in start]
        if len(added) > most[0]:
            most = (len(added), leaf)
        if len(added) > options.added_report:
            verdict.note(f"leaf {leaf}: {len(registers)} registers, {len(added)} added since the base "
                         f"({len(earlier)} in the start DEF, {len(added) - len(earlier)} new)")
    verdict.note(f"added registers on a touched leaf: at most {most[0]} ({most[1]}), "
                 f"lines above for more than {options.added_report}")


# CHAINS

POLARITY = {"yes": "inverting", "no": "not inverting", "any": "polarity by length"}


def check_chains(design, options):
    verdict = Verdict("chains", options.list)
    chain_file = read_chain_file(options.chain_file)
    base = read_chain_file(options.strips_from)
    traced = {}
    for chain in range(options.chains):
        try:
            traced[chain] = design.trace_chain(chain)
        except TraceError as error:
            verdict.fault("untraced chains", str(error))
    extra = sorted(p for p in design.layout.ports if re.fullmatch(r"scan_out\[(\d+)\]", p)
                   and int(p[9:-1]) >= options.chains)
    if extra:
        verdict.fault("chain counts", f"ports {', '.join(extra)} beyond {options.chains} chains")
    if sorted(chain_file) != list(range(options.chains)):
        verdict.fault("chain counts", f"{options.chain_file} lists chains {sorted(chain_file)}, "
                      f"expected 0 to {options.chains - 1}")

    for chain, (stages, _) in sorted(traced.items()):
        listed = chain_file.get(chain, [])
        if stages != listed:
            position = next((i for i, (a, b) in enumerate(zip(stages, listed)) if a != b),
                            min(len(stages), len(listed)))
            here = stages[position] if position < len(stages) else "the chain's end"
            there = listed[position] if position < len(listed) else "the chain's end"
            verdict.fault("chains unlike the chain file", f"chain {chain} position {position}: DEF {here}, "
                          f"chain file {there} ({len(stages)} against {len(listed)} stages)")

    lengths = {chain: len(stages) for chain, (stages, _) in traced.items()}
    if not options.balance and len(set(lengths.values())) > 1:
        verdict.fault("unequal chains", f"chain lengths differ, from {min(lengths.values())} "
                      f"to {max(lengths.values())}")
    if options.balance and lengths and max(lengths.values()) > (1 + options.balance) * min(lengths.values()):
        verdict.fault("unbalanced chains", f"the longest chain of {max(lengths.values())} is more than "
                      f"{100 * options.balance:g}% above the shortest of {min(lengths.values())}")

    where = {}
    for chain, (stages, inverters) in sorted(traced.items()):
        for name in stages:
            where[name] = chain
        inverting = (len(stages) + inverters) % 2 == 1
        if options.inverting != "any" and inverting != (options.inverting == "yes"):
            verdict.fault("chains of the wrong polarity", f"chain {chain}: {len(stages)} stages and {inverters} "
                          f"link inverters, {'inverting' if inverting else 'not inverting'}, "
                          f"the release's chains {'invert' if options.inverting == 'yes' else 'do not invert'}")
        for end, name in (("first", stages[0] if stages else None), ("last", stages[-1] if stages else None)):
            if name in design.flops:
                verdict.fault("spares at chain ends", f"{name} is the {end} stage of chain {chain}")
    per_chain = Counter(where[name] for name in design.flops if name in where)
    for chain in sorted(traced):
        if per_chain[chain] != options.per_chain:
            verdict.fault("spare counts", f"chain {chain} holds {per_chain[chain]} spare flops, "
                          f"expected {options.per_chain}")
    for name in sorted(design.flops):
        if name not in where and len(traced) == options.chains:
            verdict.fault("spare counts", f"{name} is in no chain")
    if len(design.flops) != options.flops:
        verdict.fault("spare counts", f"{len(design.flops)} spare flops in the DEF, expected {options.flops}")

    # A strip spans the base chain's flops without its spares and without the
    # given number of stages at each end, which may stand beside the pins.
    strips = {}
    for chain, names in base.items():
        names = [n for n in names if not SPARE.match(n)]
        if options.strip_ends:
            names = names[options.strip_ends:-options.strip_ends]
        xs = [design.um(design.components[n].x) for n in names
              if n in design.components and design.components[n].x is not None]
        if len(xs) < len(names):
            verdict.note(f"chain {chain}: {len(names) - len(xs)} of the base chain's {len(names)} flops "
                         f"are not placed in this DEF")
        if xs:
            strips[chain] = (min(xs), max(xs))
    farthest = None
    for name in sorted(design.flops):
        chain = where.get(name)
        if chain is None or design.components[name].x is None:
            continue
        if chain not in strips:
            verdict.fault("spares outside their strips", f"{name}: chain {chain} has no strip in {options.strips_from}")
            continue
        x = design.um(design.components[name].x)
        left, right = strips[chain]
        outside = max(left - x, x - right)
        if farthest is None or outside > farthest[0]:
            farthest = (outside, name, chain)
        if outside > 1e-9:
            verdict.fault("spares outside their strips", f"{name} at x {x:.3f} lies {outside:.3f} um outside "
                          f"chain {chain}'s strip {left:.3f} to {right:.3f}")

    if not traced:
        verdict.fault("empty results", "no chain traced")
    spread = sorted(set(lengths.values()))
    spares = ", ".join(str(per_chain[c]) for c in sorted(traced))
    edge = "none" if farthest is None else f"{farthest[0]:.3f} um ({farthest[1]}, chain {farthest[2]})"
    figures = (f"{len(traced)} chains of {'/'.join(map(str, spread))} stages, "
               f"{POLARITY[options.inverting]}, spares per chain {spares}, "
               f"farthest spare from its strip edge {edge}")
    verdict.note("lengths " + (" ".join(f"{c}:{n}" for c, n in sorted(lengths.items())) or "none traced"))
    if options.inverting == "any":
        verdict.note("inverting chains " + (" ".join(str(c) for c, (stages, inverters) in sorted(traced.items())
                                                     if (len(stages) + inverters) % 2) or "none"))
    return verdict.report(figures)


# MAP

def build_map(design, options):
    chain_of = {}
    for chain, names in read_chain_file(options.chain_file).items():
        for name in names:
            chain_of[name] = str(chain)
    rows = {}
    for name in sorted({**design.gates, **design.flops}):
        c = design.components[name]
        if name in design.gates:
            cluster, short = design.gates[name]
            kind = "tie" if short == "tie" else "gate"
            clock = {"clock_net": "", "clock_gate": "", "domain": "", "chain": ""}
        else:
            cluster = design.flops[name] or ""
            kind = "flop"
            leaf = design.layout.pin_net.get((name, "CLK"), "")
            trace = design.trace_clock(leaf) if leaf else {"gate": "", "domain": ""}
            clock = {"clock_net": leaf, "clock_gate": trace["gate"], "domain": trace["domain"],
                     "chain": chain_of.get(name, "")}
        region = design.clusters.get(cluster, {}).get("region", "")
        placed = c.x is not None
        rows[name] = {"name": name, "master": c.master, "kind": kind, "cluster": cluster, "region": region,
                      "x_um": f"{design.um(c.x):.3f}" if placed else "",
                      "y_um": f"{design.um(c.y):.3f}" if placed else "",
                      "orient": c.orient or "", **clock}
    return rows


def same_field(field, mine, theirs):
    if field in MAP_NUMBERS and mine and theirs:
        if not re.fullmatch(r"-?\d+\.\d{3}", theirs):
            return False
        return abs(float(mine) - float(theirs)) <= MAP_TOLERANCE + 1e-12
    return mine == theirs


def check_map(design, options):
    verdict = Verdict("map", options.list)
    rows, names = read_map(options.map)
    built = build_map(design, options)
    if not built:
        verdict.fault("empty results", f"no spare cell in {design.layout.path}")
    if not rows:
        verdict.fault("empty results", f"no row in {options.map}")
    if names != sorted(names):
        first = next(i for i, (a, b) in enumerate(zip(names, sorted(names))) if a != b)
        verdict.fault("format faults", f"rows are not sorted by name, first at {names[first]}")
    for name in sorted(set(built) - set(rows)):
        verdict.fault("missing rows", f"{name} is in the DEF and not in the map")
    for name in sorted(set(rows) - set(built)):
        verdict.fault("extra rows", f"{name} is in the map and not in the DEF")
    for name in sorted(set(rows) & set(built)):
        for field in MAP_FIELDS[1:]:
            if not same_field(field, built[name][field], rows[name][field]):
                verdict.fault("differing fields", f"{name} {field}: map {rows[name][field]!r}, "
                              f"DEF {built[name][field]!r}")
    kinds = Counter(row["kind"] for row in built.values())
    figures = (f"{len(rows)} rows equal to the DEF ({kinds['gate']} gates, {kinds['tie']} ties, "
               f"{kinds['flop']} flops)")
    return verdict.report(figures)


# COMMAND LINE

RUNNERS = {"reach": check_reach, "ties": check_ties, "clocks": check_clocks, "chains": check_chains,
           "map": check_map}
NEEDS = {"chains": ("chain_file", "strips_from"), "map": ("map", "chain_file")}
SECTIONS = {"reach": ("COMPONENTS",)}


def main():
    parser = argparse.ArgumentParser(description="Checks of the spare cells in a layout.")
    parser.add_argument("check", choices=CHECKS + ("all",))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map")
    parser.add_argument("--chain-file", help="chain order of the checked layout")
    parser.add_argument("--strips-from", help="chain order of release 1.0, whose flops set the strips")
    parser.add_argument("--base-def", help="release 1.0's DEF, for the added registers per leaf")
    parser.add_argument("--start-def", help="the DEF that the spare stage started from")
    parser.add_argument("--reach-row", type=float, default=30.0)
    parser.add_argument("--reach-channel", type=float, default=50.0)
    parser.add_argument("--channel-foot", type=float, default=3.0,
                        help="um below the macro row down to which a cluster in a channel's span is the channel's")
    parser.add_argument("--macro", help="master of the row's macros; any block if not given")
    parser.add_argument("--channels", help="the floorplan's channel file, where the channels are not the gaps of the row")
    parser.add_argument("--gate", action="append", metavar="KIND=PATTERN",
                        help="a clock gate kind and its instance names, in place of release 1.3's")
    parser.add_argument("--allowed-gates", default=",".join(ALLOWED_GATES),
                        help="gate kinds, comma separated, whose leaves spare flops may take")
    parser.add_argument("--tie-max", type=int, default=16)
    parser.add_argument("--leaf-max", type=int, default=2)
    parser.add_argument("--ungated-min", type=int, default=16)
    parser.add_argument("--ring", type=int, default=2)
    parser.add_argument("--ring-node", default="u_ring.")
    parser.add_argument("--ring-mux", default="u_ring_clock_mux.u_mux")
    parser.add_argument("--clock-root", default="clk_core")
    parser.add_argument("--added-report", type=int, default=4)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--per-chain", type=int, default=4)
    parser.add_argument("--flops", type=int, default=64)
    parser.add_argument("--inverting", choices=("yes", "no", "any"), default="yes")
    parser.add_argument("--balance", type=float, default=0.0,
                        help="longest chain over the shortest less one; 0 asks for equal chains")
    parser.add_argument("--strip-ends", type=int, default=0, help="stages at each end of a base chain left out of its strip")
    parser.add_argument("--list", type=int, default=10, help="faults listed per kind")
    options = parser.parse_args()
    try:
        options.gate_patterns = [(kind, re.compile(pattern)) for kind, pattern in
                                 (item.split("=", 1) for item in options.gate)] if options.gate else \
            [(kind, re.compile(pattern)) for kind, pattern in GATE_NAMES]
    except (ValueError, re.error) as error:
        parser.error(f"--gate takes KIND=PATTERN: {error}")
    options.allowed_gates = tuple(options.allowed_gates.split(","))

    checks = CHECKS if options.check == "all" else (options.check,)
    sections = set()
    for check in checks:
        sections.update(SECTIONS.get(check, ("COMPONENTS", "PINS", "NETS")))
    try:
        masters = read_lefs(options.lef)
        layout = read_def(options.def_file, sections=[s for s in ("COMPONENTS", "PINS", "NETS") if s in sections])
        design = Design(layout, masters, options)
    except InputError as error:
        for check in checks:
            print(f"spare {check} check: FAIL, {error}")
        return 2
    nets = f"{len(layout.nets)} nets" if "NETS" in layout.sections else "nets not read"
    print(f"spare def: {layout.path}: {len(layout.components) + layout.physical} components "
          f"({layout.physical} fill, tap and decap), {nets}, read in {layout.seconds:.1f} s")

    status = 0
    for check in checks:
        start = time.time()
        missing = [f"--{n.replace('_', '-')}" for n in NEEDS.get(check, ()) if not getattr(options, n)]
        try:
            if missing:
                raise InputError(f"{' and '.join(missing)} not given")
            passed = RUNNERS[check](design, options)
        except InputError as error:
            print(f"spare {check} check: FAIL, {error}")
            status = max(status, 2)
            continue
        except Exception as error:
            traceback.print_exc()
            print(f"spare {check} check: FAIL, the check stopped on {type(error).__name__}: {error}")
            status = max(status, 3)
            continue
        print(f"spare {check}: took {time.time() - start:.1f} s")
        if not passed:
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
