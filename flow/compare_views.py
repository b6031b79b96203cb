#!/usr/bin/env python3
"""Liberty arcs of the timing views against the block's own port paths."""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_views import liberty_pins, read_liberty  # noqa: E402

ROW = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+([\^v])?\s*(.*)$")


# BLOCK PATHS
def read_ports(path):
    """{(port, edge, delay): (figure in ps, clock)} from the session's port reports"""
    sections = re.split(r"^port (\S+) (input|output) (rise|fall) (max|min)\n", Path(path).read_text(), flags=re.M)
    figures = {}
    for index in range(1, len(sections), 5):
        port, direction, edge, delay, text = sections[index:index + 5]
        # Paths under a maximum delay alone (the resets, and crossings into
        # the other clock) are no clock checks and stay out.
        if "No paths found." in text or not re.search(r"^\s+[\d.]+\s+[\d.]+\s+clock \w+ \(rise edge\)$", text, re.M):
            continue
        clock = re.search(r"^Endpoint: .*?clocked by (\w+)\)", text, re.M | re.S).group(1)
        rows = [ROW.match(line) for line in text.splitlines()]
        rows = [(float(row.group(2)), row.group(1), row.group(3), row.group(4)) for row in rows if row]
        arrival_row = next(i for i, row in enumerate(rows) if row[3] == "data arrival time")
        launch = next(row[0] for row in rows if row[3].startswith("clock ") and row[3].endswith("edge)"))
        if direction == "output":
            figures[(port, edge, delay)] = (rows[arrival_row][0] - launch, clock)
            continue

        # An input's setup is its path to the flop and the flop's setup time,
        # less the capture clock's delay from the clock pin. Hold is the
        # reverse.
        at_port = next(row[0] for row in rows if row[2] and row[3] == f"{port} (in)")
        required = rows[arrival_row + 1:]
        edge_time = next(row[0] for row in required if row[3].startswith("clock ") and row[3].endswith("edge)"))
        clock_delay = [row[0] for row in required if row[2]][-1] - edge_time
        check = next(float(row[1]) for row in required if re.search(r"(setup|hold) time$", row[3]))
        data = rows[arrival_row][0] - at_port
        figure = data - clock_delay - check if delay == "max" else clock_delay + check - data
        figures[(port, edge, delay)] = (figure, clock)
    return figures


# MODEL ARCS
def axis(table, templates, name):
    values = (table.attributes.get(name) or templates[table.args[0]].get(name))[0][0]
    return [float(value) for value in values.split(",")]


def interpolate(points, values, where):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect_left(points, where), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (where - x0) / (x1 - x0)


def table_value(table, templates, first, second):
    """Bilinear value of a two-axis table; the first axis is a slew of 0 here."""
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"][0]]
    index_1 = axis(table, templates, "index_1")
    index_2 = axis(table, templates, "index_2")
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def model_figure(pin, clock, port_direction, edge, delay, load, templates):
    arcs = [arc for arc in pin.find("timing") if arc.attributes.get("related_pin") == clock]
    if port_direction == "input":
        kind = "setup_rising" if delay == "max" else "hold_rising"
        arcs = [arc for arc in arcs if arc.attributes.get("timing_type") == kind]
        table = f"{edge}_constraint"
        second = 0.0
    else:
        early = delay == "min"
        arcs = [arc for arc in arcs if arc.attributes.get("timing_type") == "rising_edge"
                and ("sdf_cond" in arc.attributes) == early]
        table = f"cell_{edge}"
        second = load + float(pin.attributes["capacitance"])
    if len(arcs) != 1 or not arcs[0].find(table):
        return None
    return table_value(arcs[0].find(table)[0], templates, 0.0, second)


def sdc_loads(path):
    """Load in fF of each output port named by set_load in the SDC."""
    text = Path(path).read_text()
    groups = {name: ports.split() for name, ports in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    loads = {}
    for value, target in re.findall(r"^set_load (\S+) (.+)$", text, re.M):
        names = re.findall(r"\$(\w+)", target)
        if not names or any(name not in groups for name in names):
            raise SystemExit(f"compare_views: cannot read the ports of 'set_load {value} {target}'")
        for name in names:
            for pattern in groups[name]:
                loads[pattern] = float(value)
    return loads


def sdc_derates(path):
    """The SDC's overall early and late derates, which a top applies to the model's delay arcs."""
    text = Path(path).read_text()
    derates = {side: float(value) for side, value in re.findall(r"^set_timing_derate -(early|late) (\S+)$", text, re.M)}
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"compare_views: no overall early and late derate in {path}")
    return derates


def load_of(port, loads):
    for pattern, value in loads.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), port):
            return value
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="port reports of the session that wrote the view")
    parser.add_argument("--sdc", required=True, help="the constraints that the view was written from")
    parser.add_argument("--show", nargs="*", default=[], help="ports to list one by one")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    templates = {group.args[0]: group.attributes for group in library.find("lu_table_template")}
    pins = liberty_pins(library.find("cell")[0])
    loads = sdc_loads(args.sdc)
    derates = sdc_derates(args.sdc)
    labels = {("input", "max"): "setup", ("input", "min"): "hold",
              ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}

    worst = {}
    rows = []
    for (port, edge, delay), (block, clock) in read_ports(args.ports).items():
        direction, pin = pins[port]
        model = model_figure(pin, clock, direction, edge, delay, load_of(port, loads), templates)
        label = labels[(direction, delay)]
        if model is None:
            print(f"{port} {edge} {label}: no arc to {clock} in the model, block {block:.1f} ps")
            continue
        # The setup and hold arcs hold the derated paths already, and a top
        # that derates as the block does scales only the delay arcs.
        derated = model * derates["late" if delay == "max" else "early"] if direction == "output" else model
        difference = derated - block
        if abs(difference) > abs(worst.get(label, (0.0,))[0]):
            worst[label] = (difference, port, edge)
        if port in args.show:
            rows.append((port, clock, label, edge, model, derated, block, difference))

    name = library.args[0]
    print(f"{name}: model, model derated as at the top, block, difference, ps")
    for port, clock, label, edge, model, derated, block, difference in rows:
        print(f"  {port:<18} {clock:<9} {label:<23} {edge:<5} {model:8.1f} {derated:8.1f} {block:8.1f} {difference:+6.1f}")
    for label, (difference, port, edge) in sorted(worst.items()):
        print(f"  largest difference after derating, {label}: {difference:+.1f} ps at {port} {edge}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
