#!/usr/bin/env python3
import argparse
import csv
import itertools
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

# PATCH SETTINGS
# Registers whose D cone is copied whole from the patched synthesis
COPIED = [r"u_interp[01]\.pix\[\d+\]"]

# The ring response is patched at the end of its released cone. Where the
# node executes a request at 0x16 or 0x17, the D input takes the patched
# synthesis' cone with this condition held; elsewhere it keeps its released
# cone, which the 25-way read select stays part of.
END_PATCHED = [r"u_ring\.out_data_q\[\d+\]", r"u_ring\.ring_errors_q\[\d+\]"]
END_CONDITION = {
    "u_ring.addr_q[7]": 0,
    "u_ring.addr_q[6]": 0,
    "u_ring.addr_q[5]": 0,
    "u_ring.addr_q[4]": 1,
    "u_ring.addr_q[3]": 0,
    "u_ring.addr_q[2]": 1,
    "u_ring.addr_q[1]": 1,
    "u_ring.index_q[1]": 1,
    "u_ring.index_q[0]": 0,
    "u_ring.here_q": 1,
    "u_ring_reset.sync_n_q": 1,
    "ring_in_valid": 1,
    "ring_in_sop": 0,
}

# A new flop takes the clock of a released register of its own unit on the
# same synthesized clock net. Where a reference is named here, only its
# registers are offered; otherwise the same register's other bits, else the
# unit's registers on that clock.
CLOCK_REFERENCES = [
    (r"u_stripe_ctrl\.white_level_q\[\d\]\[\d+\]", r"u_stripe_ctrl\.rd_cfg_q\[\d+\]"),
    (r"u_stripe_ctrl\.line_stripe_q", r"u_stripe_ctrl\.line_frame_end_q"),
    (r"u_window\.next_line_stripe_q", r"u_window\.next_frame_end_q"),
    (r"u_window\.line_stripe_q", r"u_window\.frame_end_q"),
    (r"u_window\.pair_stripe_q", r"u_window\.pair_eof_q"),
    (r"u_window\.snap_stripe", r"u_window\.snap_eof"),
    (r"u_recon\.stripe_q\[(\d+)\]", r"u_recon\.eof_q\[\1\]"),
]

# Cells that a copy or a reduced function may take: the layout's own choice
DONT_USE = [r".*x1p.*", r".*xp\d.*", r"^ICG", r"^SDF", r"^DFF", r"^DHL", r"^DLL", r".*_SL$", r".*_R$"]

CELL_PREFIX = "eco_"
NET_PREFIX = "eco_net_"
PATTERN_BITS = 8192
PASSES = 4


def odb_name(name):
    # Bit indices are escaped in the database, as the released names are.
    return name.replace("[", "\\[").replace("]", "\\]")


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


# LIBRARY OF REDUCED FUNCTIONS
def variable(index, count):
    # Truth table of input index among count inputs
    table = 0
    for row in range(1 << count):
        if (row >> index) & 1:
            table |= 1 << row
    return table


def truth_table(function, pins, count):
    mask = (1 << (1 << count)) - 1
    return function({pin: variable(index, count) for index, pin in enumerate(pins)}, mask) & mask


def function_library(masters):
    # (inputs, truth table) to the smallest allowed cell and the order of its pins
    library = {}
    for master in masters.values():
        if master.sequential or len(master.outputs) != 1 or not 1 <= len(master.inputs) <= 5:
            continue
        if matches(DONT_USE, master.name) or not master.name.endswith("_ASAP7_75t_L"):
            continue
        if master.name.startswith(("TIE", "FILL", "TAP", "DECAP")):
            continue
        function = next(iter(master.evaluators().values()))
        count = len(master.inputs)
        for order in itertools.permutations(range(count)):
            pins = [master.inputs[index] for index in order]
            key = (count, truth_table(function, pins, count))
            if key not in library or master.area < library[key][0]:
                library[key] = (master.area, master.name, pins)
    return library


