#!/usr/bin/env python3
import importlib.util
import re
from pathlib import Path

# The released check, whose rules hold for the derivative except those of
# the macro block
spec = importlib.util.spec_from_file_location(
    "released_floorplan", Path(__file__).resolve().parent.parent / "flow" / "check_floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

MACRO = "fakeram_256x128"
BUFFERS = 7
MACRO_NAME = re.compile(r"g_buffer\\?\[(\d+)\\?\][./]u_sram[./]u_macro$")
PIN_EDGE = {"N": "west", "FN": "east"}   # R0 and MY


def check_macros(design, masters, core, report):
    units = design["units"]
    width, height = masters[MACRO]["size"]
    macros = {}
    for name, component in design["components"].items():
        if component["master"] != MACRO:
            continue
        match = MACRO_NAME.search(name)
        if not report.check(match, f"macro {name} is not a line buffer macro"):
            continue
        buffer = int(match.group(1))
        report.check(buffer not in macros, f"buffer {buffer} has more than one macro")
        macros[buffer] = (name, component)
    report.check(sorted(macros) == list(range(BUFFERS)),
                 f"line buffer macros found: {sorted(macros)}, expected buffers 0 to {BUFFERS - 1}")

    # MACROS
    placed = []
    keepouts = []
    for buffer in sorted(macros):
        name, component = macros[buffer]
        report.check(component["status"] == "FIXED", f"{name} is not fixed")
        orient = component["orient"]
        if not report.check(orient in PIN_EDGE, f"{name} is {orient}, expected N or FN (R0 or MY)"):
            continue
        x, y = (v / units for v in component["origin"])
        box = (x, y, x + width, y + height)
        report.check(abs(box[3] - core[3]) < 1e-3, f"{name} is not flush with the north edge")
        report.check(round(y * 1000) % round(floorplan.M4_PITCH * 1000) == 0,
                     f"{name} has its pins off the M4 tracks")
        halo = component["halo"]
        if report.check(halo is not None, f"{name} has no halo"):
            channel_side = halo[0] if PIN_EDGE[orient] == "west" else halo[2]
            report.check(min(halo[1], channel_side) / units >= floorplan.MIN_HALO,
                         f"{name} has a halo under {floorplan.MIN_HALO} um on its channel or south side")
            halo_um = [v / units for v in halo]
            keepouts.append((name, (box[0] - halo_um[0], box[1] - halo_um[1],
                                    box[2] + halo_um[2], box[3] + halo_um[3])))
        placed.append({"buffer": buffer, "name": name, "pins": PIN_EDGE[orient], "box": box})

    # BLOCK
    # Each pin edge faces a channel, to the next macro or to the core edge.
    # Edges without pins stand back to back, and the block may lie anywhere
    # along the north edge.
    placed.sort(key=lambda macro: macro["box"][0])
    order = [macro["buffer"] for macro in placed]
    report.check(order == sorted(order), "the macros are not in buffer order from west to east")
    for index in range(len(placed) + 1 if placed else 0):
        west = placed[index - 1] if index > 0 else None
        east = placed[index] if index < len(placed) else None
        gap = (east["box"][0] if east else core[2]) - (west["box"][2] if west else core[0])
        facing = [macro for macro, edge in ((west, "east"), (east, "west")) if macro and macro["pins"] == edge]
        if facing:
            buffers = [str(macro["buffer"]) for macro in facing]
            report.figure(f"{'channel' if west and east else 'open_edge'}_{'_'.join(buffers)}_um", f"{gap:.3f}")
            report.check(gap >= floorplan.MIN_CHANNEL - 1e-6,
                         f"the channel of buffer {' and '.join(buffers)} is {gap:.3f} um, "
                         f"under {floorplan.MIN_CHANNEL} um")
        elif west and east:
            report.check(abs(gap) < 1e-3, f"{west['name']} and {east['name']} do not stand back to back")
        else:
            report.check(gap > -1e-3, f"{(west or east)['name']} lies beyond the core edge")
    if placed:
        report.figure("macro_block_um", f"{placed[0]['box'][0]:.3f} to {placed[-1]['box'][2]:.3f}")

    # KEEP-OUTS
    # Keep-outs hold no rows and no cells.
    for x0, y0, x1, _ in design["rows"]:
        row = (x0 / units, y0 / units, x1 / units, y0 / units + 0.27)
        for name, keepout in keepouts:
            report.check(not floorplan.overlaps(row, keepout),
                         f"a row at {row[0]:.3f} {row[1]:.3f} enters the halo of {name}")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"] or not master["class"].startswith("CORE") or not component["origin"]:
            continue
        x, y = (v / units for v in component["origin"])
        box = (x, y, x + master["size"][0], y + master["size"][1])
        for macro, keepout in keepouts:
            report.check(not floorplan.overlaps(box, keepout), f"{name} lies in the halo of {macro}")


if __name__ == "__main__":
    floorplan.MACRO = MACRO
    floorplan.MACRO_NAME = MACRO_NAME
    floorplan.check_macros = check_macros
    floorplan.main()
