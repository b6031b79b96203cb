#!/usr/bin/env python3
import argparse
import csv
import json
import sys

CLASSES = ("port", "writer bus", "channel mouth", "macro clock tap", "spare", "release 1.4 unit")
MOUTH_DEPTH = 5.0   # um below a channel's foot that still counts as its mouth


def read_channels(path):
    with open(path, newline="") as channel_file:
        return [(float(row["x0"]), float(row["x1"]), float(row["y0"]), float(row["y1"]))
                for row in csv.DictReader(channel_file)]


def read_paths(path, count):
    try:
        with open(path) as report:
            checks = json.load(report)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path classes: cannot read {path}: {error}")
    if not checks:
        sys.exit(f"path classes: {path} holds no paths")
    checks.sort(key=lambda check: check["slack"])
    return checks[:count]


def is_port(pin):
    return "/" not in pin


def in_channel(point, channels):
    x = point["x"] * 1e6
    y = point["y"] * 1e6
    return any(x0 <= x <= x1 and y0 - MOUTH_DEPTH <= y <= y1 for x0, x1, y0, y1 in channels)


def classify(check, channels):
    start = check["startpoint"]
    end = check["endpoint"]
    clock_cells = [point.get("instance", "") for key in ("source_clock_path", "target_clock_path")
                   for point in check.get(key, [])]
    if is_port(start) or is_port(end):
        return "port"
    if start.startswith("u_stripe_writer.") and end.startswith("u_linebuf."):
        return "writer bus"
    if any(in_channel(point, channels) for point in check.get("source_path", [])):
        return "channel mouth"
    if start.startswith("spare_") or end.startswith("spare_"):
        return "spare"
    if ".u_macro/" in start or ".u_macro/" in end or \
            any(cell.startswith("macro_clock_buffer_") for cell in clock_cells):
        return "macro clock tap"
    return "release 1.4 unit"


def unit(pin):
    return pin.split(".")[0] if not is_port(pin) else "port"


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a stage sorted by class.")
    parser.add_argument("--report", nargs="+", required=True, help="MODE:KIND:JSON, KIND setup or hold")
    parser.add_argument("--channels", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    channels = read_channels(args.channels)
    for item in args.report:
        mode, kind, path = item.split(":", 2)
        checks = read_paths(path, args.count)
        tally = dict.fromkeys(CLASSES, 0)
        print(f"{mode} {kind}: {len(checks)} worst paths, one an endpoint")
        for check in checks:
            name = classify(check, channels)
            tally[name] += 1
            print(f"  {1e12 * check['slack']:8.1f} ps  {name:17s} {unit(check['startpoint']):15s} "
                  f"{check['startpoint']} -> {check['endpoint']}")
        print(f"{mode} {kind} classes: " + ", ".join(f"{name} {tally[name]}" for name in CLASSES))


if __name__ == "__main__":
    main()