class Patch:
    def __init__(self, masters, layout, library):
        self.masters = masters
        self.layout = layout
        self.library = library
        self.cells = {}          # new cell to [master, {pin: net}, role]
        self.nets = set()
        self.reconnect = []      # released cell, pin, net
        self.structure = {}      # (master, inputs) to output nets
        self.cell_index = 0
        self.net_index = 0

    def new_net(self):
        while True:
            self.net_index += 1
            name = f"{NET_PREFIX}{self.net_index}"
            if name not in self.layout.drivers and name not in self.layout.loads:
                self.nets.add(name)
                return name

    def new_cell(self, master, pins, role, name=None):
        if name is None:
            while True:
                self.cell_index += 1
                name = f"{CELL_PREFIX}{self.cell_index}"
                if name not in self.layout.instances:
                    break
        if name in self.cells or name in self.layout.instances:
            raise SystemExit(f"cones: cell {name} exists already")
        self.cells[name] = [master, dict(pins), role]
        return name

    def gate(self, master, inputs, role):
        # One output cell, shared with an equal one built before.
        key = (master, tuple(sorted(inputs.items())))
        if key in self.structure:
            return self.structure[key]
        output = self.masters[master].output_pins[0]
        net = self.new_net()
        self.new_cell(master, {**inputs, output: net}, role)
        self.structure[key] = net
        return net

    def realize(self, table, nets, role):
        # A function of the given nets, as one cell where the library has it.
        count = len(nets)
        mask = (1 << (1 << count)) - 1
        if table == 0 or table == mask:
            return ("const", 1 if table else 0)
        for index in range(count):
            if table == variable(index, count):
                return ("net", nets[index])
        found = self.library.get((count, table))
        if found is None:
            return None
        _, master, pins = found
        return ("net", self.gate(master, dict(zip(pins, nets)), role))

    def invert(self, net, role):
        return self.gate("INVx1_ASAP7_75t_L", {"A": net}, role)


def reduce_cell(master, values):
    # Truth table of the cell's output over its inputs that are not constant.
    free = [pin for pin in master.inputs if values[pin][0] == "net"]
    count = len(free)
    table_mask = (1 << (1 << count)) - 1
    pins = {}
    for pin in master.inputs:
        kind, value = values[pin]
        if kind == "const":
            pins[pin] = table_mask if value else 0
        else:
            pins[pin] = variable(free.index(pin), count)
    return free, pins, table_mask


class Copier:
    # Copies cones of the patched synthesis into the layout, with constants
    # held on some of their leaves.
    def __init__(self, patch, patched, patched_registers, leaf_net):
        self.patch = patch
        self.patched = patched
        self.masters = patch.masters
        self.patched_source = {r.instance: r for r in patched_registers.values() if r.fate == "kept"}
        self.leaf_net = leaf_net

    def copy(self, net, constants, role, memo):
        # ("net", layout net) or ("const", 0 or 1) for a net of the patched synthesis.
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            result = self.leaf(current, constants)
            if result is not None:
                memo[current] = result
                stack.pop()
                continue
            name, pin = self.patched.drivers[current]
            instance = self.patched.instances[name]
            master = self.masters[instance.master]
            waiting = [instance.pins[p] for p in master.inputs
                       if not instance.pins[p].startswith("1'b") and instance.pins[p] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            values = {}
            for input_pin in master.inputs:
                source = instance.pins[input_pin]
                values[input_pin] = ("const", int(source[-1])) if source.startswith("1'b") else memo[source]
            for output_pin in master.outputs:
                output_net = instance.pins.get(output_pin)
                if output_net is not None:
                    memo[output_net] = self.copy_cell(instance, master, output_pin, values, role)
        return memo[net]

    def leaf(self, net, constants):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"cones: net {net} of the patched synthesis has no driver")
        name, pin = driver
        if name == "":
            if pin in constants:
                return ("const", constants[pin])
            return ("net", self.leaf_net(("port", pin)))
        instance = self.patched.instances[name]
        master = self.masters.get(instance.master)
        if master is None:
            return ("net", self.leaf_net(("macro", name, pin)))
        if master.sequential:
            register = self.patched_source.get(name)
            if register is None:
                raise SystemExit(f"cones: {name} drives a cone but is no register of the record")
            if register.source in constants:
                value = constants[register.source]
                return ("const", value ^ 1 if register.polarity == "inverted" else value)
            return ("net", self.leaf_net(("register", register.source, pin, register.polarity)))
        return None

    def copy_cell(self, instance, master, output_pin, values, role):
        if all(kind == "net" for kind, _ in values.values()):
            return ("net", self.whole_cell(instance, master, output_pin, values, role))
        function = master.evaluators()[output_pin]
        free, pins, table_mask = reduce_cell(master, values)
        table = function(pins, table_mask) & table_mask
        nets = [values[pin][1] for pin in free]
        result = self.patch.realize(table, nets, role)
        if result is not None:
            return result
        # Inverted single input, or no cell of the library: the cell is
        # kept with ties on its constant pins.
        for index in range(len(free)):
            if table == variable(index, len(free)) ^ table_mask:
                return ("net", self.patch.invert(nets[index], role))
        tied = {}
        for pin, (kind, value) in values.items():
            if kind == "net":
                tied[pin] = value
            else:
                tie = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
                tied[pin] = self.patch.gate(tie, {}, role)
        return ("net", self.whole_cell(instance, master, output_pin, {p: ("net", n) for p, n in tied.items()}, role))

    def whole_cell(self, instance, master, output_pin, values, role):
        inputs = {pin: net for pin, (_, net) in values.items()}
        if len(master.output_pins) == 1:
            return self.patch.gate(instance.master, inputs, role)
        # Cells of two outputs (adders) are copied once, with both outputs.
        key = (instance.master, tuple(sorted(inputs.items())))
        if key not in self.patch.structure:
            outputs = {pin: self.patch.new_net() for pin in master.output_pins
                       if instance.pins.get(pin) is not None}
            self.patch.new_cell(instance.master, {**inputs, **outputs}, role)
            self.patch.structure[key] = outputs
        return self.patch.structure[key][output_pin]


