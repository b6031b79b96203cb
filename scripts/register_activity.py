#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_breakdown import SPARE_NAME, Breakdown, Failure, Library, Netlist, fail, register_group

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def netlist_groups(netlist_path, lefs):
    library = Library()
    for path in lefs:
        library.read_lef(path)
    breakdown = Breakdown(Netlist(netlist_path, library))
    flops = collections.Counter()
    for name, kind in breakdown.kind.items():
        if kind == "flop" and not SPARE_NAME.match(name):
            flops[register_group(name)] += 1
    if not flops:
        fail(f"{netlist_path} holds no flops")
    return flops


class Activity:
    """Cycles in which each register group changes value, from a VCD of the
    RTL, counted against the edges of the clock whose edges carry most of its
    changes."""

    def __init__(self, groups, scope, clocks, window):
        self.groups = groups
        self.scope = scope.split(".")
        self.clock_names = clocks
        self.window = window
        self.ids = collections.defaultdict(set)
        self.width = collections.Counter()
        self.clock_ids = {}
        self.value = {}
        self.edges = collections.Counter()
        self.changed = {group: collections.Counter() for group in groups}
        self.pending = set()
        self.rising = set()
        self.time = 0.0
        self.scale = None
        self.last_ns = 0.0
        self.first_ns = None

    def read(self, path):
        if not Path(path).is_file():
            fail(f"no VCD {path}")
        with open(path) as handle:
            self.header(handle, path)
            self.body(handle, path)
        self.flush()

    def header(self, handle, path):
        stack = []
        text = ""
        for line in handle:
            text += " " + line
            if "$end" not in line:
                continue
            words = text.split()
            text = ""
            if not words:
                continue
            keyword = words[0]
            if keyword == "$timescale":
                match = re.match(r"(\d+)\s*([munpf]?s)$", " ".join(words[1:-1]))
                if not match:
                    fail(f"{path}: unparsed timescale {' '.join(words[1:-1])}")
                self.scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif keyword == "$scope":
                stack.append(words[2])
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$var":
                self.variable(stack, words)
            elif keyword == "$enddefinitions":
                break
        else:
            fail(f"{path} ends in its header")
        if self.scale is None:
            fail(f"{path} gives no timescale")
        missing = [name for name in self.clock_names if name not in self.clock_ids]
        if missing:
            fail(f"{path} has no clock {', '.join(missing)} in {'.'.join(self.scope)}")
        missing = sorted(group for group in self.groups if group not in self.width)
        if missing:
            fail(f"{len(missing)} register groups of the netlist are not in {path}, first {missing[0]}")

    def variable(self, stack, words):
        if len(words) < 5 or stack[:len(self.scope)] != self.scope:
            return
        code = words[3]
        reference = words[4]
        inside = stack[len(self.scope):]
        if not inside and reference in self.clock_names:
            self.clock_ids[reference] = code
            self.value[code] = None
            return
        group = ".".join(inside + [re.sub(r"(\[\d+\])+$", "", reference)])
        if group in self.groups:
            self.ids[code].add(group)
            self.width[group] += int(words[2])
            self.value.setdefault(code, None)

    def in_window(self):
        start, end = self.window
        time_ns = self.time * self.scale
        return (start is None or time_ns >= start) and (end is None or time_ns < end)

    def flush(self):
        if not self.in_window():
            self.pending.clear()
            self.rising.clear()
            return
        time_ns = self.time * self.scale
        if self.first_ns is None:
            self.first_ns = time_ns
        self.last_ns = time_ns
        for clock in self.rising:
            self.edges[clock] += 1
        clock = next((name for name in self.clock_names if name in self.rising), "other")
        for group in self.pending:
            self.changed[group][clock] += 1
        self.pending.clear()
        self.rising.clear()

    def body(self, handle, path):
        clocks = {code: name for name, code in self.clock_ids.items()}
        for number, line in enumerate(handle):
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                self.flush()
                self.time = float(line[1:])
                continue
            if first == "$":
                continue
            if first in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{path}: unparsed change {line[:60]!r}")
                value, code = parts[0][1:], parts[1]
            elif first in "01xXzZ":
                value, code = first, line[1:]
            else:
                fail(f"{path}: unparsed change {line[:60]!r}")
            if code not in self.value:
                continue
            old = self.value[code]
            if old == value:
                continue
            self.value[code] = value
            if code in clocks:
                if value == "1" and old == "0":
                    self.rising.add(clocks[code])
                continue
            if old is not None:
                self.pending.update(self.ids[code])

    def rows(self):
        rows = []
        for group in sorted(self.groups):
            counts = self.changed[group]
            ticks = {name: counts[name] for name in self.clock_names}
            domain = max(self.clock_names, key=lambda name: (ticks[name], -self.clock_names.index(name)))
            cycles = self.edges[domain]
            changed = sum(counts.values())
            if cycles == 0:
                fail(f"the clock {domain} has no edge in the window")
            rows.append({"group": group, "flops": self.groups[group], "bits": self.width[group], "clock": domain,
                         "changed_cycles": changed, "cycles": cycles,
                         "change_pct": f"{100.0 * min(changed, cycles) / cycles:.2f}"})
        return rows


def main():
    parser = argparse.ArgumentParser(description="Share of cycles in which each register group changes value.")
    parser.add_argument("--vcd", required=True, help="VCD of the RTL bench")
    parser.add_argument("--netlist", required=True, help="netlist whose flops name the register groups")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--scope", default="rze_tb.dut", help="design instance in the VCD")
    parser.add_argument("--clock", action="append", required=True, help="clock port, the first the default domain")
    parser.add_argument("--from-ns", type=float, help="window start")
    parser.add_argument("--to-ns", type=float, help="window end")
    parser.add_argument("--csv", help="write the groups here")
    parser.add_argument("--top", type=int, default=25, help="groups printed")
    args = parser.parse_args()

    try:
        groups = netlist_groups(args.netlist, args.lef)
        activity = Activity(groups, args.scope, args.clock, (args.from_ns, args.to_ns))
        activity.read(args.vcd)
        rows = activity.rows()
    except Failure as failure:
        print(f"register activity: FAIL, {failure}")
        return 1

    print(f"window {activity.first_ns:.1f} ns to {activity.last_ns:.1f} ns, "
          + ", ".join(f"{activity.edges[name]} cycles of {name}" for name in args.clock))
    print(f"{'group':<36} {'flops':>5} {'bits':>5} {'clock':<9} {'changed':>8} {'cycles':>7} {'share':>7}")
    for row in sorted(rows, key=lambda r: (-r["flops"], r["group"]))[:args.top]:
        print(f"{row['group']:<36} {row['flops']:>5} {row['bits']:>5} {row['clock']:<9} {row['changed_cycles']:>8} "
              f"{row['cycles']:>7} {row['change_pct']:>6}%")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    print(f"register activity: PASS, {len(rows)} groups of {sum(groups.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
