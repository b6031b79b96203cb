#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_macros(def_path, master, width, height):
    boxes = []
    scale = None
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                if scale is None:
                    sys.exit(f"ir regions: {def_path} gives no units ahead of its components")
                x = int(match.group(3)) / scale
                y = int(match.group(4)) / scale
                wide, tall = (height, width) if match.group(5) in ("E", "W", "FE", "FW") else (width, height)
                boxes.append((match.group(1), x, x + wide, y, y + tall))
    if not boxes:
        sys.exit(f"ir regions: no {master} in {def_path}")
    return boxes


def read_channels(path):
    with open(path, newline="") as channel_file:
        return [(f"channel {row['channel']}", float(row["x0"]), float(row["x1"]), float(row["y0"]), float(row["y1"]))
                for row in csv.DictReader(channel_file)]


def region(x, y, macros, channels):
    for name, x0, x1, y0, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "macro", name
    for name, x0, x1, y0, y1 in channels:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "channel", name
    return "logic", ""


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of a rail over the macros, the channels and the logic.")
    parser.add_argument("--voltage", nargs="+", required=True, help="NET:CSV, the solver's voltage per instance pin")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--channels", required=True)
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[16.720, 84.000], metavar=("W", "H"))
    args = parser.parse_args()

    macros = read_macros(args.def_path, args.macro, *args.macro_size)
    channels = read_channels(args.channels)
    for item in args.voltage:
        net, path = item.split(":", 1)
        worst = {}
        rows = 0
        with open(path, newline="") as voltage_file:
            for row in csv.DictReader(voltage_file):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, ValueError) as error:
                    sys.exit(f"ir regions: {path} line {rows + 2} cannot be read: {error}")
                rows += 1
                drop = args.supply - volts if net != "VSS" else volts
                kind, name = region(x, y, macros, channels)
                if kind not in worst or drop > worst[kind][0]:
                    worst[kind] = (drop, row["Instance"], x, y, name)
        if not rows:
            sys.exit(f"ir regions: {path} holds no pins")
        for kind in ("macro", "channel", "logic") if channels else ("macro", "logic"):
            if kind not in worst:
                sys.exit(f"ir regions: {net} has no pin over the {kind} region")
            drop, instance, x, y, name = worst[kind]
            where = f" ({name})" if name else ""
            print(f"{net} worst over {kind}{where}: {1e3 * drop:.2f} mV, "
                  f"{100 * drop / args.supply:.2f}%, at {instance} ({x:.1f}, {y:.1f})")
        peak = max(worst, key=lambda kind: worst[kind][0])
        print(f"{net} peak: over the {peak}, {1e3 * worst[peak][0]:.2f} mV of {rows} pins")


if __name__ == "__main__":
    main()