# SCREENING
def random_leaves(names, bits, seed, forced):
    generator = random.Random(seed)
    mask = (1 << bits) - 1
    values = {}
    for name in names:
        if name in forced:
            values[name] = mask if forced[name] else 0
        else:
            values[name] = generator.getrandbits(bits)
    return values, mask


def register_by_instance(registers):
    return {r.instance: r for r in registers.values() if r.fate == "kept"}


def endpoint_values(design, masters, registers, leaves, mask, order):
    # Values at every register's D, output port, macro input and clock gate
    # input, from leaf values named by register source, port or macro pin.
    by_instance = register_by_instance(registers)
    values = {}
    for port, direction in design.ports.items():
        if direction == "input":
            values[port] = leaves.get(("port", port), 0)
    for instance in design.instances.values():
        master = masters.get(instance.master)
        if master is None:
            for pin, net in instance.pins.items():
                if nl.is_macro_output(pin) and net is not None:
                    values[net] = leaves.get(("macro", instance.name, pin), 0)
        elif master.sequential and instance.name in by_instance:
            register = by_instance[instance.name]
            value = leaves.get(("register", register.source), 0)
            net = instance.pins.get(register.pin)
            if net is not None:
                values[net] = value ^ mask if register.polarity == "inverted" else value
        elif master.sequential:
            for pin in master.output_pins:
                if instance.pins.get(pin) is not None:
                    values[instance.pins[pin]] = 0
    nl.evaluate(design, masters, order, values, mask)
    result = {}
    for instance in design.instances.values():
        master = masters.get(instance.master)
        if master is None:
            for pin, net in instance.pins.items():
                if not nl.is_macro_output(pin) and pin != "clk" and net is not None:
                    result[("macro", instance.name, pin)] = net_value(values, net, mask)
        elif master.sequential and instance.name in by_instance:
            register = by_instance[instance.name]
            result[("register", register.source)] = net_value(values, instance.pins["D"], mask)
        elif master.sequential and instance.master.startswith("ICG"):
            result[("gate", instance.name)] = net_value(values, instance.pins["ENA"], mask)
    for port, direction in design.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("port", port)] = net_value(values, port, mask)
    return result


def net_value(values, net, mask):
    if net.startswith("1'b"):
        return mask if net.endswith("1") else 0
    return values.get(net, 0)


def combinational_order(design, masters):
    cells = {name for name, instance in design.instances.items()
             if instance.master in masters and not masters[instance.master].sequential
             and masters[instance.master].outputs}
    return nl.topological_cells(design, masters, cells)


