#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two chain stages exchanged."""

import argparse
import csv
import re
import sys
from pathlib import Path


def stage_name(chains, stage):
    chain, position = (int(field) for field in stage.split(":"))
    with open(chains, newline="") as chain_file:
        for row in csv.DictReader(chain_file):
            if int(row["chain"]) == chain and int(row["position"]) == position:
                return row["name"].replace("\\", "")
    sys.exit(f"swap_scan_links: no stage {stage} in {chains}")


def scan_input(text, name):
    instance = re.compile(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"swap_scan_links: no instance {name} in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"swap_scan_links: {name} has no SI connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("stages", nargs=2, metavar="CHAIN:POSITION")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    names = [stage_name(args.chains, stage) for stage in args.stages]
    spans = [scan_input(text, name) for name in names]
    nets = [text[start:end] for start, end in spans]
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"swap_scan_links: SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]}) exchanged")


if __name__ == "__main__":
    main()
