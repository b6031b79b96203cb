#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import synchronizer_stages  # noqa: E402

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT_RANGE = (2.35, 2.65)
MAX_PLACED_UTILIZATION = 0.70   # room for the clock tree, hold cells and routing
MACRO = "fakeram_256x64"
PAIRS = 7
MIN_CHANNEL = 7.0
MIN_HALO = 0.5
M4_PITCH = 0.048
SIGNAL_TOP_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
CHAINS = 16
CHAIN_BALANCE = 0.10
SCAN_EN_MAX_FANOUT = 100   # a tree, not one net to every flop
PIN_TOLERANCE = 0.1

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
MACRO_NAME = re.compile(r"g_pair\\?\[(\d+)\\?\][./]u_(lo|hi)[./]u_macro$")


# LEF
def read_lef(paths):
    layers = {}
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION (\S+)", body, re.M)
            layers[name] = {"direction": direction.group(1) if direction else None}
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            cell_class = re.search(r"^\s*CLASS ([^;]*);", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+)", body, re.M)
            masters[name] = {"class": cell_class.group(1).strip() if cell_class else None,
                             "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)}
    return layers, masters


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b.*?^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def statements(section):
    body = section.split(";", 1)[1] if ";" in section else ""
    for item in body.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = -x1, -x0
    if orient in ("S", "FS"):
        y0, y1 = -y1, -y0
    if orient in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(count_y)))
    found = sections(text)

    components = {}
    for item in statements(found.get("COMPONENTS", "")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", item)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }

    pins = {}
    for item in statements(found.get("PINS", "")):
        name = item.split()[0]
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        shapes = []
        for port in re.split(r"\+ PORT", item)[1:] or [item]:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", port)
            for layer, *rect in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                if place:
                    origin = (int(place.group(1)), int(place.group(2)))
                    shapes.append((layer, transform(tuple(int(v) for v in rect), origin, place.group(3))))
        pins[name] = {"net": net.group(1) if net else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    nets = {}
    routed_layers = {}
    for item in statements(found.get("NETS", "")):
        name = item.split()[0]
        head = item.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))

    supply_layers = {}
    for item in statements(found.get("SPECIALNETS", "")):
        name = item.split()[0]
        supply_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers, "supply_layers": supply_layers}


# FLOW SETTINGS
def read_outline(path):
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"^set (\w+) \{?([^}\n]*)\}?", text, re.M):
        numbers = [float(v) for v in value.split()]
        values[name] = numbers if len(numbers) > 1 else numbers[0]
    return values


def read_plan(path):
    with open(path, newline="") as plan_file:
        return list(csv.DictReader(line for line in plan_file if not line.startswith("#")))