def screen(patched, patched_registers, layout, released_registers, masters, conditions):
    # Endpoints whose function differs between the released layout and the
    # patched synthesis, found by random simulation. This only screens: the
    # equivalence check proves the patched layout.
    leaf_names = set()
    for registers in (patched_registers, released_registers):
        leaf_names |= {("register", r.source) for r in registers.values() if r.fate == "kept"}
    for design in (patched, layout):
        leaf_names |= {("port", p) for p, d in design.ports.items() if d == "input"}
        for instance in design.instances.values():
            if instance.master not in masters:
                leaf_names |= {("macro", instance.name, p) for p in instance.pins if nl.is_macro_output(p)}
    leaf_names = sorted(leaf_names)
    orders = (combinational_order(patched, masters), combinational_order(layout, masters))
    differing = set()
    for run in range(PASSES):
        forced = {}
        if run % 2:
            for name, value in conditions.items():
                key = ("port", name) if ("port", name) in leaf_names else ("register", name)
                forced[key] = value
        leaves, mask = random_leaves(leaf_names, PATTERN_BITS, 1000 + run, forced)
        patched_values = endpoint_values(patched, masters, patched_registers, leaves, mask, orders[0])
        layout_values = endpoint_values(layout, masters, released_registers, leaves, mask, orders[1])
        for key, value in patched_values.items():
            if key in layout_values and layout_values[key] != value:
                differing.add(key)
        missing = [k for k in layout_values if k not in patched_values and k[0] != "register"]
        if missing:
            raise SystemExit(f"cones: endpoints of the layout missing in the patched synthesis: {missing[:5]}")
    return differing


# SWEEP
def sweep(layout, masters, start_nets, removed_loads, patch):
    # Cells that drive nothing once the patch is in, from the nets that lost
    # loads, with the register whose released cone led to each.
    origins = dict(start_nets)
    removed = {}
    queue = list(start_nets)
    new_loads = {}
    for master, pins, _ in patch.cells.values():
        for pin, net in pins.items():
            if pin in masters[master].inputs:
                new_loads[net] = new_loads.get(net, 0) + 1
    for _, _, net in patch.reconnect:
        new_loads[net] = new_loads.get(net, 0) + 1
    remaining = {}

    def live_loads(net):
        if net not in remaining:
            remaining[net] = [load for load in layout.loads.get(net, []) if (load[0], load[1]) not in removed_loads]
        return [load for load in remaining[net] if load[0] not in removed] + [None] * new_loads.get(net, 0)

    while queue:
        net = queue.pop()
        if live_loads(net):
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "":
            continue
        name = driver[0]
        if name in removed:
            continue
        instance = layout.instances[name]
        master = masters.get(instance.master)
        if master is None or master.sequential:
            continue
        outputs = [instance.pins.get(pin) for pin in master.output_pins if instance.pins.get(pin)]
        if any(live_loads(output) for output in outputs):
            continue
        removed[name] = (instance.master, origins[net])
        for pin in master.inputs:
            source = instance.pins.get(pin)
            if source and not source.startswith("1'b"):
                origins.setdefault(source, origins[net])
                queue.append(source)
    return removed


def buffered_port(layout, net):
    # The net behind a port's input and hold buffers, which released logic
    # reads, so that no new cell sits on the port itself.
    while True:
        loads = layout.loads.get(net, [])
        if len(loads) != 1 or not loads[0][0]:
            return net
        instance = layout.instances[loads[0][0]]
        if not re.match(r"^(BUF|HB)", instance.master) or instance.pins.get("Y") is None:
            return net
        net = instance.pins["Y"]


