#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}

# targets of the specification (Floorplan, Scan), which the settings must keep
TARGET_UTILIZATION = 53.0
TOP_LAYER = "M5"
CHAINS = 8


class CheckError(Exception):
    pass


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise CheckError("unbalanced braces in a setting")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    text = open(path).read()
    settings = {}
    pattern = re.compile(r"^set (\w+) ", re.M)
    for match in pattern.finditer(text):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers": set()}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return [item for item in match.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
        }

    for item in section("PINS"):
        words = item.split()
        use = re.search(r"\+ USE (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["pins"][words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "scale": scale,
        }
        design["layers"].update(layer for layer, *_ in layers)

    for item in section("NETS"):
        words = item.split()
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", item)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))

    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special.group(1)))
    return design


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_box(pin):
    """The pin's first shape in die coordinates (only N placements are used here)."""
    if not pin["at"] or not pin["layers"] or pin["orient"] != "N":
        return None
    layer, x1, y1, x2, y2 = pin["layers"][0]
    x, y = pin["at"]
    scale = pin["scale"]
    return layer, ((x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)


def overlap(box_a, box_b):
    return min(box_a[2], box_b[2]) - max(box_a[0], box_b[0]), min(box_a[3], box_b[3]) - max(box_a[1], box_b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    try:
        settings = read_settings(args.settings)
        macro_masters = tcl_words(settings["macro_masters"])
        lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "SL")]
        lefs += [os.path.join(args.platform, "lef", f"{master}.lef") for master in macro_masters]
        sizes = lef_sizes(lefs)
        design = read_def(args.def_file)
    except (OSError, KeyError, CheckError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(sizes))
    if unknown:
        print(f"FAIL  inputs: masters without a LEF size: {', '.join(unknown[:5])}")
        return 1
    unplaced = [name for name, c in components.items() if c["at"] is None]
    check("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")
    if unplaced:
        components = {name: c for name, c in components.items() if c["at"] is not None}

    # outline
    die = design["die"]
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    check("outline", abs(die[2] - die[0] - width) < 1e-3 and abs(die[3] - die[1] - height) < 1e-3,
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings {width} x {height}")
    if not design["rows"]:
        print("FAIL  inputs: the DEF has no rows")
        return 1
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization of cells, taps and macros over the core
    macros = {name: c for name, c in components.items() if c["master"] in macro_masters}
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    utilization = 100.0 * used / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check("utilization", target == TARGET_UTILIZATION and abs(utilization - target) <= tolerance,
          f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
          f"target {target} +- {tolerance} in the settings, {TARGET_UTILIZATION} in the specification")

    # macros
    counts = {master: sum(1 for c in macros.values() if c["master"] == master) for master in macro_masters}
    check("macro count", counts == {"fakeram_256x128": 4, "fakeram_32x46": 2}, f"{counts}")
    bad_orient = [f"{name} {ORIENTS.get(c['orient'], c['orient'])}" for name, c in macros.items()
                  if c["orient"] not in ("N", "FN")]
    check("macro orientation", not bad_orient, "all R0 or MY" if not bad_orient else "; ".join(bad_orient))
    boxes = {name: component_box(c, sizes) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 0.03 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 0.03]
    names = sorted(boxes)
    overlapping = [f"{a} and {b}" for index, a in enumerate(names) for b in names[index + 1:]
                   if min(overlap(boxes[a], boxes[b])) > 1e-3]
    check("macros legal", not outside and not overlapping,
          "; ".join([f"outside the core: {name}" for name in outside] + overlapping) or "inside the core, none overlapping")

    pairs = {}
    for name, c in macros.items():
        walker = re.search(r"walker[^0-9.]{0,2}([0-9]+)", name)
        if c["master"] == "fakeram_256x128" and walker:
            pairs.setdefault(walker.group(1), []).append(name)
    channel = float(settings["pair_channel"])
    faults = []
    for walker, names in sorted(pairs.items()):
        if len(names) != 2:
            faults.append(f"walker {walker} has {len(names)} buffer macros")
            continue
        west, east = sorted(names, key=lambda name: boxes[name][0])
        gap = boxes[east][0] - boxes[west][2]
        if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N":
            faults.append(f"walker {walker}: pins do not face each other")
        if abs(gap - channel) > 1.0:
            faults.append(f"walker {walker}: channel {gap:.2f} um")
    check("buffer pairs", not faults and len(pairs) == 2,
          "; ".join(faults) or f"{len(pairs)} pairs with pins facing across {channel} um")

    # keep-outs: no cell inside a macro's halo
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for name, c in components.items():
        if name in macros:
            continue
        box = component_box(c, sizes)
        for keep_out in keep_outs:
            dx, dy = overlap(box, keep_out)
            if dx > 1e-3 and dy > 1e-3:
                intruders.append(name)
                break
    check("macro keep-outs", not intruders,
          f"{len(intruders)} cells inside a halo, such as {intruders[0]}" if intruders else
          f"halo {halo_x} x {halo_y} um clear")

    # density of the bands and the east strip
    ram_boxes = [boxes[name] for name, c in macros.items() if c["master"] == "fakeram_256x128"]
    if ram_boxes:
        row_east = max(box[2] for box in ram_boxes)
        regions = {
            "south band": ((core[0], core[1], row_east, min(box[1] for box in ram_boxes) - halo_y),
                           float(settings["band_max_density"])),
            "north band": ((core[0], max(box[3] for box in ram_boxes) + halo_y, row_east, core[3]),
                           float(settings["band_max_density"])),
            "east strip": ((row_east, core[1], core[2], core[3]), float(settings["east_max_density"])),
        }
        # The caps steer global placement. Repair and legalizing may add a few points.
        margin = 10.0
        for label, (region, cap) in regions.items():
            free = (region[2] - region[0]) * (region[3] - region[1])
            cell_area = 0.0
            for name, c in components.items():
                dx, dy = overlap(component_box(c, sizes), region)
                if dx > 0 and dy > 0:
                    if name in macros:
                        free -= dx * dy
                    else:
                        cell_area += dx * dy
            density = 100.0 * cell_area / free
            check(f"{label} density", density <= cap + margin, f"{density:.1f}% against a cap of {cap}%")

    # pins
    groups = tcl_words(settings["pin_groups"])
    expected = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    by_base = {}
    for name in signal_pins:
        match = re.fullmatch(r"([A-Za-z_0-9]+)(?:\[(\d+)\])?", name)
        base, bit = (match.group(1), int(match.group(2) or -1)) if match else (name, -1)
        by_base.setdefault(base, []).append((bit, name))
    for group_bases in groups[1::2]:
        for base in tcl_words(group_bases):
            expected += [name for _, name in sorted(by_base.pop(base, []))]
    check("pin groups", not by_base, "every port is in a group" if not by_base else f"ungrouped: {sorted(by_base)}")
    layer = settings["pin_layer"]
    edge_faults = []
    placed = []
    for name, pin in signal_pins.items():
        shape = pin_box(pin)
        if shape is None:
            edge_faults.append(f"{name} unplaced")
            continue
        pin_layer, box = shape
        if pin_layer != layer or abs(box[2] - die[2]) > 1e-3:
            edge_faults.append(f"{name} on {pin_layer} at x {box[2]:.3f}")
        placed.append(((box[1] + box[3]) / 2, name))
    check("pin side", not edge_faults,
          f"{len(signal_pins)} pins on the east edge on {layer}" if not edge_faults else "; ".join(edge_faults[:5]))
    north_to_south = [name for _, name in sorted(placed, reverse=True)]
    mismatch = next((index for index, (a, b) in enumerate(zip(north_to_south, expected)) if a != b), None)
    check("pin order", mismatch is None and len(north_to_south) == len(expected),
          "north to south as the groups give" if mismatch is None else
          f"position {mismatch}: {north_to_south[mismatch]} where {expected[mismatch]} belongs")
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    strap_layer = settings["strap_layer"]
    check("supply pins", {"VDD", "VSS"} <= set(supply) and
          all(shape[0] == strap_layer for pin in supply.values() for shape in pin["layers"]),
          f"{sorted(supply)} on {strap_layer}")

    # routing layers
    top = settings["top_routing_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    metal = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else 0
    above = sorted(name for name in design["layers"] if metal(name) > metal(top))
    check("routing layers", top == TOP_LAYER and signal_top == top and clock_top == top and not above,
          f"used above {top}: {above}" if above else
          f"signals to {signal_top}, clocks to {clock_top}, nothing above {top}, {TOP_LAYER} in the specification")

    # scan chains
    try:
        chains = []
        for line in open(args.chains):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"id": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    except (OSError, IndexError, ValueError) as error:
        check("scan chains", False, f"chain list unreadable: {error}")
        chains = None
    if chains is not None:
        group_ids = tcl_words(settings["scan_chain_groups"])
        wanted = sorted(int(chain) for ids in group_ids[1::2] for chain in tcl_words(ids))
        ids = sorted(chain["id"] for chain in chains)
        check("chain count", ids == wanted and len(ids) == CHAINS,
              f"chains {ids}, settings {wanted}, {CHAINS} in the specification")

        pin_net = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                pin_net[(instance, pin)] = net
        drivers = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance != "PIN" and pin in ("Y", "QN"):
                    drivers[net] = (instance, pin)

        def source(net):
            """The net behind any buffers that repair put on a scan wire."""
            for _ in range(64):
                driver = drivers.get(net)
                if not driver or driver[1] != "Y" or not components.get(driver[0], {}).get("master", "").startswith(("BUF", "HB")):
                    return net
                net = pin_net.get((driver[0], "A"))
            return net

        faults = []
        listed = set()
        for chain in chains:
            flops = chain["flops"]
            if len(flops) != chain["length"] or not flops:
                faults.append(f"chain {chain['id']} lists {len(flops)} of {chain['length']} flops")
                continue
            listed.update(flops)
            if source(pin_net.get((flops[0], "SI"))) != pin_net.get(("PIN", chain["in"])):
                faults.append(f"chain {chain['id']} does not start at {chain['in']}")
            for previous, flop in zip(flops, flops[1:]):
                if pin_net.get((flop, "SI")) is None or source(pin_net.get((flop, "SI"))) != pin_net.get((previous, "QN")):
                    faults.append(f"chain {chain['id']} breaks at {flop}")
                    break
            if source(pin_net.get(("PIN", chain["out"]))) != pin_net.get((flops[-1], "QN")):
                faults.append(f"chain {chain['id']} does not end at {chain['out']}")
        # Spare flops stay out of the chains, and check_spares.py counts them.
        spare_prefix = settings.get("spare_prefix", "")
        scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")
                      and not (spare_prefix and name.startswith(spare_prefix))}
        plain = sorted(name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"]))
        excluded = tcl_words(settings.get("scan_exclude", ""))
        plain = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
        if scan_flops - listed:
            faults.append(f"{len(scan_flops - listed)} scan flops in no chain")
        if listed - scan_flops:
            faults.append(f"{len(listed - scan_flops)} listed flops are not scan flops")
        if plain:
            faults.append(f"{len(plain)} flops not swapped, such as {plain[0]}")
        lengths = [chain["length"] for chain in chains]
        check("scan chains", not faults,
              "; ".join(faults[:5]) if faults else
              f"{len(listed)} flops, {min(lengths)} to {max(lengths)} a chain, each from its scan_in to its scan_out")

    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
