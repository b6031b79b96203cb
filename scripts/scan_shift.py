#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 16
PERIOD_NS = 10.0
SEED = 7

# With the timing checks off every buffer and gate of the clock has zero
# delay, so a flop clocked a few deltas later could take its neighbour's new
# value. Each scan flop's output is delayed behind the kit's model to avoid
# that race.
CLOCK_TO_OUTPUT_NS = 0.05

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
KIT_MODEL_FILE = re.compile(r"^asap7sc7p5t_\w+\.v$|^empty\.v$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
MACRO_MODELS = {"fakeram_256x64": ["tb/rze_tb_pkg.sv", "tb/fakeram_256x64.sv"]}


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    try:
        with open(path, newline="") as chain_file:
            for row in csv.DictReader(chain_file):
                chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["name"]))
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the chain order {path}: {error}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    order = []
    for chain in range(CHAINS):
        positions = sorted(chains[chain])
        if [position for position, _ in positions] != list(range(len(positions))):
            raise CheckError(f"chain {chain} has gaps in its positions")
        order.append([name.replace("\\", "") for _, name in positions])
    return order


def read_macro_models(entries):
    # MASTER=FILE,FILE entries, the released macro's model where none is given
    if not entries:
        return MACRO_MODELS
    models = {}
    for entry in entries:
        master, _, files = entry.partition("=")
        names = [name for name in files.split(",") if name]
        if not master or not names:
            raise CheckError(f"unparsed macro model '{entry}', expected MASTER=FILE[,FILE]")
        missing = [name for name in names if not Path(name).is_file()]
        if missing:
            raise CheckError(f"no model file {missing[0]} for {master}")
        models[master] = names
    return models


def kit_modules(model_dir):
    files = sorted(path for path in Path(model_dir).glob("*.v") if KIT_MODEL_FILE.match(path.name))
    if not files:
        raise CheckError(f"no cell models found in {model_dir}")
    modules = set()
    for path in files:
        modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    return files, modules


def rewrite_netlist(text, modules, macro_models):
    # Every cell is simulated with the kit's model of its function, which
    # exists under the RVT name only. Scan flops take the delayed wrappers
    # of scan_flop_wrappers.
    masters = set()
    missing = set()

    def rename(match):
        master = match.group(1)
        if master in KEYWORDS:
            return match.group(0)
        masters.add(master)
        cell = KIT_CELL.match(master)
        model = f"{cell.group(1)}_ASAP7_75t_R" if cell else master
        if model not in modules and model not in macro_models:
            missing.add(master)
            return match.group(0)
        if SCAN_FLOP.match(master):
            model = f"shift_{master}"
        return match.group(0).replace(master, model, 1)

    text = INSTANCE.sub(rename, text)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(sorted(missing))}")
    return text, masters


def scan_flop_wrappers(masters):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(m for m in masters if SCAN_FLOP.match(m)):
        model = KIT_CELL.match(master).group(1) + "_ASAP7_75t_R"
        lines += [
            f"module shift_{master} (QN, D, SE, SI, CLK);",
            "  output QN;",
            "  input D, SE, SI, CLK;",
            "  wire stored;",
            f"  {model} flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"  assign #{CLOCK_TO_OUTPUT_NS} QN = stored;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


def top_ports(text, top):
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"the netlist has no module {top}")
    return [(direction, (width or "").strip(), name) for direction, width, name in PORT.findall(match.group(1))]


def patterns(lengths):
    # A one walks across the chains, then a zero, then random bits follow.
    # Every chain gets its own sequence, so a link into another chain shows.
    cycles = 2 * max(lengths) + 2 * CHAINS
    draw = random.Random(SEED)
    bits = [[0] * cycles for _ in range(CHAINS)]
    for chain in range(CHAINS):
        for cycle in range(cycles):
            if cycle < CHAINS:
                bits[chain][cycle] = int(cycle == chain)
            elif cycle < 2 * CHAINS:
                bits[chain][cycle] = int(cycle - CHAINS != chain)
            else:
                bits[chain][cycle] = draw.getrandbits(1)
    return bits


