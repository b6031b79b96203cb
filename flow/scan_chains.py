#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Flops on clk_ring: the ring node and its reset synchronizer
RING_PREFIXES = ("u_ring.", "u_ring_reset.")

# Registers of the synchronizer wrappers, first stage first
SYNC_STAGES = {
    "rze_sync": ("meta_q", "sync_q"),
    "rze_reset_sync": ("meta_n_q", "sync_n_q"),
}

ROW_HEIGHT = 0.27

INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", re.M | re.S)
FLOP_NAME = re.compile(r"^(?P<path>.*)\.(?P<register>\w+)(?P<bit>(?:\[\d+\])*)(?:\$.*)?$")


def synchronizer_paths(top, rtl_files):
    # Instance paths of the synchronizer wrappers, from the RTL's own hierarchy.
    children = {}
    for name in rtl_files:
        text = Path(name).read_text()
        for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            children[module] = INSTANCE.findall(body)
    paths = {}
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for child, instance in children.get(module, []):
            path = f"{prefix}{instance}"
            if child in SYNC_STAGES:
                paths[path] = child
            else:
                stack.append((child, path + "."))
    return paths


def synchronizer_stages(names, top, rtl_files):
    # Flop name to (unit, stage) for every synchronizer flop of the netlist.
    paths = synchronizer_paths(top, rtl_files)
    stages = {}
    for name in names:
        match = FLOP_NAME.match(name.replace("\\", ""))
        if not match or match.group("path") not in paths:
            continue
        registers = SYNC_STAGES[paths[match.group("path")]]
        if match.group("register") in registers:
            unit = match.group("path") + match.group("bit")
            stages[name] = (unit, registers.index(match.group("register")))
    found = {FLOP_NAME.match(n.replace("\\", "")).group("path") for n in stages}
    missing = sorted(set(paths) - found)
    if missing:
        sys.exit(f"scan_chains: no flops found for synchronizers {missing}")
    return stages


def read_flops(path):
    with open(path, newline="") as flop_file:
        return [(row["name"], float(row["x"]), float(row["y"])) for row in csv.DictReader(flop_file)]


def make_units(flops, top, rtl_files):
    # A synchronizer's stages stay together and in order, so that no chain
    # ends on a first stage and each first stage feeds only its second.
    stages = synchronizer_stages([name for name, _, _ in flops], top, rtl_files)
    units = []
    synchronizers = {}
    for name, x, y in flops:
        if name in stages:
            unit, stage = stages[name]
            synchronizers.setdefault(unit, []).append((stage, name, x, y))
        else:
            units.append(([name], x, y))
    for unit, members in synchronizers.items():
        members.sort()
        if [stage for stage, *_ in members] != list(range(len(members))) or len(members) < 2:
            sys.exit(f"scan_chains: synchronizer {unit} has stages {[s for s, *_ in members]}")
        names = [name for _, name, _, _ in members]
        x = sum(x for *_, x, _ in members) / len(members)
        y = sum(y for *_, y in members) / len(members)
        units.append((names, x, y))
    return units, len(synchronizers)


def partition(units, chains):
    # Vertical strips of equal flop count, west to east.
    total = sum(len(names) for names, _, _ in units)
    units = sorted(units, key=lambda unit: (unit[1], unit[2]))
    strips = []
    start = 0
    taken = 0
    for index in range(chains):
        target = round(total * (index + 1) / chains)
        end = start
        while end < len(units) and (taken + len(units[end][0]) <= target or end == start):
            taken += len(units[end][0])
            end += 1
        strips.append(units[start:end])
        start = end
    strips[-1].extend(units[start:])
    return strips


def snake(units, upward):
    # Row by row, turning at the end of each row.
    rows = {}
    for unit in units:
        rows.setdefault(round(unit[2] / ROW_HEIGHT), []).append(unit)
    path = []
    for turn, row in enumerate(sorted(rows, reverse=not upward)):
        path += sorted(rows[row], key=lambda unit: unit[1], reverse=bool(turn % 2))
    return path


def ring_domain(unit):
    return any(name.startswith(RING_PREFIXES) for name in unit[0])


def order(strip, core_first=False):
    # Up the west half of the strip and down the east half, so that both
    # ends of the chain lie at the south edge next to the scan ports.
    if not strip:
        return []
    xs = sorted(x for _, x, _ in strip)
    middle = xs[len(xs) // 2]
    west = snake([u for u in strip if u[1] < middle], upward=True)
    east = snake([u for u in strip if u[1] >= middle], upward=False)
    path = west + east

    # scan_out is timed on clk_core outside shift, so the last flop of a
    # chain must be a core flop, or the port becomes a crossing.
    last = max((index for index, unit in enumerate(path) if not ring_domain(unit)), default=None)
    if last is None:
        sys.exit("scan_chains: a chain holds only ring-domain flops")
    path = path[:last] + path[last + 1:] + [path[last]]

    # With core_first, scan_in meets a core flop too, for a grade whose
    # period leaves no room for the input budget as a crossing. A flop of its
    # own is taken before a synchronizer.
    if core_first:
        core = [index for index, unit in enumerate(path[:-1]) if not ring_domain(unit)]
        single = [index for index in core if len(path[index][0]) == 1]
        first = (single or core or [None])[0]
        if first is None:
            sys.exit("scan_chains: a chain has no core flop for both ends")
        path = [path[first]] + path[:first] + path[first + 1:]
    return [name for names, _, _ in path for name in names]


def main():
    parser = argparse.ArgumentParser(description="Scan chains by location.")
    parser.add_argument("--flops", required=True, help="CSV of name, x and y in um")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--output", required=True)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--core-first", action="store_true", help="start every chain on a core flop")
    args = parser.parse_args()

    units, synchronizers = make_units(read_flops(args.flops), args.top, args.rtl)
    chains = [order(strip, args.core_first) for strip in partition(units, args.chains)]
    lengths = [len(chain) for chain in chains]
    if min(lengths) == 0 or max(lengths) > (1 + args.balance) * min(lengths):
        sys.exit(f"scan_chains: chain lengths {lengths} are out of balance")

    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["chain", "position", "name"])
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                writer.writerow([index, position, name])
    print(f"scan chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)}, "
          f"{synchronizers} synchronizers kept whole")


if __name__ == "__main__":
    main()
