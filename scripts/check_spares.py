#!/usr/bin/env python3
"""Spare cell groups of a placed or routed level, held to the plan's mix, ties and reach."""

import argparse
import re
import sys

from check_floorplan import CheckError, read_settings, tcl_words

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_lefs(paths):
    """Class, size and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": None, "inputs": [], "outputs": []}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        master["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        master["outputs"].append(pin["name"])
                pin = None
    if not masters:
        raise CheckError(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def(path):
    """Components with their places and nets with their connections, routing left out."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        items = [item.strip() for item in match.group(2).split(";") if item.strip()]
        if len(items) != int(match.group(1)):
            raise CheckError(f"{path} lists {len(items)} {name.lower()}, not {match.group(1)}")
        return items

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component: {item[:60]}")
        place = PLACEMENT.search(item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    for item in section("NETS"):
        words = item.split()
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: unparsed net: {item[:60]}")
        # Connections come before the first property, and routing after it.
        head = item.split(" + ", 1)[0].split("\n+", 1)[0]
        nets[words[1]] = CONNECTION.findall(head)
    return components, nets


def read_chains(path):
    listed = {}
    chain = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chain = words[1]
        elif chain is None:
            raise CheckError(f"{path}: a flop before the first chain line")
        else:
            listed[words[0]] = chain
    return listed


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["at"][0] + width / 2, component["at"][1] + height / 2


def read_used(path):
    """The ECO's list: used spares and freed logic cells, each with its master."""
    records = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in ("used", "freed"):
            raise CheckError(f"{path}:{number}: not 'used|freed INSTANCE MASTER': {line.strip()[:80]}")
        kind, name, master = words
        if name in records:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        records[name] = (kind, master)
    return records


def check_level(args):
    settings = read_settings(args.settings)
    try:
        prefix = settings["spare_prefix"]
        limit = float(settings["spare_distance_limit"])
        plan = tcl_words(settings["spare_members"])
    except KeyError as error:
        raise CheckError(f"{args.settings} sets no {error}")
    if not plan or len(plan) % 3:
        raise CheckError(f"{args.settings}: spare_members is not a list of name, cell and tie")
    members = {plan[index]: (plan[index + 1], plan[index + 2]) for index in range(0, len(plan), 3)}
    masters = read_lefs(args.lef)
    components, nets = read_def(args.def_file)
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        raise CheckError(f"{args.def_file}: masters without a LEF: {', '.join(unknown[:5])}")

    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # groups by name
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    groups = {}
    strays = []
    for name, component in components.items():
        match = name_pattern.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif name.startswith(prefix):
            strays.append(name)
    faults = [f"{name} is named as a spare but belongs to no group" for name in strays]
    if not groups:
        raise CheckError(f"{args.def_file} holds no cell named {prefix}N_MEMBER")
    spare_names = {name for group in groups.values() for name in group.values()}

    # the ECO's list against the layout
    # Names are matched with and without DEF escapes, since the list may come from the database.
    listed = read_used(args.used) if args.used else {}
    by_plain_name = {name.replace("\\", ""): name for name in components}
    used = {}
    freed = {}
    for name, (kind, master) in listed.items():
        found = name if name in components else by_plain_name.get(name.replace("\\", ""))
        if found is None:
            faults.append(f"{name} is listed as {kind} but is not in the layout")
        elif components[found]["master"] != master:
            faults.append(f"{name} is listed as {kind} {master} but is {components[found]['master']}")
        elif kind == "used" and found not in spare_names:
            faults.append(f"{name} is listed as used but is not a spare cell of a group")
        elif kind == "freed" and found.startswith(prefix):
            faults.append(f"{name} is listed as freed but is a spare cell")
        else:
            (used if kind == "used" else freed)[found] = master

    # completeness, ties, open outputs and fixed places
    # Each spare's departures from its untouched state are collected first. Without a list every one is a
    # fault, with a list only those of spares that it does not name.
    tie_classes = {"high": "CORE TIEHIGH", "low": "CORE TIELOW"}
    changes = {}
    complete = []
    for index in sorted(groups):
        group = groups[index]
        missing = sorted(set(members) - set(group))
        extra = sorted(set(group) - set(members))
        wrong = [f"{group[member]} is {components[group[member]]['master']}" for member in members
                 if member in group and components[group[member]]["master"] != members[member][0]]
        if missing or extra or wrong:
            details = ([f"lacks {', '.join(missing)}"] if missing else []) + \
                      ([f"has {', '.join(extra)} beyond the plan"] if extra else []) + wrong
            faults.append(f"group {index} is incomplete: {'; '.join(details)}")
            continue
        complete.append(index)
        own = set(group.values())
        for member, (master_name, tie) in members.items():
            name = group[member]
            component = components[name]
            master = masters[master_name]
            found = changes.setdefault(name, [])
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not FIXED")
            if master["class"] in tie_classes.values():
                for pin in master["outputs"]:
                    loads = [instance for instance, _ in nets.get(pin_net.get((name, pin)), []) if instance not in own]
                    if loads:
                        found.append(f"{name} ties {len(loads)} pins outside its group, such as {loads[0]}")
                continue
            flop = any(pin == "CLK" for pin in master["inputs"])
            for pin in master["inputs"]:
                net = pin_net.get((name, pin))
                drivers = [instance for instance, driver_pin in nets.get(net, []) if instance in own
                           and masters[components[instance]["master"]]["class"] == tie_classes.get(tie)]
                if drivers:
                    continue
                if flop and pin == "CLK":
                    found.append(f"spare flop {name} has its clock pin on {net or 'no net'}")
                elif flop and pin in ("SI", "SE"):
                    found.append(f"spare flop {name} has {pin} on the scan net {net or 'none'}")
                else:
                    found.append(f"{name}/{pin} is on {net or 'no net'}, not on its group's tie {tie}")
            for pin in master["outputs"]:
                net = pin_net.get((name, pin))
                loads = [f"{instance}/{load}" for instance, load in nets.get(net, []) if (instance, load) != (name, pin)]
                if loads:
                    found.append(f"{name}/{pin} drives {loads[0]}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
                elif net and args.used:
                    found.append(f"{name}/{pin} is on net {net}")

    # scan chains
    if args.chains:
        chained = read_chains(args.chains)
        for name in sorted(chained):
            if name.startswith(prefix):
                changes.setdefault(name, []).append(f"spare flop {name} is in scan chain {chained[name]}")

    # changed spares against the list
    for name, found in changes.items():
        if not found or name in used:
            continue
        if args.used:
            faults.append(f"{name} changed but is not on the used list: {found[0]}")
        else:
            faults.extend(found)

    # places against the floorplan
    # A metal-only change moves no cell, so a spare that moved or is gone fails whether it is listed or not.
    moved = []
    if args.floorplan:
        before, _ = read_def(args.floorplan)
        planned = {name: component for name, component in before.items() if name.startswith(prefix)}
        if not planned:
            raise CheckError(f"{args.floorplan} holds no spare cell")
        missing = sorted(set(planned) - set(components), key=lambda name: (len(name), name))
        added = sorted(name for name in components if name.startswith(prefix) and name not in planned)
        moved = [name for name in planned if name in components
                 and (components[name]["at"], components[name]["orient"], components[name]["master"])
                 != (planned[name]["at"], planned[name]["orient"], planned[name]["master"])]
        if missing:
            faults.append(f"{len(missing)} spare cells of the floorplan are gone, such as {missing[0]}")
        if added:
            faults.append(f"{len(added)} spare cells are not in the floorplan, such as {added[0]}")
        if moved:
            faults.append(f"{len(moved)} spare cells moved or changed since the floorplan, such as {moved[0]}")

    # listed spares that kept their ties
    for name in sorted(used, key=lambda name: (len(name), name)):
        if name in changes and not changes[name] and name not in moved:
            faults.append(f"{name} is on the used list but did not change")

    # freed cells
    # A freed cell must have every input on a tie cell's net and no load left on its outputs.
    for name in sorted(freed):
        master = masters[freed[name]]
        open_inputs = [pin for pin in master["inputs"]
                       if not any(masters[components[instance]["master"]]["class"] in tie_classes.values()
                                  for instance, _ in nets.get(pin_net.get((name, pin)), []) if instance in components)]
        if open_inputs:
            faults.append(f"{name} is listed as freed but {len(open_inputs)} of its {len(master['inputs'])} inputs are "
                          f"not tied, such as {open_inputs[0]} on {pin_net.get((name, open_inputs[0])) or 'no net'}")
        for pin in master["outputs"]:
            loads = [f"{instance}/{load}" for instance, load in nets.get(pin_net.get((name, pin)), [])
                     if (instance, load) != (name, pin)]
            if loads:
                faults.append(f"{name} is listed as freed but {pin} still drives {loads[0]}")

    # reach of every other standard cell
    # The distance runs to the nearest group that still holds a free cell other than its ties.
    open_groups = [index for index in complete
                   if any(name not in used and masters[components[name]["master"]]["class"] not in tie_classes.values()
                          for name in groups[index].values())]
    group_centres = []
    for index in open_groups:
        points = [centre(components[name], masters) for name in groups[index].values()
                  if components[name]["at"] is not None]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        group_centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    distances = []
    for name, component in components.items():
        if name.startswith(prefix) or masters[component["master"]]["class"] != "CORE":
            continue
        if component["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = centre(component, masters)
        nearest = min((abs(x - gx) + abs(y - gy) for gx, gy in group_centres), default=float("inf"))
        distances.append((nearest, name))
    distances.sort()
    measured = len(distances)
    farthest = distances[-1] if distances else (0.0, None)
    far_cells = sum(1 for distance, _ in distances if distance > limit)
    if far_cells:
        faults.append(f"{far_cells} cells lie farther than {limit:g} um from a "
                      f"{'group with a free cell' if args.used else 'complete group'}, "
                      f"the farthest {farthest[1]} at {farthest[0]:.1f} um")

    # counts by cell
    counts = {}
    used_counts = {}
    freed_counts = {}
    area = 0.0
    for index in groups:
        for name in groups[index].values():
            master = components[name]["master"]
            counts[master] = counts.get(master, 0) + 1
            width, height = masters[master]["size"]
            area += width * height
    for name, master in used.items():
        used_counts[master] = used_counts.get(master, 0) + 1
    for name, master in freed.items():
        freed_counts[master] = freed_counts.get(master, 0) + 1
    print(f"spares {args.level}: {len(groups)} groups, {sum(counts.values())} cells, {area:.1f} um2")
    print(f"  {'cell':24} {'spares':>6} {'used':>5} {'left':>6} {'freed':>6}")
    for master in sorted(set(counts) | set(freed_counts)):
        spares = counts.get(master, 0)
        taken = used_counts.get(master, 0)
        print(f"  {master:24} {spares:6} {taken:5} {spares - taken:6} {freed_counts.get(master, 0):6}")
    print(f"  {len(open_groups)} of {len(groups)} groups complete with a free cell")

    # distance figures
    if distances:
        def percentile(share):
            return distances[min(measured - 1, int(share * measured))][0]

        print(f"  distance of {measured} cells to the nearest group with a free cell: median {percentile(0.5):.1f} um, "
              f"90% {percentile(0.9):.1f} um, 99% {percentile(0.99):.1f} um, max {farthest[0]:.1f} um")
        step = limit / 5
        bins = [0] * 6
        for distance, _ in distances:
            bins[5 if distance > limit else min(int(distance / step), 4)] += 1
        labels = [f"{step * bin_index:g}-{step * (bin_index + 1):g}" for bin_index in range(5)] + [f"over {limit:g}"]
        print("  cells by distance (um): " + ", ".join(f"{label} {count}" for label, count in zip(labels, bins)))
    print(f"  farthest of {measured} cells from a group: {farthest[1]} at {farthest[0]:.1f} um")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL spares {args.level}: {len(faults)} faults, {'; '.join(faults[:3])}")
        return 1
    if args.used:
        left = sum(counts.values()) - len(used)
        print(f"PASS spares {args.level}: {len(used)} used and {len(freed)} freed as listed, {left} spares "
              f"left, every one of {measured} cells within {farthest[0]:.1f} um of one of {len(open_groups)} groups "
              f"with a free cell (limit {limit:g} um)")
    else:
        print(f"PASS spares {args.level}: {len(complete)} complete groups of {len(members)} cells, {area:.1f} um2, "
              f"every one of {measured} cells within {farthest[0]:.1f} um of a group (limit {limit:g} um)")
    return 0


def plant(args):
    """A copy of a DEF with one fault: a group removed, a member removed, a spare flop on a chain, or a spare
    connected as an ECO would use it."""
    text = open(args.def_file).read()
    prefix = args.prefix
    group = f"{prefix}{args.group}_"
    if not re.search(rf"^\s+- {re.escape(group)}\w+ ", text, re.M):
        raise CheckError(f"{args.def_file} has no group {args.group}")

    def drop_components(names):
        nonlocal text
        match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        items = [item for item in match.group(2).split(";") if item.strip()]
        kept = [item for item in items if not names(item.split()[1])]
        body = ";".join(kept) + ";\n"
        text = text[:match.start()] + f"COMPONENTS {len(kept)} ;\n" + body + text[match.end(2):]

    def detach(pins):
        nonlocal text
        for instance, pin in pins:
            text = text.replace(f"( {instance} {pin} ) ", "", 1)

    if args.fault == "group":
        doomed = re.findall(rf"^\s+- ({re.escape(group)}\w+) ", text, re.M)
        drop_components(lambda name: name.startswith(group))
        for name in doomed:
            text = re.sub(rf"\( {re.escape(name)} \w+ \) ?", "", text)
    elif args.fault == "member":
        name = f"{group}{args.member}"
        drop_components(lambda item: item == name)
        text = re.sub(rf"\( {re.escape(name)} \w+ \) ?", "", text)
    elif args.fault == "chain":
        # The flop's clock joins a functional flop's clock net and its scan input follows that flop.
        flop = f"{group}flop"
        other = re.search(rf"^\s+- ((?!{re.escape(prefix)})\S+) SDFH\w+ ", text, re.M)
        if not other:
            raise CheckError(f"{args.def_file} has no functional scan flop to copy a clock from")
        host = other.group(1)
        nets_text = text.split("\nNETS", 1)[1]
        clock_net = re.search(rf"^\s+- (\S+) [^;]*?\( {re.escape(host)} CLK \)", nets_text, re.M | re.S)
        scan_net = re.search(rf"^\s+- (\S+) [^;]*?\( {re.escape(host)} QN \)", nets_text, re.M | re.S)
        if not clock_net or not scan_net:
            raise CheckError(f"{host} has no clock or output net to copy")
        detach([(flop, "CLK"), (flop, "SI")])
        for net, pin in ((clock_net.group(1), "CLK"), (scan_net.group(1), "SI")):
            text = re.sub(rf"^(\s+- {re.escape(net)} )", rf"\1( {flop} {pin} ) ", text, count=1, flags=re.M)
    elif args.fault == "use":
        # One input leaves the tie net for a functional NAND2's output net, and the output gets a net of its own.
        name = f"{group}{args.member}"
        nets_start = text.index("\nNETS ")
        tied = re.search(rf"\( {re.escape(name)} (\w+) \)\s?", text[nets_start:])
        other = re.search(rf"^\s+- ((?!{re.escape(prefix)})\S+) NAND2x\w+ ", text, re.M)
        if not tied or not other:
            raise CheckError(f"{args.def_file} has no tied input of {name} or no functional NAND2")
        host = other.group(1)
        logic_net = re.search(rf"^\s+- (\S+) [^;]*?\( {re.escape(host)} Y \)", text[nets_start:], re.M | re.S)
        if not logic_net:
            raise CheckError(f"{host} has no output net to join")
        text = text[:nets_start] + text[nets_start:].replace(tied.group(0), "", 1)
        text = re.sub(rf"^(\s+- {re.escape(logic_net.group(1))} )", rf"\1( {name} {tied.group(1)} ) ",
                      text, count=1, flags=re.M)
        count = re.search(r"^NETS (\d+) ;", text, re.M)
        text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():]
        text = text.replace("\nEND NETS", f"\n    - {name}_output ( {name} {args.output_pin} ) ;\nEND NETS", 1)
    open(args.out, "w").write(text)
    print(f"wrote {args.out}: {args.fault} fault in group {args.group}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("check", help="check one level's layout")
    level.add_argument("--level", required=True)
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--settings", required=True)
    level.add_argument("--lef", nargs="+", required=True)
    level.add_argument("--floorplan", help="DEF of the floorplan whose spare places must stand")
    level.add_argument("--chains", help="scan chain list that must hold no spare")
    level.add_argument("--used", help="the ECO's list of used spares and freed cells, one 'used|freed INSTANCE MASTER' a line")
    fault = commands.add_parser("plant", help="write a copy of a DEF with one spare fault, for the self test")
    fault.add_argument("--def", dest="def_file", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--fault", choices=("group", "member", "chain", "use"), required=True)
    fault.add_argument("--group", type=int, default=0)
    fault.add_argument("--member", default="nand0")
    fault.add_argument("--output-pin", default="Y", help="output pin of the member that the use fault connects")
    fault.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    try:
        return check_level(args) if args.command == "check" else plant(args)
    except (OSError, ValueError, IndexError, CheckError) as error:
        label = f"spares {args.level}" if args.command == "check" else "spares plant"
        print(f"FAIL {label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
