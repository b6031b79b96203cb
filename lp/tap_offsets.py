#!/usr/bin/env python3
import argparse
import re
import sys

PAIRS = 7
GROUPS = ("enable", "address", "write_data")


class InputError(Exception):
    pass


def read_plan(path):
    # Release 1.0's offsets per pair and its hold cells at macro inputs, from
    # the plan's section on the macro clock taps
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    section = re.search(r"^Macro clock taps\n~+\n(.*?)\n\S[^\n]*\n[~=-]+\n", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no section Macro clock taps")
    body = section.group(1)
    hold = re.search(r"\b(\d+)\s+of\s+the\s+tree\s+stage's\s+[\d,]+\s+hold\s+cells\s+sit\s+at\s+macro\s+inputs",
                     body)
    if not hold:
        raise InputError(f"{path}: Macro clock taps gives no count of hold cells at macro inputs")
    offsets = {}
    for pair, fast, slow in re.findall(r"^(\d)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", body, re.M):
        offsets[int(pair)] = {"fast": float(fast), "slow": float(slow)}
    if sorted(offsets) != list(range(PAIRS)):
        raise InputError(f"{path}: Macro clock taps lists pairs {sorted(offsets)}, expected 0 to {PAIRS - 1}")
    return offsets, int(hold.group(1))


def read_figures(path):
    figures = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    name, value = fields
                    figures[name] = float(value)
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return figures


def figure(figures, path, name):
    if name not in figures:
        raise InputError(f"{path} has no {name}")
    return figures[name]


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Macro clock tap offsets and hold cells against release 1.0's")
    parser.add_argument("--plan", required=True, help="the plan, whose Macro clock taps hold release 1.0's figures")
    parser.add_argument("--tree", required=True, help="figures of the level's tree stage")
    parser.add_argument("--final", required=True, help="figures of the level's final layout")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        released, released_hold = read_plan(options.plan)
        tree = read_figures(options.tree)
        final = read_figures(options.final)
        rows = []
        for pair in range(PAIRS):
            row = [str(pair)]
            for corner in ("fast", "slow"):
                name = f"macro_clock_offset_{corner}_ps_pair{pair}"
                level = figure(tree, options.tree, name)
                row += [f"{released[pair][corner]:.1f}", f"{level:.1f}", f"{level - released[pair][corner]:+.1f}",
                        f"{figure(final, options.final, name):.1f}"]
                row.append(" / ".join(f"{figure(final, options.final, f'{name}_{group}'):.1f}" for group in GROUPS))
            rows.append(row)
        tree_hold = int(figure(tree, options.tree, "macro_hold_cells"))
        final_hold = int(figure(final, options.final, "macro_hold_cells"))
    except InputError as error:
        print(f"tap offsets: {error}")
        return 2

    headings = ["pair"]
    for corner in ("FF", "SS"):
        headings += [f"{corner} release 1.0", f"{corner} tree", "change", f"{corner} final",
                     f"{corner} final by group"]
    lines = ["Macro clock tap offsets in ps: the earliest input register's clock less the later macro clock.",
             "Release 1.0's are the tree stage's of run 13. The final columns are timed on extracted wires,",
             "and the groups are the chip enables, the address and write enable, and the write data.", ""]
    lines += table(headings, rows)
    lines += ["", f"Hold cells at macro inputs: {tree_hold} at the tree against release 1.0's {released_hold}, "
              f"{final_hold} on the final layout."]
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
