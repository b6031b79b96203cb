#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from scan_chains import make_units, order, partition, read_flops, ring_domain  # noqa: E402


def read_pins(path, chains):
    pins = {}
    with open(path, newline="") as plan:
        rows = [line for line in plan if not line.startswith("#")]
    for row in csv.DictReader(rows):
        pins[row["port"]] = (float(row["x_um"]), float(row["y_um"]))
    try:
        return [(pins[f"scan_in[{chain}]"], pins[f"scan_out[{chain}]"]) for chain in range(chains)]
    except KeyError as missing:
        sys.exit(f"scan_chains: pin plan {path} has no {missing}")


def take_nearest(candidates, point):
    # Manhattan distance from the flop's centre to the pin
    best = min(candidates, key=lambda unit: abs(unit[1] - point[0]) + abs(unit[2] - point[1]))
    candidates.remove(best)
    return best


def read_clocks(path):
    with open(path, newline="") as flop_file:
        reader = csv.DictReader(flop_file)
        if "clock" not in (reader.fieldnames or []):
            sys.exit(f"scan_chains: {path} has no clock column")
        return {row["name"]: row["clock"] for row in reader}


def distance(first, second):
    return abs(first[1] - second[1]) + abs(first[2] - second[2])


def nearest_path(units):
    # From the southernmost unit on, always to the nearest one left
    left = sorted(units, key=lambda unit: (unit[2], unit[1]))
    path = [left.pop(0)]
    while left:
        index = min(range(len(left)), key=lambda k: distance(path[-1], left[k]))
        path.append(left.pop(index))
    return path


def clock_order(strip, clocks, first, last):
    # Hold repair puts delay cells on links whose two flops are clocked from
    # different gates, and on a scan link they toggle in func for nothing.
    # The strip's flops are therefore grouped by clock net, each group takes
    # a short path of its own, and the groups follow each other nearest
    # first, from the clock of the chain's first flop to that of its last.
    groups = {}
    for unit in strip:
        nets = {clocks[name] for name in unit[0]}
        if len(nets) != 1:
            sys.exit(f"scan_chains: unit {unit[0]} spans clock nets {sorted(nets)}")
        groups.setdefault(nets.pop(), []).append(unit)
    paths = {net: nearest_path(units) for net, units in groups.items()}
    final_net = clocks[last[0][0]]
    here, net = first, clocks[first[0][0]]
    sequence = []
    while paths:
        choices = [net] if net in paths else [other for other in paths if other != final_net] or list(paths)
        best = None
        for choice in choices:
            for path in (paths[choice], paths[choice][::-1]):
                step = distance(here, path[0])
                if best is None or step < best[0]:
                    best = (step, choice, path)
        _, net, path = best
        del paths[net]
        sequence += path
        here = path[-1]
    return [name for names, _, _ in sequence for name in names]


def main():
    parser = argparse.ArgumentParser(description="Scan chains by location, with both ends beside the chain's pins.")
    parser.add_argument("--flops", required=True, help="CSV of name, x and y in um")
    parser.add_argument("--pins", required=True, help="pin plan CSV")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--output", required=True)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which take no chain end")
    parser.add_argument("--spares-per-chain", type=int, default=0)
    parser.add_argument("--clock-order", action="store_true",
                        help="group each chain's flops by clock net (the flop file's clock column)")
    args = parser.parse_args()

    flops = read_flops(args.flops)
    spares = [flop for flop in flops if args.spare_prefix and flop[0].startswith(args.spare_prefix)]
    if len(spares) != args.spares_per_chain * args.chains:
        sys.exit(f"scan_chains: {len(spares)} spare flops, expected {args.spares_per_chain} for each chain")
    units, synchronizers = make_units([flop for flop in flops if flop not in spares], args.top, args.rtl)
    pins = read_pins(args.pins, args.chains)

    # ENDS
    # The scan pins stand together at one end of the south edge, so strips
    # far from them would meet their ports over a long wire inside the port
    # budget. Each chain starts and ends instead on a core flop of its own
    # next to its pins, and the long wire becomes a link between two flops.
    candidates = [unit for unit in units if len(unit[0]) == 1 and not ring_domain(unit)]
    ends = []
    for scan_in, scan_out in pins:
        ends.append((take_nearest(candidates, scan_in), take_nearest(candidates, scan_out)))
    taken = {unit[0][0] for pair in ends for unit in pair}
    inner = [unit for unit in units if unit[0][0] not in taken or len(unit[0]) > 1]

    strips = partition(inner, args.chains)

    # SPARES
    # The spare flops were planned in the strips, a fixed number in each. They
    # are shared out from west to east, held to their strips, and ordered
    # with the strip's own flops between the chain's two ends.
    spares.sort(key=lambda flop: (flop[1], flop[2]))
    for index, strip in enumerate(strips):
        share = spares[index * args.spares_per_chain:(index + 1) * args.spares_per_chain]
        low, high = min(unit[1] for unit in strip), max(unit[1] for unit in strip)
        outside = [name for name, x, _ in share if not low <= x <= high]
        if outside:
            sys.exit(f"scan_chains: spares {outside} lie outside strip {index} ({low:.1f} to {high:.1f} um)")
        strip.extend(([name], x, y) for name, x, y in share)

    clocks = read_clocks(args.flops) if args.clock_order else None
    chains = []
    for (first, last), strip in zip(ends, strips):
        middle = clock_order(strip, clocks, first, last) if clocks else order(strip)
        chains.append(first[0] + middle + last[0])
    lengths = [len(chain) for chain in chains]
    if min(lengths) == 0 or max(lengths) > (1 + args.balance) * min(lengths):
        sys.exit(f"scan_chains: chain lengths {lengths} are out of balance")

    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["chain", "position", "name"])
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                writer.writerow([index, position, name])
    span = max(abs(unit[1] - point[0]) + abs(unit[2] - point[1])
               for pair, points in zip(ends, pins) for unit, point in zip(pair, points))
    print(f"scan chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)}, "
          f"{synchronizers} synchronizers kept whole, ends within {span:.1f} um of their pins, "
          f"{len(spares)} spare flops")
    if clocks:
        changes = sum(clocks[a] != clocks[b] for chain in chains for a, b in zip(chain, chain[1:]))
        print(f"scan chains: ordered by clock net, {changes} links between clock nets")


if __name__ == "__main__":
    main()
