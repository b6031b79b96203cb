#!/usr/bin/env python3
"""Trim the released wiring of tie nets back to the pins that they still drive."""

import argparse
import re
import sys


class TrimError(Exception):
    pass


# TECHNOLOGY
def read_lef(path):
    widths, vias = {}, {}
    layer = via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
            layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and via_layer and via_layer.startswith("M"):
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[via].setdefault(via_layer, []).append((x1, y1, x2, y2))
        elif words[0] == "END" and via and len(words) == 2 and words[1] == via:
            via = via_layer = None
        elif words[0] == "END" and layer and len(words) == 2 and words[1] == layer:
            layer = None
    return widths, vias


def def_vias(text, vias):
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        raise TrimError("the DEF has no VIAS section")
    for entry in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
        name, body = entry
        rects = {}
        for layer, x1, y1, x2, y2 in re.findall(r"RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            rects.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        layers = re.search(r"LAYERS (M\d) V\d (M\d)", body)
        if layers and not rects:
            # an array of cuts: its enclosures are taken as a point on each layer
            rects = {layers.group(1): [(0, 0, 0, 0)], layers.group(2): [(0, 0, 0, 0)]}
        vias[name] = rects


# WIRING
def shapes_of(statements, widths, vias):
    shapes = []
    for number, statement in enumerate(statements):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in ("ROUTED", "NEW"):
            raise TrimError(f"unparsed routing statement '{statement}'")
        layer = words[1]
        rest = words[2:]
        points, rects = [], []
        last = None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                close = rest.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in rest[index + 2:close])
                x, y = last
                rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index = close + 1
            elif word in vias:
                x, y = last
                for via_layer, boxes in vias[word].items():
                    for x1, y1, x2, y2 in boxes:
                        rects.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
                index += 1
            else:
                raise TrimError(f"unparsed word '{word}' in '{statement}'")
        half = widths.get(layer, 0) // 2
        for first, second in zip(points, points[1:]):
            x1, x2 = sorted((first[0], second[0]))
            y1, y2 = sorted((first[1], second[1]))
            ext1 = half if first[2] is None else first[2]
            ext2 = half if second[2] is None else second[2]
            rects.append((layer, (x1 - max(ext1, ext2) if x1 != x2 else x1 - half,
                                  y1 - max(ext1, ext2) if y1 != y2 else y1 - half,
                                  x2 + max(ext1, ext2) if x1 != x2 else x2 + half,
                                  y2 + max(ext1, ext2) if y1 != y2 else y2 + half)))
        shapes.append(rects)
    return shapes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(first, second):
    return any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in first for layer_b, box_b in second)


def split_statements(routing):
    body = routing.strip()
    if not body.startswith("+ ROUTED"):
        raise TrimError("routing does not start with '+ ROUTED'")
    parts = re.split(r"\s+NEW\s+", " " + body[len("+ ROUTED"):].strip())
    return ["ROUTED " + parts[0].strip()] + ["NEW " + part.strip() for part in parts[1:]]


