#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist."""

import argparse
import collections
import re
import sys

LIMIT_PCT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+_ASAP7_75t_(\w+))\s+\S+\s*\(", line)
            if match and not PHYSICAL.match(match.group(1)):
                flavour = FLAVOURS.get(match.group(2))
                if flavour is None:
                    raise SystemExit(f"check_vt: unknown flavour in {match.group(1)}")
                counts[flavour] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        raise SystemExit("check_vt: no standard cells found")
    share = 100.0 * counts["SLVT"] / total
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:<8} {counts[flavour]:>7}")
    print(f"cells    {total:>7}")
    print(f"slvt_share_pct {share:.1f}")
    if share > args.limit:
        print(f"vt check: FAIL, SLVT share {share:.1f}% over {args.limit:.0f}%")
        return 1
    print(f"vt check: PASS, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
