#!/usr/bin/env python3
import argparse
import csv
import importlib.util
import math
import sys
from pathlib import Path


def flow_module(path):
    spec = importlib.util.spec_from_file_location("scan_chains", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path, newline="") as chain_file:
        for row in csv.DictReader(chain_file):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["name"]))
    return [[name for _, name in sorted(chains[index])] for index in sorted(chains)]


def main():
    parser = argparse.ArgumentParser(description="New scan flops spliced into the released chains.")
    parser.add_argument("--chains", required=True, help="released chain order")
    parser.add_argument("--flops", required=True, help="CSV of every scan flop's name, x and y in um")
    parser.add_argument("--new", required=True, help="new flops, one name a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--per-chain", type=int, default=6)
    parser.add_argument("--balance", type=float, default=0.10)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.flops, newline="") as flop_file:
        positions = {plain(row["name"]): (float(row["x"]), float(row["y"])) for row in csv.DictReader(flop_file)}
    new = [line.strip() for line in Path(args.new).read_text().splitlines() if line.strip()]
    missing = [name for chain in chains for name in chain if plain(name) not in positions]
    missing += [name for name in new if plain(name) not in positions]
    if missing:
        sys.exit(f"scan splice: no position for {missing[:5]}")

    # SPLICE POINTS
    # A new flop follows a flop of its chain, never the last one, so that the
    # chain still ends where it did, and never a synchronizer's first stage,
    # so that synchronizers stay whole.
    flow = flow_module(Path(__file__).resolve().parent.parent / "flow" / "scan_chains.py")
    released = [plain(name) for chain in chains for name in chain]
    stages = flow.synchronizer_stages(released, args.top, args.rtl)
    first_stages = {name for name, (_, stage) in stages.items() if stage == 0}
    eligible = [[index for index, name in enumerate(chain[:-1]) if plain(name) not in first_stages]
                for chain in chains]

    # CHAIN SHARES
    # Each new flop goes to the shortest chain that has room, so that the
    # lengths stay balanced.
    lengths = [len(chain) for chain in chains]
    shares = [0] * len(chains)
    for _ in new:
        open_chains = [index for index in range(len(chains)) if shares[index] < args.per_chain]
        if not open_chains:
            sys.exit(f"scan splice: {len(new)} new flops exceed {args.per_chain} a chain")
        shortest = min(open_chains, key=lambda index: (lengths[index] + shares[index], index))
        shares[shortest] += 1

    # ASSIGNMENT
    # The closest pairs of new flop and chain are taken first, each chain up
    # to its share.
    def distance(first, second):
        (x1, y1), (x2, y2) = positions[plain(first)], positions[plain(second)]
        return math.hypot(x1 - x2, y1 - y2)

    nearest = {}
    pairs = []
    for name in new:
        for index, chain in enumerate(chains):
            cost, point = min((distance(name, chain[position]), position) for position in eligible[index])
            nearest[(name, index)] = point
            pairs.append((cost, name, index))
    pairs.sort()
    taken = [0] * len(chains)
    assigned = {}
    for cost, name, index in pairs:
        if name not in assigned and taken[index] < shares[index]:
            assigned[name] = (index, nearest[(name, index)], cost)
            taken[index] += 1

    # NEW ORDER
    after = {}
    for name, (index, point, cost) in assigned.items():
        after.setdefault((index, point), []).append(name)
    orders = []
    for index, chain in enumerate(chains):
        order = []
        for position, name in enumerate(chain):
            order.append(name)
            spliced = sorted(after.get((index, position), []), key=lambda flop: distance(name, flop))
            order.extend(spliced)
        orders.append(order)

    sizes = [len(order) for order in orders]
    if max(sizes) > (1 + args.balance) * min(sizes):
        sys.exit(f"scan splice: chain lengths {sizes} are out of balance")
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["chain", "position", "name"])
        for index, order in enumerate(orders):
            for position, name in enumerate(order):
                writer.writerow([index, position, name])
    longest = max(cost for _, _, cost in assigned.values())
    print(f"scan splice: {len(new)} flops, {min(shares)} to {max(shares)} a chain, "
          f"lengths {min(sizes)} to {max(sizes)}, farthest from its predecessor {longest:.1f} um")
    for index in range(len(chains)):
        print(f"scan splice: chain {index}: {lengths[index]} + {shares[index]} = {sizes[index]}")


if __name__ == "__main__":
    main()
