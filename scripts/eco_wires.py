#!/usr/bin/env python3
"""Wires and cells that a metal-only ECO changed, from the start and final DEF.

Each net's routing is split into its statements (a layer and its points, or a
via), and the statements that differ are counted by layer. Special nets and
components are compared whole. The layers that no change reaches are the ones
that the frozen check can hold.
"""

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def records(body):
    """The '- name ... ;' records of a section, by name."""
    found = {}
    for record in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        record = " ".join(record.split())
        if not record.endswith(";"):
            raise DefError(f"record without its end: {record[:60]}")
        name = record.split()[0]
        found[name] = record
    return found


def via_layers(text):
    """Layers of each via that the DEF defines: both metals and the cut."""
    layers = {}
    for name, record in records(section(text, "VIAS")).items():
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", record)
        rects = sorted(set(re.findall(r"\+ RECT (\w+)", record)))
        if rule:
            layers[name] = rule.groups()
        elif rects:
            layers[name] = tuple(rects)
        else:
            raise DefError(f"via {name} names no layer")
    return layers


def via_reach(via, defined):
    if via in defined:
        return defined[via]
    match = VIA_NAME.match(via)
    if not match:
        raise DefError(f"via {via} is neither defined in the DEF nor named by its layers")
    lower, upper = match.groups()
    return (f"M{lower}", f"V{lower}", f"M{upper}")


KEYWORDS = {"MASK", "RECT", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "(", ")", "*"}


def net_parts(record, defined):
    """Connections of one net and its routing statements, each under every layer that it draws on."""
    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])))
    statements = collections.Counter()
    for routed in re.findall(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]|;$)", record):
        for statement in routed.split(" NEW "):
            words = statement.split()
            if not words:
                continue
            reach = {words[0]}
            for word in words[1:]:
                if word in KEYWORDS or re.fullmatch(r"-?\d+", word) or word == words[0]:
                    continue
                reach.update(via_reach(word, defined))
            for layer in reach:
                statements[(layer, statement)] += 1
    return pins, statements


def compare(start_text, final_text):
    start_vias = via_layers(start_text)
    final_vias = via_layers(final_text)
    start_nets = records(section(start_text, "NETS"))
    final_nets = records(section(final_text, "NETS"))
    layers = collections.defaultdict(set)
    connections = []
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in start_nets or name not in final_nets:
            connections.append(name)
            parts = net_parts((final_nets.get(name) or start_nets[name]), final_vias)[1]
            for layer, _ in parts:
                layers[layer].add(name)
            continue
        start_pins, start_wires = net_parts(start_nets[name], start_vias)
        final_pins, final_wires = net_parts(final_nets[name], final_vias)
        if start_pins != final_pins:
            connections.append(name)
        for layer, _ in (start_wires - final_wires) + (final_wires - start_wires):
            layers[layer].add(name)
    special = section(start_text, "SPECIALNETS") != section(final_text, "SPECIALNETS")
    start_cells = records(section(start_text, "COMPONENTS"))
    final_cells = records(section(final_text, "COMPONENTS"))
    cells = {
        "added": sorted(set(final_cells) - set(start_cells)),
        "removed": sorted(set(start_cells) - set(final_cells)),
        "changed": sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name]),
    }
    return layers, connections, special, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", help="layers that no change reaches, one a line, to write")
    args = parser.parse_args()
    try:
        with open(args.start) as file:
            start_text = file.read()
        with open(args.final) as file:
            final_text = file.read()
        layers, connections, special, cells = compare(start_text, final_text)
    except (OSError, DefError) as error:
        print(f"FAIL eco wires: {error}")
        return 1

    unknown = sorted(set(layers) - set(LAYERS))
    if unknown:
        print(f"FAIL eco wires: wires on layers outside the stack: {', '.join(unknown)}")
        return 1
    changed = [layer for layer in LAYERS if layer in layers]
    frozen = [layer for layer in LAYERS if layer not in layers]
    rerouted = sorted(set().union(*layers.values())) if layers else []
    lines = [
        f"# generated by scripts/eco_wires.py from {args.start} and {args.final}",
        f"cells added {len(cells['added'])}, removed {len(cells['removed'])}, "
        f"changed in master, place or orientation {len(cells['changed'])}",
        f"special nets (supply) {'changed' if special else 'unchanged'}",
        f"nets with new connections: {len(connections)}",
        f"nets with changed wires: {len(rerouted)}",
        f"layers changed: {' '.join(changed) if changed else 'none'}",
        f"layers unchanged: {' '.join(frozen)}",
        "",
        "nets by changed layer:",
    ]
    for layer in changed:
        names = sorted(layers[layer])
        lines.append(f"  {layer:3} {len(names):4} nets: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")
    lines.append("")
    lines.append("nets with new connections:")
    lines.extend(f"  {name}" for name in connections)
    for kind in ("added", "removed", "changed"):
        if cells[kind]:
            lines.append(f"cells {kind}:")
            lines.extend(f"  {name}" for name in cells[kind])
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    if args.frozen:
        with open(args.frozen, "w") as file:
            file.write("\n".join(frozen) + "\n")
    print("\n".join(lines[1:7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
