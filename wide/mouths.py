#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Vertical signal layers and their pitch in um
VERTICAL = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
WINDOW = 3.0   # um each side of the mouth for crowded gcells
UNITS = 1000   # database units per um


def read_channels(path):
    with open(path, newline="") as channel_file:
        return list(csv.DictReader(channel_file))


def read_guides(path):
    guides = {}
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(value) / UNITS for value in words[:4])
            guides.setdefault(net, []).append((x0, y0, x1, y1, words[4]))
    return guides


def read_crowded(path):
    crowded = []
    if not Path(path).exists():
        return crowded
    text = Path(path).read_text()
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for kind, capacity, usage, x0, y0, x1, y1 in pattern.findall(text):
        crowded.append((kind, int(usage) - int(capacity), float(x0), float(y0), float(x1), float(y1)))
    return crowded


def main():
    parser = argparse.ArgumentParser(description="Signals and overflow at the macro channels' mouths.")
    parser.add_argument("--channels", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--congestion", required=True)
    args = parser.parse_args()

    channels = read_channels(args.channels)
    guides = read_guides(args.guides)
    crowded = read_crowded(args.congestion)
    if not guides:
        sys.exit(f"mouths: no guides in {args.guides}")

    print(f"{'channel':>7} {'buffers':>8} {'width':>6} {'nets':>5} {'M3':>4} {'M5':>4} {'M7':>4} "
          f"{'tracks':>6} {'use':>5} {'gcells':>6} {'overflow':>8}")
    total_overflow = 0
    for channel in channels:
        x0, x1 = float(channel["x0"]), float(channel["x1"])
        mouth = float(channel["y0"])
        crossing = {}
        for net, boxes in guides.items():
            for bx0, by0, bx1, by1, layer in boxes:
                if layer in VERTICAL and bx1 > x0 and bx0 < x1 and by0 < mouth < by1:
                    crossing.setdefault(net, set()).add(layer)
        by_layer = {layer: sum(layer in layers for layers in crossing.values()) for layer in VERTICAL}
        tracks = sum(math.floor((x1 - x0) / pitch) for pitch in VERTICAL.values())
        near = [item for item in crowded
                if item[4] > x0 - WINDOW and item[2] < x1 + WINDOW and item[5] > mouth - WINDOW and item[3] < mouth + WINDOW]
        overflow = sum(item[1] for item in near)
        total_overflow += overflow
        print(f"{channel['channel']:>7} {channel['buffers'].replace(' ', '+'):>8} {x1 - x0:6.2f} {len(crossing):5d} "
              f"{by_layer['M3']:4d} {by_layer['M5']:4d} {by_layer['M7']:4d} {tracks:6d} "
              f"{len(crossing) / tracks:5.0%} {len(near):6d} {overflow:8d}")
    print(f"mouth overflow {total_overflow}, die overflow {sum(item[1] for item in crowded)} "
          f"on {len(crowded)} gcell edges")


if __name__ == "__main__":
    main()
