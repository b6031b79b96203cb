#!/usr/bin/env python3
import argparse
import csv
import sys


class InputError(Exception):
    pass


def read_timing(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    header = {}
    drivers = {}
    sinks = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "kind":
            continue
        if fields[0] in ("mode", "database", "corner") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] in ("driver", "sink") and len(fields) == 6:
            kind, net, pin, master, slack, endpoint = fields
            if slack != "unconstrained":
                try:
                    slack = float(slack)
                except ValueError:
                    raise InputError(f"{path}:{number}: slack {slack} is not a number")
            if kind == "driver":
                drivers[net] = pin
            else:
                sinks[(net, pin)] = (master, slack, endpoint)
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    for key in ("mode", "database", "corner"):
        if key not in header:
            raise InputError(f"{path}: no {key} line")
    if not sinks:
        raise InputError(f"{path}: no sink")
    missing = sorted({net for net, _ in sinks} - set(drivers))
    if missing:
        raise InputError(f"{path}: no driver for {', '.join(missing)}")
    return header, drivers, sinks


def slack_text(slack):
    if slack is None:
        return ""
    return slack if isinstance(slack, str) else f"{slack:.1f}"


def join(before, after, loss_limit):
    _, drivers_before, sinks_before = before
    _, drivers_after, sinks_after = after
    rows = []
    faults = []
    for net in sorted(set(drivers_before) - set(drivers_after)):
        faults.append(f"net {net} is not timed after the fix")
    for net in sorted(set(drivers_after) - set(drivers_before)):
        faults.append(f"net {net} is not timed before the fix")
    for net in sorted(set(drivers_before) & set(drivers_after)):
        if drivers_before[net] != drivers_after[net]:
            faults.append(f"net {net}: driver {drivers_before[net]} became {drivers_after[net]}")
    for net, pin in sorted(set(sinks_before) | set(sinks_after)):
        if net not in drivers_before or net not in drivers_after:
            continue
        master, slack_before, _ = sinks_before.get((net, pin), (None, None, None))
        master_after, slack_after, _ = sinks_after.get((net, pin), (None, None, None))
        master = master or master_after
        change = ""
        flag = ""
        if (net, pin) not in sinks_after:
            flag = "lost sink"
        elif (net, pin) not in sinks_before:
            flag = "new sink"
        elif master_after != master:
            flag = f"master became {master_after}"
        elif isinstance(slack_before, float) and isinstance(slack_after, float):
            change = f"{slack_after - slack_before:+.1f}"
            if slack_after - slack_before < -loss_limit:
                flag = f"lost more than {loss_limit:g} ps"
        elif slack_before != slack_after:
            flag = "constraint changed"
        if flag and flag != "new sink":
            faults.append(f"net {net} sink {pin}: {flag}")
        rows.append([net, pin, master, slack_text(slack_before), slack_text(slack_after), change, flag])
    return rows, faults


HEADINGS = ["net", "sink", "master", "slack before (ps)", "slack after (ps)", "change (ps)", "flag"]


def write_csv(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADINGS)
        writer.writerows(rows)


def write_rst(path, rows, mode):
    cells = [HEADINGS] + [[f"``{value}``" if value and column < 3 else value for column, value in enumerate(row)]
                          for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(HEADINGS))]
    rule = " ".join("=" * width for width in widths)
    lines = [f"Setup slack at the slow corner, {mode}", "", rule,
             " ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join((value or "..").ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tapped nets' setup slack before and after the fix")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--loss-limit", type=float, default=3.0, help="largest loss of slack in ps")
    options = parser.parse_args()

    try:
        before = read_timing(options.before)
        after = read_timing(options.after)
    except InputError as error:
        print(f"tap table: {error}")
        return 2
    if before[0]["mode"] != after[0]["mode"] or before[0]["corner"] != after[0]["corner"]:
        print(f"tap table: {options.before} and {options.after} differ in mode or corner")
        return 2

    rows, faults = join(before, after, options.loss_limit)
    write_csv(options.csv, rows)
    write_rst(options.rst, rows, before[0]["mode"])
    for fault in faults:
        print(f"tap table: {fault}")
    timed = sum(1 for row in rows if row[5])
    print(f"tap table: {before[0]['mode']}, {len(rows)} sinks, {timed} timed before and after, "
          f"{len(faults)} flagged")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
