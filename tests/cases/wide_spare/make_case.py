#!/usr/bin/env python3
import argparse
import copy
import csv
import shutil
from pathlib import Path

LIB = "_ASAP7_75t_L"
MACRO = "fakeram_256x128"
DBU = 1000
ROW = 0.27

# Widths in um of the kit's cells that the case places
WIDTHS = {"INVx3": 0.27, "BUFx4": 0.378, "HB1xp67": 0.216, "NAND2x1": 0.324, "NOR2x1": 0.324,
          "AOI22x1": 0.54, "OAI22x1": 0.54, "XOR2x1": 0.648, "TIELOx1": 0.162, "SDFHx1": 1.35}
INPUTS = {"INVx3": ["A"], "BUFx4": ["A"], "HB1xp67": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
          "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"], "XOR2x1": ["A", "B"]}

# Release 1.3's cluster mix in the order the cells are laid down
GATES = [("inv", 0, "INVx3"), ("nand", 0, "NAND2x1"), ("nor", 0, "NOR2x1"), ("tie", 0, "TIELOx1"),
         ("aoi", 0, "AOI22x1"), ("xor", 0, "XOR2x1"), ("buf", 0, "BUFx4"), ("hb", 0, "HB1xp67"),
         ("inv", 1, "INVx3"), ("nand", 1, "NAND2x1"), ("nor", 1, "NOR2x1"), ("tie", 1, "TIELOx1"),
         ("oai", 0, "OAI22x1")]

# FLOORPLAN
# A facing pair and a single macro at the west of the north edge, with the
# single macro's channel open to the logic east of the block
MACROS = [("u_linebuf.g_buffer[0].u_sram.u_macro", 1.0, "FN"), ("u_linebuf.g_buffer[1].u_sram.u_macro", 27.602, "N"),
          ("u_linebuf.g_buffer[2].u_sram.u_macro", 44.322, "FN")]
MACRO_Y = 15.0
CHANNELS = [(17.72, 27.602), (61.042, 70.924)]

# Clusters: first cell, region, and the flops with their clock nets
CLUSTERS = [
    ((12.0, 5.4), "row", [("clknet_leaf_0_clk_core", "none", "core"), ("clknet_leaf_0_clk_core", "none", "core")]),
    ((18.5, 57.24), "channel", []),
    ((62.0, 70.2), "channel", []),
    ((85.0, 15.12), "row", []),
    ((95.0, 50.22), "row", [("clknet_leaf_2_datapath", "datapath", "core"), ("ring_clock", "none", "ring")]),
]

