#!/usr/bin/env python3
"""Register depth from the pair address registers to the out_data register."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

LIMIT = 15
ADDRESS_PIN = "addr_in"
MACRO = "fakeram_256x64"
OUTPUT_REGISTER = re.compile(r"u_out_fifo\.out_data_q\[\d+\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk", "GCLK", "ENA", "SE"}


def liberty_directions(paths):
    # Pin directions of every cell, from the Liberty files.
    directions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                if match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                elif match := re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    pin = match.group(2)
                elif cell and pin and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def split_bits(expression):
    # The nets of a port connection, most significant first.
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in split_bits(part)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", expression) or expression == "":
        return [None]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{("
        depth -= char in "})"
        current += char
    parts.append(current)
    return parts


def read_netlist(path):
    # Instances as (cell, name, {pin: [nets]}), and assigns as (left, right).
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    assigns = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((split_bits(left), split_bits(right)))
            continue
        match = pattern.match(statement + ";")
        if not match:
            raise SystemExit(f"check_depth: unparsed statement: {statement[:120]}")
        cell, name, ports = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            pins[pin] = split_bits(expression)
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, assigns


def depth(instances, assigns, directions, macro=MACRO):
    # 0-1 search over nets: a register or the macro adds one stage.
    edges = collections.defaultdict(list)
    register_outputs = {}
    starts = set()
    for cell, name, pins in instances:
        if cell not in directions:
            raise SystemExit(f"check_depth: no Liberty for cell {cell}")
        inputs = [net for pin, nets in pins.items() if directions[cell].get(pin) == "input"
                  and pin not in CLOCK_PINS for net in nets if net]
        outputs = [net for pin, nets in pins.items() if directions[cell].get(pin) == "output"
                   for net in nets if net]
        unknown = [pin for pin in pins if pin not in directions[cell]]
        if unknown:
            raise SystemExit(f"check_depth: {cell} has no pins {unknown}")
        if cell.startswith("ICG"):
            continue
        stage = 1 if (SEQUENTIAL.match(cell) or cell == macro) else 0
        for source in inputs:
            for target in outputs:
                edges[source].append((target, stage))
        if SEQUENTIAL.match(cell):
            for net in outputs:
                register_outputs[net] = name
        if cell == macro:
            for net in pins.get(ADDRESS_PIN, []):
                if net:
                    starts.add(net)
    for left, right in assigns:
        for target, source in zip(left, right):
            if target and source:
                edges[source].append((target, 0))

    # The address register is cycle 0. Its output reaches the address pins
    # through inverters or buffers at most, so walk back through logic.
    drivers = collections.defaultdict(list)
    for source, targets in edges.items():
        for target, stage in targets:
            if stage == 0:
                drivers[target].append(source)
    address_nets = set()
    seen = set(starts)
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in register_outputs:
            address_nets.add(net)
            continue
        for source in drivers[net]:
            if source not in seen:
                seen.add(source)
                pending.append(source)
    address_registers = {register_outputs[net] for net in address_nets}
    if not starts or not address_registers:
        raise SystemExit("check_depth: no address register drives a macro's address pins")
    distance = {net: 0 for net in address_nets}
    starts = address_nets
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for target, stage in edges[net]:
            if target not in distance or distance[net] + stage < distance[target]:
                distance[target] = distance[net] + stage
                if stage:
                    queue.append(target)
                else:
                    queue.appendleft(target)

    depths = {}
    for net, name in register_outputs.items():
        if OUTPUT_REGISTER.fullmatch(name.split("$")[0]):
            if net not in distance:
                raise SystemExit(f"check_depth: {name} is not reached from an address register")
            depths[name] = distance[net]
    if not depths:
        raise SystemExit("check_depth: no out_data register found")
    return depths, len(address_registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's SS views and the macro)")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--macro", default=MACRO, help="the line buffers' macro master")
    args = parser.parse_args()

    liberty = args.liberty
    if not liberty:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        liberty = sorted(glob.glob(f"{folder}/asap7sc7p5t_*VT_SS_nldm_2*.lib*")) + [f"{folder}/{args.macro}.lib"]
    directions = liberty_directions(liberty)
    instances, assigns = read_netlist(args.netlist)
    depths, registers = depth(instances, assigns, directions, args.macro)
    worst = max(depths.values())
    best = min(depths.values())
    print(f"address registers      {registers}")
    print(f"out_data registers     {len(depths)}")
    print(f"depth_cycles           {worst}")
    print(f"shortest_cycles        {best}")
    if worst > args.limit:
        print(f"depth check: FAIL, {worst} cycles from the pair address register to out_data, limit {args.limit}")
        return 1
    print(f"depth check: PASS, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
