#!/usr/bin/env python3
"""Static IR drop across both levels, per rail.

Each level's own analysis sees only part of the path. The slice's analysis feeds the slice at its
M5 pin straps, so the straps' own resistance is left out, and the top's analysis draws a slice's
whole current from one row of those straps. Here we add the two levels' figures and an estimate
of the drop along the slice's M5 straps with the slice current spread evenly over their length,
fed at each crossing of the top's strap of the same net.
"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL ir across levels: {message}")
    sys.exit(1)


def level_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir check with items")
    drops = {}
    for item in check["items"]:
        if item.get("name", "").startswith("pending/"):
            continue
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figures = re.match(r"\s*([0-9.]+) % .*?, ([0-9.]+) mV at ", item.get("text", ""))
        if not match or not figures:
            fail(f"{path}: unparsed ir item {item}")
        drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)))
    power = report.get("figures", {}).get("power_mw")
    return drops, power


def sheet_resistance(rc_path, tech_lef, layer):
    # The platform gives kilo-ohms per micron of a minimum-width wire.
    resistance = None
    with open(rc_path) as handle:
        for line in handle:
            match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", line)
            if match:
                resistance = float(match.group(1)) * 1000.0
    width = None
    with open(tech_lef) as handle:
        inside = False
        for line in handle:
            if re.match(rf"\s*LAYER\s+{layer}\s*$", line):
                inside = True
            elif inside and re.match(r"\s*END\s+" + layer, line):
                break
            elif inside:
                match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
                if match and width is None:
                    width = float(match.group(1))
    if resistance is None or width is None:
        fail(f"no resistance or width for {layer} in {rc_path} and {tech_lef}")
    return resistance * width


def slice_straps(lef_path, layer):
    straps = {}
    height = None
    net = None
    port_layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                height = float(words[3])
            elif words[0] == "PIN":
                net = words[1] if words[1] in ("VDD", "VSS") else None
            elif net and words[0] == "LAYER":
                port_layer = words[1]
            elif net and words[0] == "RECT" and port_layer == layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                straps.setdefault(net, []).append((x1, y1, x2, y2))
            elif net and words[0] == "END" and len(words) > 1 and words[1] == net:
                net = None
    if height is None or set(straps) != {"VDD", "VSS"}:
        fail(f"{lef_path}: no size or no {layer} straps for both rails")
    return straps, height


def top_layout(def_path, master, layer):
    instances = {}
    stripes = {"VDD": [], "VSS": []}
    units = None
    section = None
    net = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == master:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    fail(f"{def_path}: unparsed placement of {words[1]}")
                instances[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in stripes else None
                    continue
                if net is None:
                    continue
                match = re.search(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    width = int(match.group(1))
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    x2 = x1 if match.group(4) == "*" else int(match.group(4))
                    y2 = y1 if match.group(5) == "*" else int(match.group(5))
                    if y1 == y2:
                        stripes[net].append((min(x1, x2), max(x1, x2), y1, width))
    if units is None or not instances or not stripes["VDD"] or not stripes["VSS"]:
        fail(f"{def_path}: no units, no {master} instances or no {layer} stripes of both rails")
    return instances, stripes, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--master", default="verifier_slice")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    slice_drops, slice_power = level_drops(args.slice_report)
    top_drops, _ = level_drops(args.top_report)
    if slice_power is None:
        fail(f"{args.slice_report} has no power figure")
    rails = sorted(set(slice_drops) | set(top_drops))
    if rails != ["VDD", "VSS"] or set(slice_drops) != set(top_drops):
        fail(f"rails differ between the levels: {sorted(slice_drops)} and {sorted(top_drops)}")
    percent, millivolts = slice_drops["VDD"]
    supply = millivolts / percent * 100.0 / 1000.0

    sheet = sheet_resistance(args.rc, args.tech_lef, args.strap_layer)
    straps, height = slice_straps(args.slice_lef, args.strap_layer)
    instances, stripes, units = top_layout(args.top_def, args.master, args.top_layer)
    current = slice_power / 1000.0 / supply
    print(f"slice current {current * 1000:.1f} mA at {supply:.3f} V, {args.strap_layer} sheet {sheet:.3f} ohm/square")

    failed = False
    for rail in rails:
        rail_straps = straps[rail]
        width = rail_straps[0][2] - rail_straps[0][0]
        bottom = min(strap[1] for strap in rail_straps)
        top = max(strap[3] for strap in rail_straps)
        length = top - bottom
        per_length = current / len(rail_straps) / length
        resistance = sheet / width
        worst = (0.0, "", 0.0)
        for name, (x, y, orient) in sorted(instances.items()):
            origin_x, origin_y = x / units, y / units
            low = origin_y + (height - top if orient in ("S", "FS") else bottom)
            high = low + length
            crossings = sorted({stripe[2] / units for stripe in stripes[rail]
                                if stripe[0] / units <= origin_x and stripe[1] / units >= origin_x + 1.0
                                and low <= stripe[2] / units <= high})
            if not crossings:
                fail(f"no {args.top_layer} stripe of {rail} crosses {name}")
            inner = max([b - a for a, b in zip(crossings, crossings[1:])] or [0.0])
            ends = max(crossings[0] - low, high - crossings[-1])
            drop = max(per_length * resistance * inner ** 2 / 8.0, per_length * resistance * ends ** 2 / 2.0)
            print(f"  {rail} {name}: {len(crossings)} crossings, longest span {inner:.2f} um, "
                  f"ends {ends:.2f} um, {drop * 1000:.3f} mV")
            if drop > worst[0]:
                worst = (drop, name, inner)
        strap_percent = worst[0] / supply * 100.0
        total = slice_drops[rail][0] + top_drops[rail][0] + strap_percent
        line = (f"{rail}: slice {slice_drops[rail][0]:.2f}% + top {top_drops[rail][0]:.2f}% + slice straps "
                f"{strap_percent:.3f}% ({worst[1]}) = {total:.2f}% (at most {args.limit:g}%)")
        if total > args.limit:
            failed = True
            print(f"FAIL ir across levels: {line}")
        else:
            print(f"PASS ir across levels: {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
