#!/usr/bin/env python3
"""Hold a placed or routed top and its settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from check_floorplan import CheckError, component_box, lef_sizes, overlap, read_def, read_settings, tcl_words

WEST_PORTS = ("msg_", "vrd_")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# targets of the specification (Floorplan), which the settings must keep
OUTLINE_RATIO = 1.40
OUTLINE_TOLERANCE = 0.05
MAX_CHANNEL = 12.0
TOP_LAYER = 7

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER)\b")
PLACEMENT_FULL = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) (?:N|S|E|W|FN|FS|FE|FW)\b")
SHAPE = re.compile(r"\+ LAYER\b")
SHAPE_FULL = re.compile(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)")


def metal(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def read_west_pins(path):
    pins = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            pins.append(line)
    if not pins:
        raise CheckError(f"{path} lists no pins")
    return pins


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                raise CheckError(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            chains.append({"id": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
        elif len(words) != 1:
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()[:100]}")
        elif chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise CheckError(f"flop listed before any chain in {path}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def check_syntax(text, path):
    """Refuse a DEF whose sections hold another count of items than they declare, or an item that the
    reader would skip or take as unplaced."""
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        items = [item.strip() for item in match.group(2).split(";") if item.strip()]
        bad = next((item for item in items if not re.match(r"- \S+", item)), None)
        if bad is not None:
            raise CheckError(f"unparsed line in the {name} of {path}: {bad.splitlines()[0][:100]}")
        if len(items) != int(match.group(1)):
            raise CheckError(f"{path} declares {match.group(1)} {name} and holds {len(items)}")
        if name == "NETS":
            continue
        for item in items:
            placed = len(PLACEMENT.findall(item)) == len(PLACEMENT_FULL.findall(item))
            shaped = len(SHAPE.findall(item)) == len(SHAPE_FULL.findall(item))
            named = name == "PINS" or re.match(r"- \S+ \S+", item)
            if not (placed and shaped and named):
                raise CheckError(f"unparsed line in the {name} of {path}: {item.splitlines()[0][:100]}")


def pin_centre(pin):
    """Centre of a pin's first shape in microns, for pins placed in orientation N."""
    if not pin["at"] or not pin["layers"] or pin["orient"] != "N":
        return None
    layer, x1, y1, x2, y2 = pin["layers"][0]
    x, y = pin["at"]
    scale = pin["scale"]
    return layer, (x + (int(x1) + int(x2)) / 2) / scale, (y + (int(y1) + int(y2)) / 2) / scale