# Registers and other cells: name, master, x, y, clock net
REGISTERS = {
    "r0a": ("u_stripe_ctrl.line_q[0]$_DFFE_PP_", 5.0, 3.24, "clknet_leaf_0_clk_core"),
    "r0b": ("u_stripe_ctrl.line_q[1]$_DFFE_PP_", 15.0, 8.1, "clknet_leaf_0_clk_core"),
    "r0c": ("u_writer.word_q[0]$_DFFE_PP_", 28.0, 3.24, "clknet_leaf_0_clk_core"),
    "r0d": ("u_writer.word_q[1]$_DFFE_PP_", 36.0, 10.8, "clknet_leaf_0_clk_core"),
    "k0": ("u_linebuf.g_buffer[0].data_q[0]$_DFF_P_", 20.0, 45.09, "data_gclk"),
    "r1a": ("u_window.slot_q[0]$_DFFE_PP_", 80.0, 20.25, "clknet_leaf_1_clk_core"),
    "r1b": ("u_direction.acc_q[0]$_DFF_P_", 92.0, 60.21, "clknet_leaf_2_datapath"),
    "r1c": ("u_direction.acc_q[1]$_DFF_P_", 100.0, 72.09, "clknet_leaf_2_datapath"),
    "r1d": ("u_window.slot_q[1]$_DFFE_PP_", 112.0, 45.09, "clknet_leaf_1_clk_core"),
    "ring": ("u_ring.cfg_q[0]$_DFFE_PP_", 102.0, 62.1, "ring_clock"),
    "e0a": ("u_out_fifo.count_q[0]$_DFF_P_", 96.0, 2.16, "clknet_leaf_1_clk_core"),
    "e0b": ("u_out_fifo.count_q[1]$_DFF_P_", 98.0, 2.16, "clknet_leaf_1_clk_core"),
    "e1a": ("u_out_fifo.count_q[2]$_DFF_P_", 100.0, 4.32, "clknet_leaf_1_clk_core"),
    "e1b": ("u_out_fifo.count_q[3]$_DFF_P_", 102.0, 4.32, "clknet_leaf_1_clk_core"),
}
OTHERS = [
    ("_0100_", "NAND2x1", 2.0, 2.16), ("_0101_", "BUFx2", 34.0, 8.1), ("_0200_", "BUFx2", 24.0, 95.04),
    ("_0201_", "BUFx2", 19.0, 16.2), ("_0300_", "BUFx2", 66.0, 98.01), ("_0301_", "BUFx2", 64.0, 16.2),
    ("_0401_", "NAND2x1", 108.0, 55.08),
    ("clkbuf_0_clk_core", "BUFx12f", 33.0, 1.08), ("clkbuf_1_0_clk_core", "BUFx12f", 14.0, 10.8),
    ("clkbuf_1_1_clk_core", "BUFx12f", 90.0, 10.8), ("clkbuf_0_datapath", "BUFx12f", 92.0, 40.23),
    ("u_datapath_gate.u_cell", "ICGx1", 88.0, 30.24), ("u_linebuf.g_buffer[0].u_data_gate.u_cell", "ICGx1", 20.0, 40.23),
    ("u_ring_clock_mux.u_mux", "AO22x1", 100.0, 65.07), ("TAPCELL_0_1", "TAPCELL", 1.0, 1.08),
    ("FILLER_0_2", "FILLER", 119.0, 99.09),
]

# Chains from scan_in to scan_out, the spare flops numbered as named
CHAINS = [["e0a", "r0a", "r0b", "f00", "f01", "k0", "r0c", "r0d", "e0b"],
          ["e1a", "r1a", "r1b", "f02", "f03", "ring", "r1c", "r1d", "e1b"]]
PORTS = [("clk_core", "INPUT", 60.0), ("clk_ring", "INPUT", 62.0), ("scan_en", "INPUT", 64.0),
         ("scan_in[0]", "INPUT", 99.0), ("scan_out[0]", "OUTPUT", 100.0), ("scan_in[1]", "INPUT", 101.0),
         ("scan_out[1]", "OUTPUT", 102.0)]