def routing_layer_settings(paths):
    found = []
    for path in paths:
        for match in re.finditer(r"set_routing_layers\b(.*)", Path(path).read_text()):
            for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", match.group(1)):
                found.append((path, kind, int(low), int(high)))
    return found


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def figure(self, name, value):
        print(f"{name:32s} {value}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_outline(design, outline, report):
    units = design["units"]
    die = [v / units for v in design["die"]]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, outline["die_area"])),
                 f"die {die} differs from the outline {outline['die_area']}")
    rows = design["rows"]
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[1] for r in rows) / units)
    core_x0, core_y0, core_x1, core_y1 = outline["core_area"]
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    report.check(abs(core[0] - core_x0) < 1e-3 and abs(core[2] - core_x1) < 1e-3 and core[1] >= core_y0 - 1e-3,
                 f"rows span {core}, outside the outline's core {outline['core_area']}")
    aspect = width / height
    report.figure("core_um", f"{width:.3f} x {height:.3f}")
    report.figure("aspect", f"{aspect:.2f}")
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"aspect {aspect:.2f} is not about 2.5:1")
    report.check(width > height, "the long edge is not south")
    frozen = (outline["synth_cell_area"] + outline["synth_macro_area"]) / (width * height)
    report.figure("outline_utilization_pct", f"{100 * frozen:.1f}")
    report.check(abs(frozen - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"the outline holds the synthesized design at {frozen:.1%}, not {UTILIZATION:.0%}")
    return (core_x0, core_y0, core_x1, core_y1)


def check_utilization(design, masters, core, report):
    # Fill cells only close the rows after routing and take no logic.
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"], {"size": (0, 0), "class": None})
        if master["class"] == "CORE SPACER":
            continue
        width, height = master["size"]
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.figure("placed_utilization_pct", f"{100 * utilization:.1f}")
    report.check(utilization <= MAX_PLACED_UTILIZATION,
                 f"placed utilization {utilization:.1%} is over {MAX_PLACED_UTILIZATION:.0%}")


def check_macros(design, masters, core, report):
    units = design["units"]
    width, height = masters[MACRO]["size"]
    pairs = {}
    keepouts = []
    for name, component in design["components"].items():
        if component["master"] != MACRO:
            continue
        match = MACRO_NAME.search(name)
        if not report.check(match, f"macro {name} is not a line buffer half"):
            continue
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = (name, component)
    report.check(sorted(pairs) == list(range(PAIRS)) and all(len(p) == 2 for p in pairs.values()),
                 f"macro pairs found: {sorted(pairs)}, expected {PAIRS} complete pairs")

    previous_east = None
    for pair in sorted(pairs):
        halves = pairs[pair]
        if len(halves) != 2:
            continue
        boxes = {}
        for half, (name, component) in halves.items():
            report.check(component["status"] == "FIXED", f"{name} is not fixed")
            expected = "FN" if half == "lo" else "N"
            report.check(component["orient"] == expected,
                         f"{name} is {component['orient']}, expected {expected} (lo mirrored, hi not)")
            x, y = (v / units for v in component["origin"])
            box = (x, y, x + width, y + height)
            boxes[half] = box
            report.check(abs(box[3] - core[3]) < 1e-3, f"{name} is not flush with the north edge")
            report.check(round(y * 1000) % round(M4_PITCH * 1000) == 0, f"{name} has its pins off the M4 tracks")
            halo = component["halo"]
            if report.check(halo is not None, f"{name} has no halo"):
                report.check(min(halo[1], halo[0] if half == "hi" else halo[2]) / units >= MIN_HALO,
                             f"{name} has a halo under {MIN_HALO} um on its channel or south side")
                halo_um = [v / units for v in halo]
                keepouts.append((name, (box[0] - halo_um[0], box[1] - halo_um[1],
                                        box[2] + halo_um[2], box[3] + halo_um[3])))
        if len(boxes) == 2:
            channel = boxes["hi"][0] - boxes["lo"][2]
            report.check(channel >= MIN_CHANNEL - 1e-6,
                         f"pair {pair} channel is {channel:.3f} um, under {MIN_CHANNEL} um")
            if previous_east is not None:
                report.check(abs(boxes["lo"][0] - previous_east) < 1e-3,
                             f"pair {pair} does not stand back to back with pair {pair - 1}")
            else:
                report.check(abs(boxes["lo"][0] - core[0]) < 1e-3, "pair 0 is not at the west edge")
            previous_east = boxes["hi"][2]
            report.figure(f"channel_pair{pair}_um", f"{channel:.3f}")
    if previous_east is not None:
        report.check(abs(previous_east - core[2]) < 1e-3, f"pair {PAIRS - 1} is not at the east edge")

    # Keep-outs hold no rows and no cells.
    for x0, y0, x1, _ in design["rows"]:
        row = (x0 / units, y0 / units, x1 / units, y0 / units + 0.27)
        for name, keepout in keepouts:
            report.check(not overlaps(row, keepout), f"a row at {row[0]:.3f} {row[1]:.3f} enters the halo of {name}")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"] or not master["class"].startswith("CORE") or not component["origin"]:
            continue
        x, y = (v / units for v in component["origin"])
        box = (x, y, x + master["size"][0], y + master["size"][1])
        for macro, keepout in keepouts:
            report.check(not overlaps(box, keepout), f"{name} lies in the halo of {macro}")


def check_pins(design, layers, plan, report):
    units = design["units"]
    die_y0 = design["die"][1] / units
    placed = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["shapes"] and all(layer == SUPPLY_PIN_LAYER for layer, _ in pin["shapes"]),
                         f"supply pin {name} is not on {SUPPLY_PIN_LAYER}")
            continue
        if not report.check(len(pin["shapes"]) == 1, f"pin {name} has {len(pin['shapes'])} shapes"):
            continue
        layer, rect = pin["shapes"][0]
        report.check(layers.get(layer, {}).get("direction") == "VERTICAL", f"pin {name} is on {layer}, not vertical")
        report.check(abs(rect[1] / units - die_y0) < 1e-3, f"pin {name} is not on the south edge")
        placed.append(((rect[0] + rect[2]) / 2 / units, name))
    order = [name for _, name in sorted(placed)]
    planned = [row["port"] for row in sorted(plan, key=lambda row: float(row["x_um"]))]
    report.check(order == planned, "signal pins differ from the pin plan's order west to east")
    positions = {name: x for x, name in placed}
    for row in plan:
        x = positions.get(row["port"])
        report.check(x is not None and abs(x - float(row["x_um"])) <= PIN_TOLERANCE,
                     f"pin {row['port']} is not where the plan puts it")
    report.figure("signal_pins", len(placed))


