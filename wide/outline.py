#!/usr/bin/env python3
import argparse
import importlib.util
import math
import sys
from pathlib import Path

# The released script's LEF and netlist readers
spec = importlib.util.spec_from_file_location(
    "released_outline", Path(__file__).resolve().parent.parent / "flow" / "outline.py")
released_outline = importlib.util.module_from_spec(spec)
spec.loader.exec_module(released_outline)
read_lef_sizes = released_outline.read_lef_sizes
count_instances = released_outline.count_instances

UTILIZATION = 0.52
ASPECT = 2.5
MACROS = 7

# ASAP7 grid in nm
SITE_WIDTH = 54
ROW_HEIGHT = 270
M4_PITCH = 48
CORE_MARGIN = 1080

# MACRO CHANNELS
# Vertical tracks in nm and the straps that take them, as flow/pdn.tcl lays
# them: a VDD and VSS pair of M5 straps every 2.7 um and of M7 straps every
# 10.8 um. The router keeps a fifth of every layer back.
TRACKS = {"M5": 48, "M7": 64}
STRAPS = {"M5": (2700, 2, 120), "M7": (10800, 2, 544)}
ROUTER_SHARE = 0.8
MIN_CHANNEL = 7000


def free_tracks_per_um(layer):
    pitch = TRACKS[layer]
    strap_pitch, count, width = STRAPS[layer]
    blocked = count * math.ceil((width + pitch) / pitch)
    return 1000.0 / pitch - 1000.0 * blocked / strap_pitch


def channel_width(signals):
    per_um = ROUTER_SHARE * sum(free_tracks_per_um(layer) for layer in TRACKS)
    width = max(MIN_CHANNEL, math.ceil(signals / per_um * 1000))
    return width + (-width) % SITE_WIDTH


def derive(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION

    # The row count is the one nearest 2.5:1, and the width follows from the
    # area in whole sites.
    rows = round(math.sqrt(core_area / ASPECT) * 1000 / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    core_width = round(core_area * 1e6 / core_height / SITE_WIDTH) * SITE_WIDTH

    # The core top sits on the M4 track grid, so that the macros flush with it
    # have their pins on track. The south margin takes up the difference.
    south = CORE_MARGIN
    while (south + core_height) % M4_PITCH:
        south += ROW_HEIGHT

    die_width = CORE_MARGIN * 2 + core_width
    die_width += (-die_width) % (2 * SITE_WIDTH)
    return {
        "core_target": core_area,
        "rows": rows,
        "die": (0.0, 0.0, die_width / 1000, (south + core_height + CORE_MARGIN) / 1000),
        "core": (CORE_MARGIN / 1000, south / 1000,
                 (CORE_MARGIN + core_width) / 1000, (south + core_height) / 1000),
    }


def main():
    parser = argparse.ArgumentParser(description="Derive the derivative's outline from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--pair-signals", type=int, default=250, help="signals at a facing pair's channel mouth")
    parser.add_argument("--single-signals", type=int, default=140, help="signals at a single macro's channel mouth")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    cell_area = sum(counts[name] * sizes[name][0] * sizes[name][1]
                    for name in counts if sizes[name][2] == "CORE")
    other_blocks = [name for name in counts if sizes[name][2] == "BLOCK" and name != args.macro]
    if other_blocks:
        sys.exit(f"outline: unexpected blocks in the netlist: {other_blocks}")
    macro_count = counts.get(args.macro, 0)
    if macro_count != MACROS:
        sys.exit(f"outline: {macro_count} instances of {args.macro}, expected {MACROS}")
    macro_width, macro_height, _ = sizes[args.macro]
    macro_area = macro_count * macro_width * macro_height

    result = derive(cell_area, macro_area)
    core = result["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = (cell_area + macro_area) / (width * height)
    pair_channel = channel_width(args.pair_signals) / 1000
    single_channel = channel_width(args.single_signals) / 1000
    macro_width_nm = round(macro_width * 1000)
    pair_block = (MACROS * macro_width_nm + 4 * round(pair_channel * 1000)) / 1000
    single_block = (MACROS * macro_width_nm + MACROS * round(single_channel * 1000)) / 1000

    print(f"standard cells        {cell_area:10.1f} um2 ({sum(counts.values()) - macro_count} cells)")
    print(f"macros                {macro_area:10.1f} um2 ({macro_count} x {macro_width} x {macro_height} um)")
    print(f"core at {UTILIZATION:.0%}           {result['core_target']:10.1f} um2")
    print(f"core                  {width:.3f} x {height:.3f} um ({result['rows']} rows), "
          f"aspect {width / height:.2f}, utilization {utilization:.1%}")
    print(f"die                   {result['die'][2]:.3f} x {result['die'][3]:.3f} um")
    for layer in TRACKS:
        print(f"free {layer} tracks      {free_tracks_per_um(layer):.1f} per um")
    print(f"pair channel          {pair_channel:.3f} um for {args.pair_signals} signals, block {pair_block:.2f} um")
    print(f"single channel        {single_channel:.3f} um for {args.single_signals} signals, block {single_block:.2f} um")
    if macro_height > height:
        sys.exit(f"outline: the core is lower than the macros ({height:.3f} um)")

    lines = [
        "# Generated by wide/outline.py from the synthesized netlist. The outline is",
        "# frozen with the RTL, so this file changes only when it is derived anew.",
        f"set synth_cell_area {cell_area:.1f}",
        f"set synth_macro_area {macro_area:.1f}",
        f"set die_area {{{' '.join(f'{v:.3f}' for v in result['die'])}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}",
        f"set pair_channel {pair_channel:.3f}",
        f"set single_channel {single_channel:.3f}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