def dbu(value):
    return round(value * DBU)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Case:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.rows = []
        self.chains = []
        self.channels = list(CHANNELS)
        self.map_edits = {}

        for name, x, orient in MACROS:
            self.components[name] = {"master": MACRO, "x": x, "y": MACRO_Y, "orient": orient, "fixed": True}
        for name, master, x, y in OTHERS:
            self.components[name] = {"master": master + LIB, "x": x, "y": y, "orient": "N"}
        self.short = {}
        for short, (name, x, y, clock) in REGISTERS.items():
            self.components[name] = {"master": "SDFHx1" + LIB, "x": x, "y": y, "orient": "N"}
            self.connect(clock, name, "CLK")
            self.short[short] = name

        # CLUSTERS
        # Gates in one row from the first cell, flops in the row above
        flops = []
        tied = []
        for number, ((x, y), region, members) in enumerate(CLUSTERS):
            cluster = f"c{number:02d}"
            pins = []
            ties = []
            cursor = x
            for short, k, cell in GATES:
                name = f"spare_{cluster}_{short}{k}"
                self.components[name] = {"master": cell + LIB, "x": round(cursor, 3), "y": y, "orient": "N"}
                cursor += WIDTHS[cell]
                self.rows.append((name, "gate" if short != "tie" else "tie", cluster, region, None))
                if short == "tie":
                    ties.append(name)
                else:
                    pins += [(name, pin) for pin in INPUTS[cell]]
            for k, (clock, gate, domain) in enumerate(members):
                flops.append((x + k * WIDTHS["SDFHx1"], y + ROW, cluster, region, clock, gate, domain))
            tied.append((cluster, ties, pins))
        flops.sort()
        for number, (x, y, cluster, region, clock, gate, domain) in enumerate(flops):
            name = f"spare_f{number:02d}"
            self.components[name] = {"master": "SDFHx1" + LIB, "x": round(x, 3), "y": round(y, 3), "orient": "N"}
            self.connect(clock, name, "CLK")
            self.rows.append((name, "flop", cluster, region, (clock, gate, domain)))
            self.short[f"f{number:02d}"] = name
            for entry in tied:
                if entry[0] == cluster:
                    entry[2].append((name, "D"))
        for cluster, ties, pins in tied:
            half = (len(pins) + 1) // 2
            for tie, group in zip(ties, (pins[:half], pins[half:])):
                self.connect(f"{tie}_net", tie, "L")
                for instance, pin in group:
                    self.connect(f"{tie}_net", instance, pin)

        # CLOCK TREE
        self.connect("clk_core", None, "clk_core")
        self.connect("clk_core", "clkbuf_0_clk_core", "A")
        for instance, pin in (("clkbuf_0_clk_core", "Y"), ("clkbuf_1_0_clk_core", "A"), ("clkbuf_1_1_clk_core", "A"),
                              ("u_datapath_gate.u_cell", "CLK"), ("u_linebuf.g_buffer[0].u_data_gate.u_cell", "CLK")):
            self.connect("clknet_0_clk_core", instance, pin)
        self.connect("clknet_leaf_0_clk_core", "clkbuf_1_0_clk_core", "Y")
        self.connect("clknet_leaf_1_clk_core", "clkbuf_1_1_clk_core", "Y")
        self.connect("datapath_gclk", "u_datapath_gate.u_cell", "GCLK")
        self.connect("datapath_gclk", "clkbuf_0_datapath", "A")
        self.connect("clknet_leaf_2_datapath", "clkbuf_0_datapath", "Y")
        self.connect("data_gclk", "u_linebuf.g_buffer[0].u_data_gate.u_cell", "GCLK")
        self.connect("clk_ring", None, "clk_ring")
        self.connect("clk_ring", "u_ring_clock_mux.u_mux", "A1")
        self.connect("ring_clock", "u_ring_clock_mux.u_mux", "Y")

        self.chains = [list(chain) for chain in CHAINS]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for net, pins in self.nets.items():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
                return net
        raise SystemExit(f"make_case: {instance} {pin} is on no net")

    def names(self, chain):
        return [self.short[short] for short in chain]

    # WRITERS

    def scan_nets(self):
        nets = {"scan_en": [(None, "scan_en")]}
        for name, component in self.components.items():
            if component["master"].startswith("SDFH"):
                nets["scan_en"].append((name, "SE"))
        for index, chain in enumerate(self.chains):
            previous = (None, f"scan_in[{index}]")
            for position, name in enumerate(self.names(chain)):
                nets[f"scan_{index}_{position}"] = [previous, (name, "SI")]
                previous = (name, "QN")
            nets[f"scan_{index}_out"] = [previous, (None, f"scan_out[{index}]")]
        return nets

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rze ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( 0 0 ) ( 120000 100000 ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name in sorted(self.components):
            c = self.components[name]
            if c.get("fixed"):
                lines.append(f"    - {escape(name)} {c['master']} + FIXED ( {dbu(c['x'])} {dbu(c['y'])} ) "
                             f"{c['orient']} + HALO 540 540 540 540 ;")
            else:
                lines.append(f"    - {escape(name)} {c['master']} + PLACED ( {dbu(c['x'])} {dbu(c['y'])} ) "
                             f"{c['orient']} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(PORTS)} ;")
        for name, direction, x in PORTS:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT")
            lines.append("        + LAYER M4 ( -12 -100 ) ( 12 100 )")
            lines.append(f"        + PLACED ( {dbu(x)} 100 ) N ;")
        lines.append("END PINS")
        nets = {**{net: pins for net, pins in self.nets.items() if pins}, **self.scan_nets()}
        lines.append(f"NETS {len(nets)} ;")
        for net in sorted(nets):
            pins = " ".join(f"( {'PIN' if instance is None else escape(instance)} {pin} )"
                            for instance, pin in nets[net])
            lines.append(f"    - {escape(net)} {pins} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def chain_text(self):
        rows = ["chain,position,name"]
        for index, chain in enumerate(self.chains):
            rows += [f"{index},{position},{escape(name)}" for position, name in enumerate(self.names(chain))]
        return "\n".join(rows) + "\n"

    def channel_text(self):
        rows = ["channel,buffers,x0,x1,y0,y1"]
        rows += [f"{index},{index},{x0:.3f},{x1:.3f},{MACRO_Y:.3f},99.000"
                 for index, (x0, x1) in enumerate(self.channels)]
        return "\n".join(rows) + "\n"

    def map_text(self):
        chain_of = {name: str(index) for index, chain in enumerate(self.chains) for name in self.names(chain)}
        rows = []
        for name, kind, cluster, region, clock in self.rows:
            c = self.components[name]
            net, gate, domain = clock or ("", "", "")
            row = [name, c["master"], kind, cluster, region, f"{c['x']:.3f}", f"{c['y']:.3f}", c["orient"], net, gate,
                   domain, chain_of.get(name, "")]
            rows.append(self.map_edits.get(name, lambda row: row)(row))
        header = ("# Spare map of the derivative's small spare case, written by tests/cases/wide_spare/make_case.py "
                  "from its own design table; not edited by hand.")
        return "\n".join([header, "name,master,kind,cluster,region,x_um,y_um,orient,clock_net,clock_gate,domain,"
                          "chain"] + [",".join(row) for row in sorted(rows)]) + "\n"

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spare.def").write_text(self.def_text())
        (folder / "scan_chains.csv").write_text(self.chain_text())
        (folder / "spare_map.csv").write_text(self.map_text())
        if self.channels is not None:
            (folder / "channels.csv").write_text(self.channel_text())


# FAULTS

def far_cell(case):
    case.components["_0401_"].update(x=118.0, y=70.2)


def row_spare_in_channel(case):
    case.components["spare_c04_nand1"].update(x=64.0, y=40.23)


def spare_in_halo(case):
    case.components["spare_c01_xor0"].update(x=17.9)


def data_leaf(case):
    case.disconnect("spare_f00", "CLK")
    case.connect("data_gclk", "spare_f00", "CLK")


def spare_first(case):
    chain = case.chains[1]
    chain.remove("f02")
    chain.insert(0, "f02")


def unbalanced(case):
    for short in ("r1a", "r1b", "r1d"):
        case.chains[1].remove(short)
        case.chains[0].insert(-1, short)


def map_region(case):
    case.map_edits["spare_c02_inv0"] = lambda row: row[:4] + ["row"] + row[5:]


def missing_channels(case):
    case.channels = None


FAULTS = {
    "far_cell": far_cell,
    "row_spare_in_channel": row_spare_in_channel,
    "spare_in_halo": spare_in_halo,
    "data_leaf": data_leaf,
    "spare_first": spare_first,
    "unbalanced": unbalanced,
    "map_region": map_region,
    "missing_channels": missing_channels,
}


def main():
    parser = argparse.ArgumentParser(description="The derivative's small spare case and its planted faults.")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    if args.output.exists():
        shutil.rmtree(args.output)
    good = Case()
    good.write(args.output / "good")
    for name, plant in FAULTS.items():
        case = copy.deepcopy(good)
        plant(case)
        case.write(args.output / name)
        print(f"wide spare fault {name}: written")


if __name__ == "__main__":
    main()