def judge(args, check):
    settings = read_settings(args.settings)
    macro_masters = tcl_words(settings["macro_masters"])
    lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "SL")]
    lefs += [os.path.join(args.platform, "lef", f"{master}.lef") for master in macro_masters] + [args.slice_lef]
    sizes = lef_sizes(lefs)
    text = open(args.def_file).read()
    check_syntax(text, args.def_file)
    design = read_def(args.def_file)
    west_order = read_west_pins(args.west_pins)
    chains = read_chains(args.chains)
    max_channel = float(settings["max_channel_width"])
    unknown = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    if unknown:
        raise CheckError(f"masters without a LEF size: {', '.join(unknown[:5])}")

    components = design["components"]
    unplaced = [name for name, component in components.items() if component["at"] is None]
    check("placed", not unplaced, f"{len(components)} instances in {args.def_file}, {len(unplaced)} unplaced")

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check("outline", abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE,
          f"die {width:.3f} x {height:.3f} um, {ratio:.2f}:1, target {OUTLINE_RATIO:.2f}:1 within {OUTLINE_TOLERANCE}")

    # slices in two columns, the east one mirrored
    slices = {name: c for name, c in components.items() if c["master"] == "verifier_slice" and c["at"]}
    if len(slices) != 4:
        raise CheckError(f"{len(slices)} placed verifier_slice instances")
    boxes = {name: component_box(c, sizes) for name, c in slices.items()}
    west_x = min(box[0] for box in boxes.values())
    columns = {name: ("west" if box[0] == west_x else "east") for name, box in boxes.items()}
    faults = []
    for name, column in sorted(columns.items()):
        wanted = "N" if column == "west" else "FN"
        if slices[name]["orient"] != wanted:
            faults.append(f"{name} in the {column} column is {ORIENTS.get(slices[name]['orient'], slices[name]['orient'])}")
    if sorted(columns.values()) != ["east", "east", "west", "west"]:
        faults.append(f"columns {columns}")
    check("slice orientation", not faults, "; ".join(faults) or "west column R0, east column MY, pins facing the spine")

    # plain channels between the north and south slice of a column
    spine = (max(box[2] for name, box in boxes.items() if columns[name] == "west"),
             min(box[0] for name, box in boxes.items() if columns[name] == "east"))
    faults = []
    if max_channel > MAX_CHANNEL:
        faults.append(f"the settings allow {max_channel} um, the specification {MAX_CHANNEL}")
    widths = []
    for column in ("west", "east"):
        south, north = sorted((boxes[name] for name in boxes if columns[name] == column), key=lambda box: box[1])
        gap = north[1] - south[3]
        widths.append(gap)
        if gap > max_channel + 1e-6 or gap < 0:
            faults.append(f"{column} channel {gap:.2f} um")
        intruders = [name for name, c in components.items()
                     if c["at"] and name not in slices and c["master"] not in macro_masters
                     and south[0] <= c["at"][0] < south[2] and south[3] <= c["at"][1] < north[1]]
        if intruders:
            faults.append(f"{len(intruders)} cells in the {column} channel, such as {intruders[0]}")
    check("channels", not faults,
          "; ".join(faults) or f"{min(widths):.2f} to {max(widths):.2f} um, at most {max_channel}, no cells")

    # schema copies on the spine's centre line, each facing the slice it serves
    copies = {name: c for name, c in components.items() if c["master"] in macro_masters and c["at"]}
    faults = []
    if len(copies) != 4:
        faults.append(f"{len(copies)} schema copies")
    copy_x = {c["at"][0] for c in copies.values()}
    if len(copy_x) != 1:
        faults.append(f"copies at x {sorted(copy_x)}")
    for name, c in sorted(copies.items()):
        box = component_box(c, sizes)
        centre = (box[0] + box[2]) / 2
        if abs(centre - (spine[0] + spine[1]) / 2) > 1.0:
            faults.append(f"{name} centred at x {centre:.2f} um, off the spine's centre line at "
                          f"{(spine[0] + spine[1]) / 2:.2f} um")
        index = re.search(r"g_schema\\?\[(\d+)\\?\]", name)
        served = f"u_slice{index.group(1)}" if index else None
        if served not in boxes:
            faults.append(f"{name} serves no slice by its index")
            continue
        facing = "west" if c["orient"] == "N" else "east" if c["orient"] == "FN" else None
        target = boxes[served]
        if facing != columns[served]:
            faults.append(f"{name} is {ORIENTS.get(c['orient'], c['orient'])}, pins away from {served}")
        if min(box[3], target[3]) - max(box[1], target[1]) <= 0:
            faults.append(f"{name} does not stand beside {served}")
    check("copy placement", not faults, "; ".join(faults) or "four copies on the centre line, R0 or MY, each facing its slice")

    # keep-outs: no cell within the slice keep-out or a copy's halo
    slice_keep_out = float(settings["slice_keep_out"])
    halo_x, halo_y = float(settings["copy_halo_x"]), float(settings["copy_halo_y"])
    keep_outs = [(name, (box[0] - slice_keep_out, box[1] - slice_keep_out, box[2] + slice_keep_out,
                         box[3] + slice_keep_out)) for name, box in boxes.items()]
    keep_outs += [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                  for name, box in ((name, component_box(c, sizes)) for name, c in copies.items())]
    intruders = []
    for name, c in components.items():
        if name in slices or name in copies or not c["at"]:
            continue
        box = component_box(c, sizes)
        owner = next((owner for owner, keep_out in keep_outs if min(overlap(box, keep_out)) > 1e-3), None)
        if owner:
            intruders.append(f"{name} at ({c['at'][0]:.3f}, {c['at'][1]:.3f}) by {owner}")
    check("keep-outs", not intruders,
          f"{len(intruders)} inside, such as {intruders[0]}" if intruders else
          f"{slice_keep_out} um around each slice and {halo_x} x {halo_y} um around each copy clear")

    # pins: ingress and verdict on the west edge in the handed-off order, the rest on the north edge
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    west = []
    for name, pin in signal_pins.items():
        shape = pin_centre(pin)
        if shape is None:
            faults.append(f"{name} unplaced")
            continue
        layer, x, y = shape
        on_west = name.startswith(WEST_PORTS)
        if on_west and not (x <= die[0] + 0.5 and layer == settings["west_pin_layer"]):
            faults.append(f"{name} not on the west edge on {settings['west_pin_layer']}")
        if not on_west and not (y >= die[3] - 0.5 and layer == settings["north_pin_layer"]):
            faults.append(f"{name} not on the north edge on {settings['north_pin_layer']}")
        if on_west:
            west.append((y, name))
        if name in ("clk", "axi_clk") and not spine[0] < x < spine[1]:
            faults.append(f"{name} at x {x:.2f}, not over the spine")
    check("pin sides", not faults, "; ".join(faults[:5]) or
          f"{len(west)} west, {len(signal_pins) - len(west)} north, clocks over the spine")
    north_to_south = [name for _, name in sorted(west, reverse=True)]
    mismatch = next((index for index, (a, b) in enumerate(zip(north_to_south, west_order)) if a != b), None)
    check("west order", mismatch is None and len(north_to_south) == len(west_order),
          f"{len(west_order)} pins north to south as handed off" if mismatch is None and len(north_to_south) == len(west_order)
          else f"position {mismatch}: {north_to_south[mismatch]} where {west_order[mismatch]} belongs" if mismatch is not None
          else f"{len(north_to_south)} west pins against {len(west_order)} in the order file")

    # routing layers: signals and clocks M1 to M7, M8 and M9 for supply only
    top = metal(settings["top_routing_layer"])
    layer_tops = [metal(settings[key].split("-")[-1]) for key in ("signal_layers", "clock_layers")]
    signal_layers = set()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if nets:
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(1)))
    signal_layers.update(layer for pin in signal_pins.values() for layer, *_ in pin["layers"])
    above = sorted(layer for layer in signal_layers if metal(layer) > TOP_LAYER)
    check("routing layers", top <= TOP_LAYER and max(layer_tops) <= TOP_LAYER and not above,
          f"routing to M{top}, signals to M{layer_tops[0]}, clocks to M{layer_tops[1]} in the settings, wires on "
          f"{', '.join(sorted(signal_layers, key=metal)) or 'none yet'}"
          + (f"; signal wires above M{TOP_LAYER}: {', '.join(above)}" if above else ""))

    # scan chains: each from its scan_in to its scan_out, clk and axi_clk registers apart
    pin_net = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in ("Y", "QN", "GCLK"):
                drivers[net] = (instance, pin)
    # A port drives its net only where no cell does, which tells inputs from outputs.
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                drivers.setdefault(net, (instance, pin))

    def through_buffers(net):
        for _ in range(64):
            driver = drivers.get(net)
            if not driver or driver[1] != "Y" or not components.get(driver[0], {}).get("master", "").startswith(("BUF", "HB")):
                return net
            net = pin_net.get((driver[0], "A"))
        return net

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = components.get(instance, {}).get("master", "")
            if master.startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            elif master.startswith(("BUF", "CKINV", "INV", "HB")):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    groups = tcl_words(settings["scan_chain_groups"])
    clock_of_chain = {int(chain): clock for clock, ids in zip(groups[0::2], groups[1::2]) for chain in tcl_words(ids)}
    excluded = tcl_words(settings.get("scan_exclude", ""))
    faults = []
    if sorted(chain["id"] for chain in chains) != sorted(clock_of_chain):
        faults.append(f"chains {sorted(chain['id'] for chain in chains)}, settings {sorted(clock_of_chain)}")
    listed = set()
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            faults.append(f"chain {chain['id']} lists {len(flops)} of {chain['length']} flops")
            continue
        listed.update(flops)
        if through_buffers(pin_net.get((flops[0], "SI"))) != pin_net.get(("PIN", chain["in"])):
            faults.append(f"chain {chain['id']} does not start at {chain['in']}")
        for previous, flop in zip(flops, flops[1:]):
            if through_buffers(pin_net.get((flop, "SI"))) != pin_net.get((previous, "QN")):
                faults.append(f"chain {chain['id']} breaks at {flop}")
                break
        if through_buffers(pin_net.get(("PIN", chain["out"]))) != pin_net.get((flops[-1], "QN")):
            faults.append(f"chain {chain['id']} does not end at {chain['out']}")
        strangers = [flop for flop in flops if clock_port(flop) != clock_of_chain.get(chain["id"])]
        if strangers:
            faults.append(f"chain {chain['id']} holds {len(strangers)} flops not on "
                          f"{clock_of_chain.get(chain['id'])}, such as {strangers[0]} on {clock_port(strangers[0])}")
        kept_out = [flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded)]
        if kept_out:
            faults.append(f"chain {chain['id']} holds the synchronizer flop {kept_out[0]}")
    # Spare flops stay out of the chains, and check_spares.py counts them.
    spare_prefix = settings.get("spare_prefix", "")
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")
                  and not (spare_prefix and name.startswith(spare_prefix))}
    if scan_flops - listed:
        faults.append(f"{len(scan_flops - listed)} scan flops in no chain")
    if listed - scan_flops:
        faults.append(f"{len(listed - scan_flops)} listed flops are not scan flops")
    lengths = [chain["length"] for chain in chains]
    check("scan chains", not faults, "; ".join(faults[:5]) if faults else
          f"{len(listed)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, each clock on its own chains")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--west-pins", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    # An input that cannot be read or parsed fails the whole check, whatever was judged before it.
    try:
        judge(args, check)
    except KeyError as error:
        print(f"FAIL  inputs: no {error} in {args.settings} or {args.def_file}")
        return 1
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} of {len(results)} checks passed on {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
