#!/usr/bin/env python3
"""Give the spare flops that the fix takes the names of the RTL registers that they hold."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="spare and register, one pair a row")
    parser.add_argument("netlist", help="rewritten in place")
    args = parser.parse_args()

    with open(args.map) as map_file:
        pairs = [(row["spare"], row["register"]) for row in csv.DictReader(map_file)]
    if not pairs:
        print(f"rename: FAIL, {args.map} names no spare")
        return 1
    text = open(args.netlist).read()
    for spare, register in pairs:
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            print(f"rename: FAIL, {args.netlist} declares {spare} {count} times")
            return 1
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"rename: {len(pairs)} spare flops take their registers' names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
