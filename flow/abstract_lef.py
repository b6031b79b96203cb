#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The block's signal layers, and M8, whose straps below the M9 supply pins
# are no pins themselves
OBSTRUCTED = [f"M{index}" for index in range(1, 9)]


def main():
    parser = argparse.ArgumentParser(description="Give the block's abstract whole-outline obstructions.")
    parser.add_argument("--input", required=True, help="abstract written by the router")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = Path(args.input).read_text().splitlines()
    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = match.groups()
    if size is None:
        sys.exit(f"{args.input}: no SIZE line")

    # OBSTRUCTIONS
    # The router blocks every layer in use over the outline, the implant
    # layers and M9 included, and M9's obstruction would cover the supply
    # pins. Its OBS section gives way to one rectangle on each layer of
    # OBSTRUCTED.
    obstruction = ["  OBS"]
    for layer in OBSTRUCTED:
        obstruction += [f"    LAYER {layer} ;", f"      RECT 0 0 {size[0]} {size[1]} ;"]
    obstruction.append("  END")

    output = []
    skipping = False
    replaced = False
    for line in lines:
        word = line.strip()
        if skipping:
            skipping = word != "END"
        elif word == "OBS" and not replaced:
            output += obstruction
            skipping = True
            replaced = True
        else:
            output.append(line)
    if skipping or not replaced:
        sys.exit(f"{args.input}: no complete OBS block to replace")
    Path(args.output).write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