def testbench(ports, order, bits):
    names = {name for _, _, name in ports}
    for needed in ("clk_core", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            raise CheckError(f"the netlist has no port {needed}")
    cycles = len(bits[0])
    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines += ["", "  rze dut (.*);", ""]
    words = []
    for cycle in range(cycles):
        word = sum(bits[chain][cycle] << chain for chain in range(CHAINS))
        words.append(f"{CHAINS}'h{word:04x}")
    lines.append(f"  localparam logic [{CHAINS - 1}:0] SCAN_IN [{cycles}] = '{{")
    for start in range(0, cycles, 8):
        tail = "," if start + 8 < cycles else ""
        lines.append("    " + ", ".join(words[start:start + 8]) + tail)
    lines += ["  };", ""]

    # Inputs other than the scan controls and clk_core rest at 0, which
    # holds the resets asserted and clk_ring still.
    lines += ["  initial begin"]
    for direction, _, name in ports:
        if direction == "input" and name not in ("test_mode", "scan_en"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = SCAN_IN[cycle];",
        f"      #{half} clk_core = 1'b1;",
        f"      #{half} clk_core = 1'b0;",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        "    end",
    ]
    for chain, names in enumerate(order):
        stages = ", ".join(f"dut.\\{name} .QN" for name in names)
        lines.append(f"    $display(\"load {chain} %b\", {{{stages}}});")
    lines += ["    $display(\"scan bench done\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "sim.status", "expected.json"):
        (work / stale).unlink(missing_ok=True)
    if not args.netlist or not Path(args.netlist).is_file():
        raise CheckError(f"no netlist ({args.netlist or 'none given'})")
    order = read_chains(args.chains)
    files, modules = kit_modules(args.models)
    text = Path(args.netlist).read_text()
    flops = {match.group(2).lstrip("\\") for match in INSTANCE.finditer(text) if SCAN_FLOP.match(match.group(1))}
    macro_models = read_macro_models(args.macro_model)
    text, masters = rewrite_netlist(text, modules, macro_models)
    ports = top_ports(text, "rze")
    listed = {name for names in order for name in names}
    if listed - flops:
        raise CheckError(f"{len(listed - flops)} flops of the chain order are not scan flops of the netlist, "
                         f"such as {sorted(listed - flops)[0]}")
    if flops - listed:
        raise CheckError(f"{len(flops - listed)} scan flops of the netlist are in no chain, "
                         f"such as {sorted(flops - listed)[0]}")
    bits = patterns([len(names) for names in order])

    (work / "netlist.v").write_text(text)
    (work / "scan_flops.v").write_text(scan_flop_wrappers(masters))
    (work / "scan_tb.sv").write_text(testbench(ports, order, bits))
    sources = [str(path) for path in files]
    for master in sorted(masters & set(macro_models)):
        sources += [str(Path(name).resolve()) for name in macro_models[master]]
    sources += [str((work / name).resolve()) for name in ("scan_flops.v", "netlist.v", "scan_tb.sv")]
    (work / "files.f").write_text("\n".join(sources) + "\n")
    (work / "expected.json").write_text(json.dumps({"netlist": args.netlist, "order": order, "bits": bits}))
    print(f"scan shift: {len(flops)} flops in {CHAINS} chains, {len(bits[0])} shift cycles, netlist {args.netlist}")


def read_log(work):
    status_file = work / "sim.status"
    log_file = work / "sim.log"
    if not status_file.is_file() or not log_file.is_file():
        raise CheckError(f"the simulation left no log in {work}")
    status = status_file.read_text().strip()
    text = log_file.read_text(errors="replace")
    if status != "0" or "scan bench done" not in text:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        raise CheckError(f"the simulation ended with status {status} before the end of the bench: " + " | ".join(tail))
    shifts = {}
    loads = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            shifts[int(fields[1])] = fields[2]
        elif len(fields) == 3 and fields[0] == "load":
            loads[int(fields[1])] = fields[2]
    return shifts, loads


def judge(args):
    work = Path(args.work)
    try:
        expected = json.loads((work / "expected.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"no expectations in {work}: {error}")
    order = expected["order"]
    bits = expected["bits"]
    cycles = len(bits[0])
    shifts, loads = read_log(work)
    if sorted(shifts) != list(range(cycles)):
        raise CheckError(f"the log holds {len(shifts)} of {cycles} shift samples")

    faults = []
    compared = 0
    lengths = []
    for chain, names in enumerate(order):
        length = len(names)
        invert = length % 2
        column = [shifts[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]

        # The chains start unknown, so the first known bit at scan_out comes
        # after as many clocks as the chain has stages.
        known = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
        measured = None if known is None else known + 1
        lengths.append(measured or 0)
        if measured != length:
            faults.append(f"chain {chain}: {measured} stages to scan_out[{chain}], {length} in the chain order")

        wrong = []
        for cycle in range(length - 1, cycles):
            want = str(bits[chain][cycle - length + 1] ^ invert)
            compared += 1
            if column[cycle] != want:
                wrong.append(cycle)
        if wrong:
            cycle = wrong[0]
            faults.append(f"chain {chain}: {len(wrong)} bits at scan_out[{chain}] differ, first after clock "
                          f"{cycle} ({column[cycle]}, expected {bits[chain][cycle - length + 1] ^ invert})")

        # After the last clock, stage p holds the bit shifted in p clocks
        # earlier, inverted once for each stage up to and including it.
        state = loads.get(chain, "")
        last = cycles - 1
        if len(state) != length:
            faults.append(f"chain {chain}: {len(state)} stage values in the log, {length} in the chain order")
            continue
        misplaced = [position for position in range(length)
                     if state[position] != str(bits[chain][last - position] ^ ((position + 1) % 2))]
        if misplaced:
            position = misplaced[0]
            faults.append(f"chain {chain}: {len(misplaced)} stages hold the wrong bit, first {names[position]} "
                          f"at position {position}")

    print(f"scan_chains {len(order)}")
    print(f"scan_flops {sum(len(names) for names in order)}")
    print(f"scan_chain_min {min(lengths)}")
    print(f"scan_chain_max {max(lengths)}")
    print(f"scan_bits_compared {compared}")
    print(f"scan_shift_faults {len(faults)}")
    for fault in faults[:20]:
        print(f"scan shift: {fault}")
    if faults:
        raise CheckError(f"{len(faults)} faults in {len({f.split(':')[0] for f in faults})} chains")
    print(f"scan shift check: PASS, {len(order)} chains of {min(lengths)} to {max(lengths)} stages")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="netlist copy, cell wrappers, bench and file list")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True, help="chain order, CSV of chain, position and name")
    step.add_argument("--models", required=True, help="folder of the kit's cell models")
    step.add_argument("--macro-model", action="append", metavar="MASTER=FILE[,FILE]",
                      help="a macro's simulation model and the files it needs (default: the released macro's)")
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge", help="compare the simulation log with the expected bits")
    step.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except CheckError as error:
        print(f"scan shift check: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
