import argparse
import collections
import csv
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("taps", type=Path)
parser.add_argument("rtl_dir", type=Path)
parser.add_argument("netlist", type=Path)
parser.add_argument("out_dir", type=Path)
parser.add_argument("--top", default="rze")
parser.add_argument("--swap", metavar="SIGNAL=NET",
                    help="give one probe a wrong net on the netlist side")
args = parser.parse_args()


def fail(message):
    sys.exit(f"probes: {message}")


def net_name(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


# TAP TABLE
rows = list(csv.DictReader(args.taps.open()))
probes = [row for row in rows if row["polarity"] != "none"]
absent = [row for row in rows if row["polarity"] == "none"]
for row in rows:
    if row["polarity"] not in ("same", "inverted", "none"):
        fail(f"{row['signal']}: polarity {row['polarity']!r} is not same, inverted or none")
    if (row["polarity"] == "none") != (row["net"] == ""):
        fail(f"{row['signal']}: a net needs a polarity, and polarity none no net")
names = [row["signal"] for row in rows]
if len(set(names)) != len(names):
    fail("signal names repeat")

swap = None
if args.swap:
    signal, _, net = args.swap.partition("=")
    if signal not in [row["signal"] for row in probes] or not net:
        fail(f"--swap {args.swap}: no probe {signal} or no net")
    swap = (signal, net)

# NETLIST CONNECTIONS
netlist = args.netlist.read_text()
header = re.search(rf"\bmodule\s+{args.top}\s*\((.*?)\)\s*;", netlist, re.S)
if not header:
    fail(f"{args.netlist}: no module {args.top}")
body = netlist[header.end():]
pins = collections.defaultdict(list)
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
    cell, instance, connections = match.groups()
    if cell in ("wire", "input", "output", "assign"):
        continue
    instance = instance.lstrip("\\")
    cells[instance] = cell
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
        pins[net.strip().lstrip("\\")].append((instance, pin))

# Each tapped net must still have the driver and fanout that the table gives,
# so that a table written against another netlist is refused.
for row in probes:
    if swap and row["signal"] == swap[0]:
        if swap[1] not in pins:
            fail(f"{row['signal']}: swapped net {swap[1]} is not in {args.netlist}")
        continue
    connected = pins.get(row["net"])
    if not connected:
        fail(f"{row['signal']}: net {row['net']} is not in {args.netlist}")
    if (row["driver"], row["pin"]) not in connected or cells[row["driver"]] != row["cell"]:
        fail(f"{row['signal']}: {row['net']} is not driven by {row['driver']} "
             f"({row['cell']}) pin {row['pin']}")
    if len(connected) - 1 != int(row["fanout"]):
        fail(f"{row['signal']}: {row['net']} has fanout {len(connected) - 1}, "
             f"the table {row['fanout']}")

# NETLIST COPY
ports = [f"probe_{row['signal']}" for row in probes]
clash = set(ports) & {name.strip() for name in header.group(1).split(",")}
if clash:
    fail(f"ports {sorted(clash)} exist already")
declarations = "".join(f" output {port};\n" for port in ports)
assigns = []
for port, row in zip(ports, probes):
    net = swap[1] if swap and row["signal"] == swap[0] else row["net"]
    invert = "~" if row["polarity"] == "inverted" else ""
    assigns.append(f" assign {port} = {invert}{net_name(net)};\n")
end = netlist.rindex("endmodule")
port_list = header.group(1).rstrip() + "".join(f",\n    {port}" for port in ports)
text = (netlist[:header.start(1)] + port_list + netlist[header.end(1):header.end()] + "\n"
        + declarations + netlist[header.end():end] + "".join(assigns) + netlist[end:])
args.out_dir.mkdir(parents=True, exist_ok=True)
(args.out_dir / "netlist.v").write_text(text)

# RTL COPY
rtl_out = args.out_dir / "rtl"
shutil.rmtree(rtl_out, ignore_errors=True)
shutil.copytree(args.rtl_dir, rtl_out)
top_file = rtl_out / f"{args.top}.sv"
source = top_file.read_text()
start = re.search(rf"\bmodule\s+{args.top}\b", source)
if not start:
    fail(f"{top_file}: no module {args.top}")

# The port list is the first parenthesis after the parameter list.
position = start.end()
opened = source.index("(", position)
if source[position:opened].strip().endswith("#"):
    depth = 0
    for position in range(opened, len(source)):
        depth += {"(": 1, ")": -1}.get(source[position], 0)
        if depth == 0:
            break
    opened = source.index("(", position + 1)
depth = 0
for closed in range(opened, len(source)):
    depth += {"(": 1, ")": -1}.get(source[closed], 0)
    if depth == 0:
        break
port_text = source[opened + 1:closed].rstrip()
port_text += "".join(f",\n  output logic {port}" for port in ports)
end = source.rindex("endmodule")
rtl_assigns = "".join(f"  assign {port} = {row['rtl']};\n" for port, row in zip(ports, probes))
source = (source[:opened + 1] + port_text + "\n" + source[closed:end].rstrip() + "\n\n"
          + "  // PROBES\n" + rtl_assigns + "\n" + source[end:])
top_file.write_text(source)

print(f"probes: {len(probes)} nets on {len(ports)} ports, {len(absent)} signals without a net"
      + (f", {swap[0]} swapped to {swap[1]}" if swap else ""))