def trim(statements, pins, widths, vias, held_layers):
    shapes = shapes_of(statements, widths, vias)
    count = len(shapes)
    neighbours = [set() for _ in range(count)]
    for a in range(count):
        for b in range(a + 1, count):
            if connected(shapes[a], shapes[b]):
                neighbours[a].add(b)
                neighbours[b].add(a)
    kept_pins = [(layer, box) for _, layer, box, freed in pins if not freed]
    freed_pins = [(layer, box) for _, layer, box, freed in pins if freed]
    on_kept = [connected(rects, kept_pins) for rects in shapes]
    # A pin's via serves that pin alone, so the vias on freed pins go first,
    # and then every dead end that they leave.
    on_freed = [connected(rects, freed_pins) for rects in shapes]
    alive = {shape for shape in range(count) if on_kept[shape] or not on_freed[shape]}
    # A shape goes when every kept pin's wiring stays in one piece without
    # it. A patch (a RECT statement) fills a wire's area, so it goes only
    # with every shape that it touches.
    patch = ["RECT" in statement and "VIA" not in statement.split()[-1] for statement in statements]
    anchors = {shape for shape in range(count) if on_kept[shape]}

    def joined(shapes_left):
        if not anchors:
            return True
        start = next(iter(anchors))
        seen, stack = {start}, [start]
        while stack:
            for other in neighbours[stack.pop()] & shapes_left:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return anchors <= seen

    if not joined(alive):
        raise TrimError("the kept pins' wiring falls apart once the freed pins' vias go")
    # Only shapes next to what has gone are candidates, so that the trim
    # follows the freed branches and leaves the rest of the wiring alone.
    gone = set(range(count)) - alive
    changed = True
    while changed:
        changed = False
        for shape in sorted(alive, reverse=True):
            if on_kept[shape] or patch[shape] or not neighbours[shape] & gone:
                continue
            if joined(alive - {shape}):
                alive.discard(shape)
                gone.add(shape)
                changed = True
    for shape in list(alive):
        if patch[shape] and not neighbours[shape] & alive:
            alive.discard(shape)
    removed = sorted(set(range(count)) - alive)

    # The trimmed wiring must reach every kept pin as one piece and touch no freed pin.
    for shape in alive:
        if connected(shapes[shape], freed_pins):
            raise TrimError(f"'{statements[shape]}' still touches a freed pin")
    if alive:
        start = next(iter(alive))
        seen, stack = {start}, [start]
        while stack:
            for other in neighbours[stack.pop()] & alive:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if seen != alive:
            raise TrimError("the trimmed wiring falls apart")
        for name in sorted({name for name, _, _, freed in pins if not freed}):
            boxes = [(layer, box) for pin, layer, box, _ in pins if pin == name]
            if not any(connected(shapes[shape], boxes) for shape in alive):
                raise TrimError(f"the kept pin {name} lost its wiring")
    for shape in removed:
        layers = {layer for layer, _ in shapes[shape]}
        if layers & held_layers:
            raise TrimError(f"trimming would remove '{statements[shape]}' on the held layers {sorted(layers & held_layers)}")
    return [statements[index] for index in sorted(alive)], [statements[index] for index in removed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="net, instance, pin, freed or kept, and the pin's box")
    parser.add_argument("--held-layers", default="M6 M7 M8 M9")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        widths, vias = read_lef(args.lef)
        text = open(args.def_file).read()
        def_vias(text, vias)
        pins = {}
        for number, line in enumerate(open(args.pins), 1):
            words = line.split()
            if len(words) != 9 or words[3] not in ("freed", "kept"):
                raise TrimError(f"{args.pins} line {number}: unparsed '{line.strip()}'")
            pins.setdefault(words[0], []).append((f"{words[1]}/{words[2]}", words[4],
                                                  tuple(int(value) for value in words[5:9]), words[3] == "freed"))
        report = []
        for net, net_pins in pins.items():
            match = re.search(rf"^    - {re.escape(net)} .*?;\n", text, re.S | re.M)
            if not match:
                raise TrimError(f"the DEF has no net {net}")
            entry = match.group(0)
            head, marker, routing = entry.partition("+ ROUTED")
            if not marker:
                raise TrimError(f"the tie net {net} has no wiring")
            statements = split_statements(marker + routing.rstrip().rstrip(";"))
            kept, removed = trim(statements, net_pins, widths, vias, set(args.held_layers.split()))
            if not removed:
                raise TrimError(f"nothing of {net} leads to its freed pins")
            kept[0] = "+ ROUTED " + kept[0][len("ROUTED "):] if kept[0].startswith("ROUTED ") else \
                "+ ROUTED " + kept[0][len("NEW "):]
            body = head.rstrip() + "\n      " + "\n      ".join(kept) + " ;\n"
            text = text.replace(entry, body)
            report.append(f"{net}: {len(removed)} of {len(statements)} statements removed, "
                          f"{len({pin for pin, _, _, freed in net_pins if freed})} freed pins")
            report += ["  " + statement for statement in removed]
        with open(args.output, "w") as out:
            out.write(text)
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
        print(f"trim: {len(pins)} tie nets trimmed")
    except (OSError, ValueError, TrimError) as error:
        print(f"trim: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
