#!/usr/bin/env python3
"""Splice the fix's routed nets from the scratch layout into the patched DEF."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    # Each entry runs from its '- name' line to the line that ends with ';'
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise SpliceError(f"line {index + 1}: unparsed '{line.strip()}'")
            current = [match.group(1), index]
        if line.rstrip().endswith(";"):
            found[current[0]] = (current[1], index)
            order.append(current[0])
            current = None
    if current is not None:
        raise SpliceError(f"entry {current[0]} has no end")
    return found, order


def routing(lines, span):
    # The routing statements of an entry, from '+ ROUTED' to its end, without ';'
    text = "\n".join(lines[span[0]:span[1] + 1])
    head, marker, tail = text.partition("+ ROUTED")
    if not marker:
        return head.rstrip().rstrip(";").rstrip(), ""
    return head.rstrip(), (marker + tail).rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        patched = open(args.patched).read().split("\n")
        routed = open(args.routed).read().split("\n")
        kinds = {}
        for number, line in enumerate(open(args.nets), 1):
            words = line.split()
            if len(words) >= 2 and words[1] in ("new", "cut", "tie", "trimmed") and len(words) == 2:
                kinds[words[0]] = (words[1], None)
            elif len(words) >= 3 and words[1] == "tapped":
                kinds[words[0]] = ("tapped", None)
            else:
                raise SpliceError(f"{args.nets} line {number}: unparsed '{line.strip()}'")
        for number, line in enumerate(open(args.branches), 1):
            words = line.split()
            if len(words) != 2:
                raise SpliceError(f"{args.branches} line {number}: unparsed '{line.strip()}'")
            kinds[words[0]] = ("branch", words[1])

        # vias that the router made
        via_start, via_end = sections(patched, "VIAS")
        known, _ = entries(patched, via_start, via_end)
        routed_via_start, routed_via_end = sections(routed, "VIAS")
        made, made_order = entries(routed, routed_via_start, routed_via_end)
        new_vias = []
        for name in made_order:
            if name not in known:
                new_vias += routed[made[name][0]:made[name][1] + 1]

        net_start, net_end = sections(patched, "NETS")
        nets, _ = entries(patched, net_start, net_end)
        routed_start, routed_end = sections(routed, "NETS")
        routed_nets, _ = entries(routed, routed_start, routed_end)

        replace = {}
        added = {}
        for name, (kind, tapped) in kinds.items():
            if kind in ("tapped", "trimmed"):
                continue
            if name not in routed_nets:
                raise SpliceError(f"the routed layout lacks the {kind} net {name}")
            _, wires = routing(routed, routed_nets[name])
            if not wires:
                raise SpliceError(f"the {kind} net {name} has no routing")
            if kind == "branch":
                if tapped not in nets or kinds.get(tapped, (None,))[0] != "tapped":
                    raise SpliceError(f"branch {name} names {tapped}, which is not a tapped net")
                added.setdefault(tapped, []).append("      NEW" + wires[len("+ ROUTED"):])
            else:
                if name not in nets:
                    raise SpliceError(f"the patched layout lacks the {kind} net {name}")
                head, old_wires = routing(patched, nets[name])
                if old_wires:
                    raise SpliceError(f"the {kind} net {name} kept released wiring")
                replace[name] = head + "\n      " + wires + " ;"
        for name in kinds:
            if kinds[name][0] == "tapped" and name not in added:
                raise SpliceError(f"the tapped net {name} has no branch")

        # The DEF lists the supply pins first, and a database read from it
        # keeps that order, which the abstract LEF follows. Release 1.3's
        # database held them after the signal pins, so they move to the end
        # of the section and the hand-off LEF keeps its content.
        pin_start, pin_end = sections(patched, "PINS")
        pins, pin_order = entries(patched, pin_start, pin_end)
        supplies = [name for name in pin_order if "+ SPECIAL" in patched[pins[name][0]]]
        if supplies:
            moved = []
            for name in supplies:
                moved += patched[pins[name][0]:pins[name][1] + 1]
            kept = [line for index, line in enumerate(patched[pin_start + 1:pin_end], pin_start + 1)
                    if not any(pins[name][0] <= index <= pins[name][1] for name in supplies)]
            patched = patched[:pin_start + 1] + kept + moved + patched[pin_end:]
            via_start, via_end = sections(patched, "VIAS")
            net_start, net_end = sections(patched, "NETS")
            nets, _ = entries(patched, net_start, net_end)

        output = []
        index = 0
        spans = {span[0]: (name, span[1]) for name, span in nets.items()}
        while index < len(patched):
            line = patched[index]
            if index == via_end and new_vias:
                output += new_vias
            if index == via_start and new_vias:
                count = int(line.split()[1]) + sum(1 for via in new_vias if via.lstrip().startswith("- "))
                output.append(f"VIAS {count} ;")
                index += 1
                continue
            if net_start < index < net_end and index in spans:
                name, last = spans[index]
                if name in replace:
                    output += replace[name].split("\n")
                    index = last + 1
                    continue
                if name in added:
                    body = "\n".join(patched[index:last + 1]).rstrip()
                    if not body.endswith(";"):
                        raise SpliceError(f"net {name} does not end with ';'")
                    output += (body[:-1].rstrip() + "\n" + "\n".join(added[name]) + " ;").split("\n")
                    index = last + 1
                    continue
            output.append(line)
            index += 1
        with open(args.output, "w") as out:
            out.write("\n".join(output))
        print(f"splice: {len(replace)} nets routed anew, {len(added)} tapped nets with branches, "
              f"{sum(1 for via in new_vias if via.lstrip().startswith('- '))} new vias")
    except (OSError, SpliceError) as error:
        print(f"splice: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
