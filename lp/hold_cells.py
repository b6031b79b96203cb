#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import InputError, read_def, read_lefs, unescape  # noqa: E402

HOLD_CELL = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(CK)?(BUF|INV|HB)")


class Netlist:
    def __init__(self, layout, masters, macro):
        self.layout = layout
        self.masters = masters
        self.macro = macro
        self.drivers = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance is None:
                    if layout.ports.get(pin) == "INPUT":
                        self.drivers[net] = (None, pin)
                    else:
                        self.loads.setdefault(net, []).append((None, pin))
                    continue
                master = self.master(instance)
                if pin in master.outputs:
                    self.drivers[net] = (instance, pin)
                elif pin in master.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.roots = {}
        self.launch = {}
        self.capture = {}

    def master(self, instance):
        name = self.layout.components[instance].master
        if name not in self.masters:
            raise InputError(f"{instance}: master {name} is in no LEF")
        return self.masters[name]

    def kind(self, instance):
        name = self.layout.components[instance].master
        if name == self.macro:
            return "macro"
        if REGISTER.match(name):
            return "register"
        if CLOCK_GATE.match(name):
            return "gate"
        return "logic"

    def input_net(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    # CLOCK ROOTS
    # A register's clock net is walked up through the tree's buffers and
    # inverters to a clock gate, a port or any other driver, which names it.
    def clock_root(self, instance, pin):
        net = self.input_net(instance, pin)
        start = net
        if net in self.roots:
            return self.roots[net]
        for _ in range(64):
            if net is None or net not in self.drivers:
                raise InputError(f"clock pin {instance} {pin} has no driver on net {net}")
            driver, port = self.drivers[net]
            if driver is None:
                root = port
                break
            master = self.layout.components[driver].master
            if PASS_THROUGH.match(master):
                net = self.input_net(driver, self.master(driver).inputs[0])
                continue
            root = driver
            break
        else:
            raise InputError(f"clock net {start} is deeper than 64 buffers")
        self.roots[start] = root
        return root

    def register_root(self, instance):
        master = self.master(instance)
        clocks = master.clocks or [pin for pin in ("CLK", "clk") if pin in master.inputs]
        if not clocks:
            raise InputError(f"{instance} ({master.name}) has no clock pin")
        return self.clock_root(instance, clocks[0])

    # CONES
    # The clocks that launch into a net, and those that capture from it, by
    # walking the logic to registers, gates, macros and ports.
    def launch_roots(self, net):
        if net in self.launch:
            return self.launch[net]
        self.launch[net] = frozenset()
        driver = self.drivers.get(net)
        if driver is None:
            roots = frozenset()
        elif driver[0] is None:
            roots = frozenset([driver[1]])
        else:
            instance = driver[0]
            kind = self.kind(instance)
            if kind in ("register", "macro"):
                roots = frozenset([self.register_root(instance)])
            elif kind == "gate":
                roots = frozenset()
            else:
                roots = frozenset()
                for pin in self.master(instance).inputs:
                    upstream = self.input_net(instance, pin)
                    if upstream is not None:
                        roots |= self.launch_roots(upstream)
        self.launch[net] = roots
        return roots

    def capture_roots(self, net):
        if net in self.capture:
            return self.capture[net]
        self.capture[net] = frozenset()
        roots = frozenset()
        for instance, pin in self.loads.get(net, ()):
            if instance is None:
                roots |= {pin}
                continue
            kind = self.kind(instance)
            master = self.master(instance)
            if pin in master.clocks or pin in ("CLK", "clk"):
                continue
            if kind in ("register", "macro"):
                roots |= {self.register_root(instance)}
            elif kind == "gate":
                roots |= {self.clock_root(instance, "CLK")}
            else:
                for output in master.outputs:
                    downstream = self.input_net(instance, output)
                    if downstream is not None:
                        roots |= self.capture_roots(downstream)
        self.capture[net] = roots
        return roots


def reached_pins(netlist, net):
    # Pins that a net reaches through hold cells, repair's buffers and
    # inverters, each marked when only hold cells stand before it
    pins = []
    stack = [(net, True)]
    seen = set()
    while stack:
        net, direct = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            if instance is not None and netlist.kind(instance) == "logic" \
                    and PASS_THROUGH.match(netlist.layout.components[instance].master):
                output = netlist.input_net(instance, netlist.master(instance).outputs[0])
                stack.append((output, direct and bool(HOLD_CELL.match(instance))))
            else:
                pins.append((instance, pin, net, direct))
    return pins


def sink_class(netlist, instance, pin, direct):
    # A macro input counts only behind hold cells alone, as the tap offset
    # report counts it.
    if instance is None:
        return "scan" if pin.startswith("scan_out") else "functional"
    kind = netlist.kind(instance)
    if kind == "macro":
        return "macro" if direct else "functional"
    if kind == "register" and pin == "SI":
        return "scan"
    return "functional"


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), unescape(row["name"])))
    return {chain: [name for _, name in sorted(stages)] for chain, stages in chains.items()}


