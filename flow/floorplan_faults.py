#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Plant faults in a placed DEF and see the floorplan check fail.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command and its other arguments")
    args = parser.parse_args()

    check = args.check[1:] if args.check[:1] == ["--"] else args.check
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    original = {"def": Path(args.def_file).read_text(),
                "settings": "\n".join(Path(path).read_text() for path in args.settings)}
    missed = []
    for fault in json.loads(Path(args.faults).read_text()):
        text, count = re.subn(fault["pattern"], fault["replacement"], original[fault["file"]], count=1, flags=re.S)
        if count != 1:
            missed.append(f"{fault['name']}: the pattern matches nothing")
            continue
        inputs = {"def": args.def_file, "settings": args.settings}
        planted = work / f"{fault['name']}.{'def' if fault['file'] == 'def' else 'tcl'}"
        planted.write_text(text)
        inputs[fault["file"]] = str(planted) if fault["file"] == "def" else [str(planted)]
        result = subprocess.run(check + ["--def", inputs["def"], "--settings", *inputs["settings"]],
                                capture_output=True, text=True)
        caught = result.returncode != 0 and fault["expect"] in result.stdout
        print(f"{fault['name']:28s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(f"{fault['name']}: exit {result.returncode}, no line with '{fault['expect']}'")
    for line in missed:
        print(f"FAIL {line}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