def check_layers(design, settings, report):
    found = routing_layer_settings(settings)
    report.check(found, "no set_routing_layers in the flow's settings")
    for path, kind, _, high in found:
        report.check(high <= SIGNAL_TOP_LAYER, f"{path} routes {kind} nets up to M{high}")
    for name, used in design["routed_layers"].items():
        high = max((int(layer[1:]) for layer in used), default=0)
        report.check(high <= SIGNAL_TOP_LAYER, f"net {name} is routed on M{high}")
    for name, used in design["supply_layers"].items():
        report.check({"M8", "M9"} <= used, f"supply net {name} has no M8 and M9 straps")


def scan_topology(design):
    masters = {name: c["master"] for name, c in design["components"].items()}
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(inst, "")
            if (BUFFER.match(master) and pin == "Y") or (SCAN_FLOP.match(master) and pin == "QN"):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    return masters, loads, drivers


def follow(net, masters, loads, drivers, wanted):
    # Every end of the net, through buffers and inverters, with the number of
    # inversions on the way.
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            master = masters.get(inst, "")
            if inst != "PIN" and BUFFER.match(master) and (inst, "Y") in drivers:
                stack.append((drivers[(inst, "Y")], inversions + bool(INVERTER.match(master))))
            elif wanted(inst, pin):
                found.append((inst, pin, inversions))
    return found, seen


def check_scan(design, design_file, report):
    masters, loads, drivers = scan_topology(design)
    pin_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    project = json.loads(Path(design_file).read_text())
    rtl_files = [str(Path(design_file).parent / name) for name in project["files"]]
    stages = synchronizer_stages(flops, project["top"], rtl_files)

    def chain_step(inst, pin):
        return (inst == "PIN" and pin.startswith("scan_out[")) or (inst in flops and pin == "SI")

    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        net = pin_nets.get(f"scan_in[{chain}]")
        members = []
        end = None
        while net is not None and end is None:
            steps, _ = follow(net, masters, loads, drivers, chain_step)
            if not report.check(len(steps) == 1, f"chain {chain} branches or stops after {len(members)} flops"):
                break
            inst, pin, _ = steps[0]
            if inst == "PIN":
                end = pin
                break
            if not report.check(inst not in stitched, f"chain {chain} loops at {inst}"):
                break
            members.append(inst)
            stitched.add(inst)
            net = drivers.get((inst, "QN"))
        report.check(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not scan_out[{chain}]")
        if members:
            report.check(stages.get(members[-1], (None, None))[1] != 0,
                         f"chain {chain} ends on the first stage of a synchronizer ({members[-1]})")
        lengths.append(len(members))
    report.figure("scan_chains", len(lengths))
    report.figure("scan_chain_lengths", f"{min(lengths)} to {max(lengths)}")
    report.check(min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths),
                 f"chain lengths {min(lengths)} to {max(lengths)} are out of balance")
    report.check(stitched == flops, f"{len(flops - stitched)} scan flops are in no chain")

    # scan_en reaches every scan flop and clock gate through a tree.
    enables, tree = follow(pin_nets.get("scan_en"), masters, loads, drivers,
                           lambda inst, pin: pin == "SE")
    gates = {name for name, master in masters.items() if CLOCK_GATE.match(master)}
    reached = {inst for inst, _, inversions in enables if inversions % 2 == 0}
    report.check(flops | gates <= reached, f"{len((flops | gates) - reached)} SE pins are not on scan_en")
    widest = max(len(loads.get(net, [])) for net in tree
                 if net == pin_nets.get("scan_en") or any(pin == "SE" for _, pin in loads.get(net, [])))
    report.figure("scan_en_tree_nets", len(tree))
    report.figure("scan_en_max_fanout", widest)
    report.check(widest <= SCAN_EN_MAX_FANOUT, f"a scan_en net drives {widest} pins")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin-plan", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts to search for routing layers")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    layers, masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    core = check_outline(design, read_outline(args.outline), report)
    check_utilization(design, masters, core, report)
    check_macros(design, masters, core, report)
    check_pins(design, layers, read_plan(args.pin_plan), report)
    check_layers(design, args.settings, report)
    check_scan(design, args.design, report)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print("floorplan check:", "FAIL" if report.failures else "PASS")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
