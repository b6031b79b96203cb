#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def run(command, files):
    filled = []
    for argument in command:
        for key, path in files.items():
            argument = argument.replace(f"{{{key}}}", path)
        filled.append(argument)
    return subprocess.run(filled, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Plant faults in copies of the views and see the views check fail.")
    parser.add_argument("--faults", required=True, help="case file: name, file, pattern, replacement, expect")
    parser.add_argument("--work", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="KEY=PATH",
                        help="a view that the check's command names as {KEY}")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command")
    args = parser.parse_args()

    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    files = dict(entry.split("=", 1) for entry in args.file)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # UNCHANGED VIEWS
    result = run(command, files)
    (work / "unchanged.txt").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("views check: ")]
    print(f"{'unchanged':24s} {verdict[-1] if verdict else 'no verdict'}")
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("views check: PASS"):
        print(f"FAIL the unchanged views do not pass, see {work / 'unchanged.txt'}")
        return 1

    # PLANTED FAULTS
    # Each pattern must match exactly once in its file.
    missed = []
    for fault in json.loads(Path(args.faults).read_text()):
        original = Path(files[fault["file"]])
        text = original.read_text()
        matches = len(re.findall(fault["pattern"], text, flags=re.M | re.S))
        if matches != 1:
            missed.append(f"{fault['name']}: the pattern matches {matches} times in {original}")
            continue
        planted = work / f"{fault['name']}{original.suffix}"
        planted.write_text(re.sub(fault["pattern"], fault["replacement"], text, flags=re.M | re.S))
        result = run(command, {**files, fault["file"]: str(planted)})
        report = work / f"{fault['name']}.txt"
        report.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        caught = result.returncode == 1 and any(line.startswith("views check: FAIL") for line in lines) \
            and all(any(line.startswith(f"views check: {expect}") for line in lines) for expect in fault["expect"])
        print(f"{fault['name']:24s} {'caught' if caught else 'MISSED'}")
        for line in lines:
            if line.startswith("views check: ") and not line.startswith("views check: sdc "):
                print(f"    {line}")
        if not caught:
            missed.append(f"{fault['name']}: exit {result.returncode}, expected lines not all found, see {report}")
    for line in missed:
        print(f"FAIL {line}")
    if not missed:
        print("views faults: PASS, every planted fault failed the check")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
