#!/usr/bin/env python3
import argparse
import csv
import importlib.util
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, ROOT / path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Release 1.3's cluster mix and free-site search, and the derivative's chain
# cut, so that the strips here are the strips that the chain script cuts
release = load("release_spare_plan", "spare/plan.py")
chain_script = load("wide_scan_chains", "wide/scan_chains.py")
GATES = release.GATES
FLOP = release.FLOP
LIB = release.LIB
SPECIAL = release.SPECIAL
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")
ALLOWED_GATES = ("none", "datapath", "writer")


def fail(message):
    sys.exit(f"spare plan: {message}")


def read_listing(path):
    rows, cells, blocks, masters, registers = [], [], [], {}, []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                if kind == "row" and len(words) == 7:
                    rows.append({"name": words[1], "x": int(words[2]), "y": int(words[3]), "orient": words[4],
                                 "sites": int(words[5]), "step": int(words[6])})
                elif kind == "cell" and len(words) == 8:
                    cells.append({"name": words[1], "master": words[2], "x0": int(words[3]), "y0": int(words[4]),
                                  "x1": int(words[5]), "y1": int(words[6]), "status": words[7]})
                elif kind == "block" and len(words) == 6:
                    blocks.append(tuple(int(word) for word in words[2:]))
                elif kind == "master" and len(words) == 4:
                    masters[words[1]] = (int(words[2]), int(words[3]))
                elif kind == "register" and len(words) == 8:
                    registers.append({"name": words[1], "master": words[2], "x": int(words[3]), "y": int(words[4]),
                                      "net": words[5], "domain": words[6], "gate": words[7]})
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rows or not cells or not registers:
        fail(f"{path} lists no rows, cells or registers")
    return rows, cells, blocks, masters, registers


def read_channels(path, dbu):
    channels = []
    with open(path, newline="") as channel_file:
        for row in csv.DictReader(channel_file):
            channels.append(tuple(round(float(row[key]) * dbu) for key in ("x0", "x1", "y0", "y1")))
    if not channels:
        fail(f"{path} lists no channels")
    return channels