def centre(netlist, instance):
    component = netlist.layout.components[instance]
    master = netlist.master(instance)
    scale = netlist.layout.units
    return component.x / scale + master.width / 2, component.y / scale + master.height / 2


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a layout by class, and its scan links.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--chains", required=True, help="chain file of the layout")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--output", help="figures file")
    options = parser.parse_args()

    try:
        netlist = Netlist(read_def(options.def_file), read_lefs(options.lef), options.macro)
        holds = sorted(name for name in netlist.layout.components if HOLD_CELL.match(name))
        if not holds:
            raise InputError(f"{options.def_file} holds no hold cell")
        cells = Counter()
        for name in holds:
            master = netlist.master(name)
            sinks = reached_pins(netlist, netlist.input_net(name, master.outputs[0]))
            classes = {sink_class(netlist, instance, pin, direct) for instance, pin, _, direct in sinks}
            if not classes:
                raise InputError(f"hold cell {name} drives nothing")
            kind = "macro" if "macro" in classes else "scan" if classes == {"scan"} else "functional"
            cells[kind] += 1
            launch = netlist.launch_roots(netlist.input_net(name, master.inputs[0]))
            capture = set()
            for instance, pin, net, _ in sinks:
                if instance is not None and netlist.kind(instance) in ("register", "macro"):
                    capture.add(netlist.register_root(instance))
                else:
                    capture |= netlist.capture_roots(net)
            if len(launch | capture) > 1:
                cells["cross_gate"] += 1
                if kind == "scan":
                    cells["scan_cross_gate"] += 1

        # SCAN LINKS
        chains = read_chains(options.chains)
        length = 0.0
        links = crossing = 0
        for names in chains.values():
            for first, second in zip(names, names[1:]):
                for name in (first, second):
                    if name not in netlist.layout.components:
                        raise InputError(f"chain flop {name} is not in {options.def_file}")
                (x0, y0), (x1, y1) = centre(netlist, first), centre(netlist, second)
                length += abs(x1 - x0) + abs(y1 - y0)
                links += 1
                crossing += netlist.register_root(first) != netlist.register_root(second)
    except (InputError, OSError, KeyError, IndexError) as error:
        print(f"hold cells: {error}")
        return 2

    figures = [
        ("hold_cells", len(holds)),
        ("hold_cells_scan_link", cells["scan"]),
        ("hold_cells_functional", cells["functional"]),
        ("hold_cells_macro_input", cells["macro"]),
        ("hold_cells_cross_gate", cells["cross_gate"]),
        ("hold_cells_scan_link_cross_gate", cells["scan_cross_gate"]),
        ("scan_links", links),
        ("scan_links_cross_gate", crossing),
        ("scan_link_length_um", f"{length:.0f}"),
    ]
    text = "".join(f"{name} {value}\n" for name, value in figures)
    if options.output:
        Path(options.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