def main():
    parser = argparse.ArgumentParser(description="Cones of the patched synthesis copied into the released layout.")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--released-registers", required=True, help="register record of release 1.0's synthesis")
    parser.add_argument("--layout", required=True, help="netlist of release 1.0's routed database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--cells", required=True, help="CSV of added and removed cells")
    parser.add_argument("--flops", required=True, help="CSV of new flops and their clock references")
    args = parser.parse_args()

    masters = nl.read_liberty(nl.cell_libraries(args.platform))
    patched = nl.read_verilog(args.patched)
    layout = nl.read_verilog(args.layout)
    patched.index(masters)
    layout.index(masters)
    patched_registers = nl.read_registers(args.patched_registers)
    released_registers = nl.read_registers(args.released_registers)
    released_kept = {s: r for s, r in released_registers.items() if r.fate == "kept"}
    patched_kept = {s: r for s, r in patched_registers.items() if r.fate == "kept"}

    # REGISTER SETS
    new = sorted(s for s in patched_kept if s not in released_kept)
    lost = sorted(s for s in released_kept if s not in patched_kept)
    if lost:
        raise SystemExit(f"cones: released registers missing from the patched synthesis: {lost[:10]}")
    for source in released_kept:
        if released_kept[source].instance not in layout.instances:
            raise SystemExit(f"cones: register {source} is not in the layout")
    copied = sorted(s for s in patched_kept if s in released_kept and matches(COPIED, s))
    end_patched = sorted(s for s in patched_kept if s in released_kept and matches(END_PATCHED, s))
    print(f"cones: {len(new)} new registers, {len(copied)} changed by copy, {len(end_patched)} patched at the end")

    # SCREENING
    differing = screen(patched, patched_registers, layout, released_registers, masters, END_CONDITION)
    unexpected = sorted(str(k) for k in differing
                        if not (k[0] == "register" and (k[1] in copied or k[1] in end_patched)))
    if unexpected:
        raise SystemExit("cones: endpoints change that the patch does not cover:\n  " + "\n  ".join(unexpected[:20]))
    end_patched = [s for s in end_patched if ("register", s) in differing]
    unchanged = [s for s in copied if ("register", s) not in differing]
    print(f"cones: screening finds {len(differing)} changed endpoints; "
          f"{len(end_patched)} ring registers change; {len(unchanged)} copied registers unchanged")

    library = function_library(masters)
    patch = Patch(masters, layout, library)

    # NEW FLOPS
    # Each keeps its synthesized register name, with an output net of its own.
    flop_nets = {}
    flop_cells = {}
    for source in new:
        register = patched_kept[source]
        instance = patched.instances[register.instance]
        net = patch.new_net()
        flop_nets[source] = (net, register.pin, register.polarity)
        flop_cells[source] = patch.new_cell(instance.master, {register.pin: net}, f"new flop {source}",
                                            name=register.instance)

    # LEAVES
    added_connections = {}

    def leaf_net(key):
        kind = key[0]
        if kind == "port":
            if key[1] not in layout.drivers:
                raise SystemExit(f"cones: port {key[1]} drives no net of its name in the layout")
            return buffered_port(layout, key[1])
        if kind == "macro":
            net = layout.instances[key[1]].pins.get(key[2])
            if net is None:
                raise SystemExit(f"cones: macro pin {key[1]}/{key[2]} is unconnected in the layout")
            return net
        _, source, pin, polarity = key
        if source in flop_nets:
            net, flop_pin, flop_polarity = flop_nets[source]
        else:
            released = released_kept[source]
            instance = layout.instances[released.instance]
            flop_pin, flop_polarity = released.pin, released.polarity
            net = instance.pins.get(flop_pin)
            if net is None:
                net = added_connections.get(released.instance)
                if net is None:
                    net = patch.new_net()
                    patch.reconnect.append((released.instance, flop_pin, net))
                    added_connections[released.instance] = net
        if flop_polarity != polarity or flop_pin != pin:
            if flop_polarity == polarity:
                raise SystemExit(f"cones: {source} reads pin {pin} in the patch and {flop_pin} in the layout")
            return patch.invert(net, f"polarity of {source}")
        return net

    copier = Copier(patch, patched, patched_registers, leaf_net)

    # COPIED CONES
    memo = {}
    removed_loads = set()
    start_nets = {}
    for source in new + copied:
        register = patched_kept[source]
        d_net = patched.instances[register.instance].pins["D"]
        kind, value = copier.copy(d_net, {}, f"D cone of {source}", memo)
        if kind == "const":
            value = patch.gate("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L", {}, f"D of {source}")
        if source in flop_cells:
            patch.cells[flop_cells[source]][1]["D"] = value
        else:
            released = released_kept[source]
            old = layout.instances[released.instance].pins["D"]
            removed_loads.add((released.instance, "D"))
            start_nets[old] = f"released D cone of {released.instance}"
            patch.reconnect.append((released.instance, "D", value))

    # RING RESPONSE
    if end_patched:
        literals = []
        for name, value in END_CONDITION.items():
            if name in layout.ports:
                literals.append((buffered_port(layout, name), value))
            else:
                released = released_kept[name]
                net = leaf_net(("register", name, released.pin, released.polarity))
                literals.append((net, value ^ 1 if released.polarity == "inverted" else value))
        role = "ring response select"
        high = [net for net, value in literals if value]
        low = [net for net, value in literals if not value]
        terms = []
        for start in range(0, len(low), 3):
            group = low[start:start + 3]
            if len(group) == 1:
                terms.append(patch.invert(group[0], role))
            else:
                master = {2: "NOR2x1_ASAP7_75t_L", 3: "NOR3x1_ASAP7_75t_L"}[len(group)]
                terms.append(patch.gate(master, dict(zip("ABC", group)), role))
        terms += high
        while len(terms) > 1:
            group, terms = terms[:4], terms[4:]
            if len(group) == 1:
                terms.append(group[0])
                continue
            master = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L"}[len(group)]
            terms.append(patch.gate(master, dict(zip("ABCD", group)), role))
        select = terms[0]
        hold = patch.invert(select, role)
        constants = dict(END_CONDITION)
        ring_memo = {}
        for source in end_patched:
            register = patched_kept[source]
            released = released_kept[source]
            d_net = patched.instances[register.instance].pins["D"]
            kind, value = copier.copy(d_net, constants, f"ring response of {source}", ring_memo)
            old = layout.instances[released.instance].pins["D"]
            role = f"end of the released cone of {source}"
            if kind == "const":
                master = "OR2x2_ASAP7_75t_L" if value else "AND2x2_ASAP7_75t_L"
                net = patch.gate(master, {"A": select if value else hold, "B": old}, role)
            else:
                net = patch.gate("AO22x1_ASAP7_75t_L", {"A1": select, "A2": value, "B1": hold, "B2": old}, role)
            removed_loads.add((released.instance, "D"))
            patch.reconnect.append((released.instance, "D", net))

    # SWEEP
    removed = sweep(layout, masters, start_nets, removed_loads, patch)

    # EDITS
    with open(args.edits, "w") as edits:
        for net in sorted(patch.nets, key=lambda n: int(n[len(NET_PREFIX):])):
            print(f"net\t{net}", file=edits)
        for name, (master, pins, role) in patch.cells.items():
            print(f"cell\t{odb_name(name)}\t{master}", file=edits)
        for name, (master, pins, role) in patch.cells.items():
            for pin, net in pins.items():
                print(f"connect\t{odb_name(name)}\t{pin}\t{net}", file=edits)
        for name, pin, net in patch.reconnect:
            print(f"connect\t{odb_name(name)}\t{pin}\t{net}", file=edits)
        for name in sorted(removed):
            print(f"remove\t{odb_name(name)}", file=edits)

    with open(args.cells, "w", newline="") as cells_file:
        writer = csv.writer(cells_file, lineterminator="\n")
        writer.writerow(["change", "cell", "master", "reason"])
        for name, (master, pins, role) in patch.cells.items():
            writer.writerow(["added", name, master, role])
        for name, (master, reason) in sorted(removed.items()):
            writer.writerow(["removed", name, master, f"drove only the {reason}"])

    # CLOCK REFERENCES
    patched_by_instance = register_by_instance(patched_registers)
    clock_of = {}
    for name, instance in patched.instances.items():
        if name in patched_by_instance:
            clock_of[patched_by_instance[name].source] = instance.pins.get("CLK")
    with open(args.flops, "w", newline="") as flops_file:
        writer = csv.writer(flops_file, lineterminator="\n")
        writer.writerow(["flop", "reference"])
        for source in new:
            clock = clock_of[source]
            unit = source.split(".")[0]
            same_clock = [s for s in released_kept if s.split(".")[0] == unit and clock_of.get(s) == clock]
            reference = None
            for pattern, target in CLOCK_REFERENCES:
                match = re.fullmatch(pattern, source)
                if match:
                    reference = re.sub(r"\\(\d)", lambda g: re.escape(match.group(int(g.group(1)))), target)
                    break
            if reference is not None:
                chosen = [s for s in same_clock if re.fullmatch(reference, s)]
                if not chosen:
                    raise SystemExit(f"cones: the clock reference of {source} is not on its clock {clock}")
            else:
                base = re.sub(r"(\[\d+\])+$", "", source)
                chosen = [s for s in same_clock if re.sub(r"(\[\d+\])+$", "", s) == base] or same_clock
            if not chosen:
                raise SystemExit(f"cones: no released register of {unit} is on the clock {clock} of {source}")
            for reference_source in sorted(chosen):
                writer.writerow([odb_name(patched_kept[source].instance), odb_name(released_kept[reference_source].instance)])

    print(f"cones: {len(patch.cells)} cells added ({len(new)} flops), {len(removed)} removed, "
          f"{len(patch.reconnect)} released pins reconnected")


if __name__ == "__main__":
    main()