def in_channel(channels, x, y, foot=0):
    return any(x0 <= x <= x1 and y >= y0 - foot for x0, x1, y0, _ in channels)


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of the derivative, planned after global placement.")
    parser.add_argument("--listing", required=True, help="rows, cells and registers from the database session")
    parser.add_argument("--channels", required=True, help="the floorplan's channel file")
    parser.add_argument("--macro", required=True, help="master of the line buffer macros")
    parser.add_argument("--pins", required=True, help="pin plan, for the chain ends")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="spare cells with their sites and clock nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--clusters", type=int, default=40)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--flops-per-chain", type=int, default=4)
    parser.add_argument("--cluster-flops", type=int, default=2, help="spare flops in a cluster that holds any")
    parser.add_argument("--ring-flops", type=int, default=2)
    parser.add_argument("--ungated-min", type=int, default=16)
    parser.add_argument("--unit-clusters", choices=("own", "strip"), default="own",
                        help="a cluster of gates of its own beside the stripe controller and the output units, "
                             "or a strip's cluster moved there")
    parser.add_argument("--reach-um", type=float, default=30.0)
    parser.add_argument("--reach-channel-um", type=float, default=50.0)
    parser.add_argument("--reach-margin-um", type=float, default=3.0, help="kept below each reach limit by the plan")
    parser.add_argument("--strip-margin-um", type=float, default=0.5)
    parser.add_argument("--channel-foot-um", type=float, default=3.0,
                        help="a cluster whose first cell stands this close below a channel counts as the channel's")
    parser.add_argument("--window-um", type=float, default=12.0)
    parser.add_argument("--search-um", type=float, default=20.0)
    args = parser.parse_args()

    dbu = 1000
    rows_listed, cells, blocks, masters, registers = read_listing(args.listing)
    for master in [gate for *_, gate in GATES] + [FLOP]:
        if master + LIB not in masters:
            fail(f"the listing gives no size of {master + LIB}")
    flop_width = masters[FLOP + LIB][0]
    anchor_width = masters[GATES[0][2] + LIB][0]
    channels = read_channels(args.channels, dbu)
    report = open(args.report, "w")

    def say(text):
        print(f"spare plan: {text}")
        report.write(text + "\n")

    # REGIONS
    # Every placed standard cell outside the channels is logic, below the
    # macro block and east of it alike.
    macros = [cell for cell in cells if cell["master"] == args.macro]
    if not macros:
        fail(f"no {args.macro} in the listing")
    logic, channel_cells = [], defaultdict(list)
    for cell in cells:
        if cell["master"].startswith(PHYSICAL) or cell["master"] == args.macro:
            continue
        hits = [index for index, (x0, x1, y0, _) in enumerate(channels)
                if x0 <= cell["x0"] < x1 and cell["y0"] >= y0]
        if hits:
            channel_cells[hits[0]].append(cell)
        else:
            logic.append(cell)
    fixed = [cell for cell in cells if cell["status"] in ("FIXED", "LOCKED", "FIRM")]
    rows = release.Rows(rows_listed, fixed, blocks)

    # STRIPS
    # The chain script's own ends and cut, on the placed scan flops
    flops = [(register["name"], (register["x"] / dbu), (register["y"] / dbu))
             for register in registers if register["master"].startswith("SDFH")]
    units, _ = chain_script.make_units(flops, args.top, args.rtl)
    pins = chain_script.read_pins(args.pins, args.chains)
    candidates = [unit for unit in units if len(unit[0]) == 1 and not chain_script.ring_domain(unit)]
    taken = set()
    for scan_in, scan_out in pins:
        for pin in (scan_in, scan_out):
            taken.add(chain_script.take_nearest(candidates, pin)[0][0])
    inner = [unit for unit in units if unit[0][0] not in taken or len(unit[0]) > 1]
    margin = round(args.strip_margin_um * dbu)
    foot = round(args.channel_foot_um * dbu)
    strips = []
    for strip in chain_script.partition(inner, args.chains):
        xs = [round(x * dbu) for _, x, _ in strip]
        strips.append({"low": min(xs) + margin, "high": max(xs) - flop_width - margin, "span": (min(xs), max(xs))})
        if strips[-1]["high"] <= strips[-1]["low"]:
            fail(f"strip {len(strips) - 1} is too narrow for a spare flop")

    # POINTS
    # Two clusters of two flops in each strip, at its centre line and at
    # the quarter points of the logic that it crosses. The ring node's
    # strip moves one of its clusters beside the ring node, which takes
    # the two ring flops. The stripe controller and the output units get a
    # cluster of gates, and the rest go where the reach is worst. Each
    # channel has one cluster among its cells, half way up them. No other
    # point may stand in a channel, a macro or its halo.
    core = (min(row["x"] for row in rows.rows), min(row["y"] for row in rows.rows),
            max(row["x"] + row["sites"] * row["step"] for row in rows.rows), max(row["y"] for row in rows.rows))

    def blocked(x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in blocks)

    def allowed(point, x, y):
        if point["kind"] == "channel":
            x0, x1, y0, y1 = channels[point["channel"]]
            return x0 <= x < x1 and y0 <= y < y1 and not blocked(x, y)
        if in_channel(channels, x, y, foot) or blocked(x, y):
            return False
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            return False
        if point["strip"] is not None:
            # The anchor stands west of the cluster's flops.
            strip = strips[point["strip"]]
            last = anchor_width + (len(point["flops"]) - 1) * flop_width
            if not strip["low"] - anchor_width <= x <= strip["high"] - last:
                return False
        return True

    def settle(point):
        # The nearest allowed place along y, then along x, in row steps
        for step in range(0, 2000):
            for dx, dy in ((0, step), (0, -step), (step, 0), (-step, 0)):
                x, y = point["x"] + dx * rows.height, point["y"] + dy * rows.height
                if allowed(point, x, y):
                    point.update(x=x, y=y)
                    return point
        fail(f"no allowed place near ({point['x'] / dbu:.1f}, {point['y'] / dbu:.1f})")

    if args.flops_per_chain != 2 * args.cluster_flops:
        fail("each strip holds two clusters of flops")
    points = []
    for index, strip in enumerate(strips):
        ys = [cell["y0"] for cell in logic if strip["span"][0] <= cell["x0"] <= strip["span"][1]
              and not blocked(cell["x0"], cell["y0"])]
        if not ys:
            fail(f"strip {index} crosses no logic")
        x = (strip["low"] + strip["high"]) // 2
        low, high = min(ys), max(ys)
        for quarter in (1, 3):
            points.append(settle({"x": x, "y": low + (high - low) * quarter // 4, "kind": "flops", "strip": index,
                                  "flops": ["core"] * args.cluster_flops, "moves": True}))

    def centre(prefixes):
        found = [((cell["x0"] + cell["x1"]) // 2, (cell["y0"] + cell["y1"]) // 2) for cell in logic
                 if cell["name"].replace("\\", "").startswith(prefixes)]
        if not found:
            fail(f"no logic cell of {prefixes}")
        return round(statistics.median(x for x, _ in found)), round(statistics.median(y for _, y in found))

    ring_x, ring_y = centre(SPECIAL["ring"])
    ring_strip = next((index for index, strip in enumerate(strips) if strip["span"][0] <= ring_x <= strip["span"][1]),
                      None)
    if ring_strip is None:
        fail("the ring node lies in no strip")
    strip = strips[ring_strip]
    ring_point = min((point for point in points if point["strip"] == ring_strip),
                     key=lambda point: abs(point["y"] - ring_y))
    ring_point.update(x=min(max(ring_x, strip["low"]), strip["high"]), y=ring_y, kind="ring",
                      flops=["ring"] * args.ring_flops, moves=False)
    settle(ring_point)
    say(f"ring: a cluster of strip {ring_strip} moves beside the ring node at ({ring_x / dbu:.1f}, {ring_y / dbu:.1f})")
    for unit in ("stripe", "output"):
        x, y = centre(SPECIAL[unit])
        if args.unit_clusters == "own":
            points.append(settle({"x": x, "y": y, "kind": unit, "strip": None, "flops": [], "moves": False}))
            say(f"{unit}: a cluster of gates at ({x / dbu:.1f}, {y / dbu:.1f})")
            continue
        # The strip's cluster nearest the unit moves beside it with its flops,
        # as the ring node's does.
        home = next((index for index, strip in enumerate(strips) if strip["span"][0] <= x <= strip["span"][1]), None)
        movable = [point for point in points if point["strip"] == home and point["kind"] == "flops"]
        if not movable:
            fail(f"the {unit} units lie in no strip with a cluster free to move")
        point = min(movable, key=lambda point: abs(point["y"] - y))
        point.update(x=min(max(x, strips[home]["low"]), strips[home]["high"]), y=y, kind=unit, moves=False)
        settle(point)
        say(f"{unit}: a cluster of strip {home} moves beside the units at ({x / dbu:.1f}, {y / dbu:.1f})")

    channel_points = []
    for index, members in sorted(channel_cells.items()):
        x0, x1, _, _ = channels[index]
        ys = [cell["y0"] for cell in members]
        channel_points.append({"x": (x0 + x1) // 2, "y": (min(ys) + max(ys)) // 2, "kind": "channel",
                               "channel": index, "strip": None, "flops": [], "moves": True})
    free = args.clusters - len(points) - len(channel_points)
    if free < 0:
        fail(f"{len(points) + len(channel_points)} clusters are needed before the reach, more than {args.clusters}")

    # REACH
    # Distances from every cell's origin to each point, in units of its
    # region's limit, so that one figure judges both regions.
    # Cells that global placement left over a macro are not judged here,
    # because legalization moves them out.
    logic = [cell for cell in logic if not blocked(cell["x0"], cell["y0"])]
    targets = logic + [cell for members in channel_cells.values() for cell in members]
    cell_x = numpy.array([cell["x0"] for cell in targets], dtype=float)
    cell_y = numpy.array([cell["y0"] for cell in targets], dtype=float)
    limits = numpy.array([args.reach_um] * len(logic) + [args.reach_channel_um] * (len(targets) - len(logic))) * dbu
    everything = points + channel_points

    def column(point):
        return (numpy.abs(cell_x - point["x"]) + numpy.abs(cell_y - point["y"])) / limits

    for _ in range(free):
        distances = numpy.min(numpy.stack([column(point) for point in everything]), axis=0)
        worst = int(numpy.argmax(distances[:len(logic)]))
        point = settle({"x": logic[worst]["x0"], "y": logic[worst]["y0"], "kind": "reach", "strip": None,
                        "flops": [], "moves": True})
        points.append(point)
        everything.append(point)

    # The points that may move are walked one at a time towards a lower
    # worst reach, then a lower sum of the reach beyond three quarters of
    # the limit, in steps that halve down to a micron.
    matrix = numpy.stack([column(point) for point in everything])

    def score(matrix):
        nearest = numpy.min(matrix, axis=0)
        return (round(float(numpy.max(nearest)), 4), float(numpy.sum(numpy.maximum(nearest - 0.75, 0) ** 2)))

    best = score(matrix)
    for step in (8, 4, 2, 1):
        improved = True
        while improved:
            improved = False
            for index, point in enumerate(everything):
                if not point["moves"]:
                    continue
                for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
                    x, y = point["x"] + dx * dbu, point["y"] + dy * dbu
                    if not allowed(point, x, y):
                        continue
                    trial = matrix.copy()
                    trial[index] = column({"x": x, "y": y})
                    found = score(trial)
                    if found < best:
                        best, matrix = found, trial
                        point.update(x=x, y=y)
                        improved = True
    say(f"planned reach {best[0] * 100:.1f}% of the limit at worst")

    # FREE SITES
    # The clusters are laid on sites that no fixed cell, macro halo or other
    # cluster holds. The placer then legalizes the design around them.
    window = round(args.window_um * dbu)
    search = round(args.search_um * dbu)
    placed = {}
    for number, point in sorted(enumerate(everything), key=lambda item: (-len(item[1]["flops"]), item[0])):
        names = [("inv", 0, "INVx3")] + [("flop", k, FLOP) for k in range(len(point["flops"]))] + GATES[1:]
        widths = [masters[master + LIB][0] for *_, master in names]

        def valid(places, point=point, names=names, widths=widths):
            line, x = places[0]
            if point["kind"] != "channel" and in_channel(channels, x, rows.rows[line]["y"], foot):
                return False
            for (short, _, _), (line, x), width in zip(names, places, widths):
                y = rows.rows[line]["y"]
                if point["kind"] == "channel":
                    x0, x1, y0, _ = channels[point["channel"]]
                    if not (x0 <= x and x + width <= x1 and y >= y0):
                        return False
                elif any(x < x1 and x + width > x0 and y + rows.height > y0 for x0, x1, y0, _ in channels):
                    return False
                if short == "flop" and not strips[point["strip"]]["low"] <= x <= strips[point["strip"]]["high"]:
                    return False
            return True

        places = release.place_cluster(rows, (point["x"], point["y"]), widths, window, search, valid)
        if places is None:
            fail(f"no free spot within {args.search_um:g} um of ({point['x'] / dbu:.1f}, {point['y'] / dbu:.1f}) "
                 f"holds a {point['kind']} cluster")
        for (line, x), width in zip(places, widths):
            rows.take(line, x, x + width)
        placed[number] = list(zip(names, places))

    def anchor(number):
        _, (line, x) = placed[number][0]
        return x, rows.rows[line]["y"]

    # CLOCKS
    # Each spare flop takes the clock net of the nearest register of its
    # domain, never one behind the BIST engine's gate or a data gate. If
    # fewer than the minimum land on the ungated core clock, the flops that
    # lose least by it move to their nearest ungated register.
    choices = {"core": [r for r in registers if r["domain"] == "core" and r["gate"] in ALLOWED_GATES],
               "ring": [r for r in registers if r["domain"] == "ring"]}
    for domain, found in choices.items():
        if not found:
            fail(f"no {domain} register that a spare may follow")
    spare_flops = []
    for number, members in placed.items():
        domains = everything[number]["flops"]
        for (short, k, _), (line, x) in members:
            if short == "flop":
                spare_flops.append({"x": x, "y": rows.rows[line]["y"], "orient": rows.rows[line]["orient"],
                                    "domain": domains[k], "cluster": number})

    def nearest(flop, gates=None):
        cx = flop["x"] + flop_width // 2
        cy = flop["y"] + rows.height // 2
        return min(((abs(r["x"] - cx) + abs(r["y"] - cy), r["name"], r) for r in choices[flop["domain"]]
                    if gates is None or r["gate"] in gates), key=lambda item: item[:2])

    for flop in spare_flops:
        flop["choice"] = nearest(flop)
    ungated = sum(flop["choice"][2]["gate"] == "none" for flop in spare_flops if flop["domain"] == "core")
    if ungated < args.ungated_min:
        costs = sorted((nearest(flop, ("none",))[0] - flop["choice"][0], index)
                       for index, flop in enumerate(spare_flops)
                       if flop["domain"] == "core" and flop["choice"][2]["gate"] != "none")
        for _, index in costs[:args.ungated_min - ungated]:
            spare_flops[index]["choice"] = nearest(spare_flops[index], ("none",))
        ungated = args.ungated_min

    # NAMES
    # Clusters and flops count from west to east, then south to north.
    cluster_names = {number: f"c{rank:02d}" for rank, number in
                     enumerate(sorted(placed, key=lambda number: (anchor(number), number)))}
    spare_flops.sort(key=lambda flop: (flop["x"], flop["y"]))
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "master", "x", "y", "orient", "cluster", "region", "clock_net", "reference",
                         "distance_um"])
        for number in sorted(placed, key=lambda number: cluster_names[number]):
            region = "channel" if everything[number]["kind"] == "channel" else "row"
            for (short, k, master), (line, x) in placed[number]:
                if short != "flop":
                    row = rows.rows[line]
                    writer.writerow([f"spare_{cluster_names[number]}_{short}{k}", master + LIB, x, row["y"],
                                     row["orient"], cluster_names[number], region, "", "", ""])
        for rank, flop in enumerate(spare_flops):
            distance, _, register = flop["choice"]
            writer.writerow([f"spare_f{rank:02d}", FLOP + LIB, flop["x"], flop["y"], flop["orient"],
                             cluster_names[flop["cluster"]], "row", register["net"], register["name"],
                             f"{distance / dbu:.2f}"])

    # REPORT
    anchors = numpy.array([anchor(number) for number in sorted(placed)], dtype=float)
    reach = numpy.min(numpy.abs(cell_x[:, None] - anchors[None, :, 0]) + numpy.abs(cell_y[:, None] - anchors[None, :, 1]),
                      axis=1) / dbu
    worst_logic = int(numpy.argmax(reach[:len(logic)]))
    worst_channel = len(logic) + int(numpy.argmax(reach[len(logic):]))
    kinds = Counter(point["kind"] for point in everything)
    say(f"{len(placed)} clusters ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
        f"{len(spare_flops)} flops, {ungated} on the ungated core clock")
    say(f"reach {reach[worst_logic]:.1f} um in the logic ({targets[worst_logic]['name']}), "
        f"{reach[worst_channel]:.1f} um in the channels ({targets[worst_channel]['name']})")
    for number in sorted(placed, key=lambda number: cluster_names[number]):
        point = everything[number]
        x, y = anchor(number)
        say(f"{cluster_names[number]} {point['kind']}: anchor ({x / dbu:.3f}, {y / dbu:.3f}), planned "
            f"({point['x'] / dbu:.1f}, {point['y'] / dbu:.1f}), "
            f"{'strip ' + str(point['strip']) if point['strip'] is not None else 'no strip'}, "
            f"flops {' '.join(point['flops']) or 'none'}")
    far = max(spare_flops, key=lambda flop: flop["choice"][0])
    gates = Counter(flop["choice"][2]["gate"] + "/" + flop["domain"] for flop in spare_flops)
    say(f"clock nets: {', '.join(f'{count} {kind}' for kind, count in sorted(gates.items()))}, farthest reference "
        f"{far['choice'][0] / dbu:.1f} um ({far['choice'][1]})")
    report.close()
    if reach[worst_logic] > args.reach_um - args.reach_margin_um or \
            reach[worst_channel] > args.reach_channel_um - args.reach_margin_um:
        fail(f"reach {reach[worst_logic]:.1f} um in the logic or {reach[worst_channel]:.1f} um in the channels "
             f"leaves less than {args.reach_margin_um:g} um below the limits")


if __name__ == "__main__":
    main()
