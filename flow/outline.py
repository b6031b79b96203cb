#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 2.5
MAX_ASPECT = 2.65
PAIRS = 7
MIN_CHANNEL = 7.0

# ASAP7 grid in nm
SITE_WIDTH = 54
ROW_HEIGHT = 270
M4_PITCH = 48
CORE_MARGIN = 1080


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        cell_class = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cell_class = None
            elif name and words[0] == "CLASS":
                cell_class = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), cell_class)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def count_instances(netlist, sizes):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) in sizes:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def derive(cell_area, macro_width, macro_height, macro_count):
    macro_area = macro_count * macro_width * macro_height
    core_area = (cell_area + macro_area) / UTILIZATION
    macro_width_nm = round(macro_width * 1000)

    # The row count starts nearest 2.5:1. The width follows from the area and
    # is set by the channel between the two macros of a pair: the macro row
    # must fill the core exactly, and the core is a whole number of sites, so
    # the channel takes the nearest value that keeps both. A smaller design
    # keeps its 7 um channels by a lower and wider core.
    rows = round(math.sqrt(core_area / ASPECT) * 1000 / ROW_HEIGHT)
    while True:
        core_height = rows * ROW_HEIGHT
        row_width_nm = core_area * 1e6 / core_height
        channel_target = (row_width_nm - 2 * PAIRS * macro_width_nm) / PAIRS
        candidates = [c for c in range(int(channel_target) - SITE_WIDTH, int(channel_target) + SITE_WIDTH)
                      if (2 * PAIRS * macro_width_nm + PAIRS * c) % SITE_WIDTH == 0]
        channel = min(candidates, key=lambda c: abs(c - channel_target))
        core_width = 2 * PAIRS * macro_width_nm + PAIRS * channel
        if channel >= MIN_CHANNEL * 1000:
            break
        rows -= 1

    # Rows start on the row grid, and the core top must sit on the M4 track
    # grid, so that the macros flush with it have their pins on track. The
    # south margin takes up the difference.
    south = CORE_MARGIN
    while (south + core_height) % M4_PITCH:
        south += ROW_HEIGHT

    die_width = CORE_MARGIN * 2 + core_width
    die_width += (-die_width) % (2 * SITE_WIDTH)
    die_height = south + core_height + CORE_MARGIN
    return {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "core_target": core_area,
        "rows": rows,
        "channel": channel / 1000,
        "die": (0.0, 0.0, die_width / 1000, die_height / 1000),
        "core": (CORE_MARGIN / 1000, south / 1000,
                 (CORE_MARGIN + core_width) / 1000, (south + core_height) / 1000),
    }


def main():
    parser = argparse.ArgumentParser(description="Derive the outline from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    cell_area = sum(counts[name] * sizes[name][0] * sizes[name][1]
                    for name in counts if sizes[name][2] == "CORE")
    other_blocks = [name for name in counts
                    if sizes[name][2] == "BLOCK" and name != args.macro]
    if other_blocks:
        sys.exit(f"outline: unexpected blocks in the netlist: {other_blocks}")
    macro_count = counts.get(args.macro, 0)
    if macro_count != 2 * PAIRS:
        sys.exit(f"outline: {macro_count} instances of {args.macro}, expected {2 * PAIRS}")
    macro_width, macro_height, _ = sizes[args.macro]

    result = derive(cell_area, macro_width, macro_height, macro_count)
    core = result["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = (result["cell_area"] + result["macro_area"]) / (width * height)

    print(f"standard cells        {result['cell_area']:10.1f} um2 ({sum(counts.values()) - macro_count} cells)")
    print(f"macros                {result['macro_area']:10.1f} um2 ({macro_count} x {macro_width} x {macro_height} um)")
    print(f"core at {UTILIZATION:.0%}           {result['core_target']:10.1f} um2")
    print(f"core                  {width:.3f} x {height:.3f} um ({result['rows']} rows), "
          f"aspect {width / height:.2f}, utilization {utilization:.1%}")
    print(f"pair channel          {result['channel']:.3f} um")
    print(f"die                   {result['die'][2]:.3f} x {result['die'][3]:.3f} um")
    if width / height > MAX_ASPECT:
        sys.exit(f"outline: {width:.3f} x {height:.3f} um is too far from 2.5:1 to keep "
                 f"{MIN_CHANNEL} um channels; the end pairs must move below the macro row")

    lines = [
        "# Generated by flow/outline.py from the synthesized netlist. The outline is",
        "# frozen with the RTL, so this file changes only when it is derived anew.",
        f"set synth_cell_area {result['cell_area']:.1f}",
        f"set synth_macro_area {result['macro_area']:.1f}",
        f"set die_area {{{' '.join(f'{v:.3f}' for v in result['die'])}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}",
        f"set macro_channel {result['channel']:.3f}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
