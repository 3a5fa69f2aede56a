#!/usr/bin/env python3
"""Table of the slice port budgets and the margins that flat timing left on them at each placement."""

import argparse
import csv
import os
import re
import sys

from flat_timing import CheckError, read_budgets

PORTS_HEADER = ["instance", "port", "dir", "setup", "hold", "budget", "setup_m", "hold_m"]


def read_groups(path):
    """Port group of each slice port name, from the pin_groups list of the slice settings."""
    text = open(path).read()
    match = re.search(r"^set pin_groups \{", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path} has no pin_groups list")
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    if depth:
        raise CheckError(f"{path}: pin_groups list does not close")
    body = text[match.end():position - 1]
    groups = {}
    for group, names in re.findall(r"(\w+)\s*\{([^{}]*)\}", body):
        for name in names.split():
            groups[name] = group
    leftover = re.sub(r"(\w+)\s*\{([^{}]*)\}", "", body).strip()
    if leftover or not groups:
        raise CheckError(f"{path}: unparsed pin_groups entry: {leftover or 'none found'}")
    return groups


def margin(word, path, number):
    if word == "-":
        return None
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{path}:{number}: unparsed margin {word}")


def read_ports(path, instances):
    """{(instance, port): (direction, setup margin, hold margin)} from one session's port table."""
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1].split()[:8] != PORTS_HEADER:
        raise CheckError(f"{path}: not a port table of the flat check")
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if len(words) < 8 or words[2] not in ("input", "output") or words[0] not in instances:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        rows[(words[0], words[1])] = (words[2], margin(words[6], path, number), margin(words[7], path, number))
    return rows


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def span(values):
    values = sorted(set(values))
    return f"{values[0]:.1f}" if len(values) == 1 else f"{values[0]:.1f} to {values[-1]:.1f}"


def number(value):
    return "-" if value is None else f"{value:.1f}"


def rst_table(lines, header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="work folder of the flat check")
    parser.add_argument("--settings", default="flow/slice/settings.tcl")
    parser.add_argument("--block-design", default="verifier_slice")
    parser.add_argument("--instances", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--runs", required=True, help="the layout runs that the flat check read")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        if not args.runs.strip() or not args.commit.strip():
            raise CheckError("the runs and the commit of the measured layout must be named")
        needed = [args.settings]
        needed += [os.path.join(args.flat, f"{args.block_design}.{mode}.budgets.sdc") for mode in args.modes]
        needed += [os.path.join(args.flat, f"{mode}_{corner}_ports.txt")
                   for mode in args.modes for corner in args.corners]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")

        groups = read_groups(args.settings)
        budgets = {}
        periods = {}
        for mode in args.modes:
            budgets[mode], periods[mode], _ = read_budgets(
                os.path.join(args.flat, f"{args.block_design}.{mode}.budgets.sdc"), args.clock)
        sessions = {(mode, corner): read_ports(os.path.join(args.flat, f"{mode}_{corner}_ports.txt"),
                                               args.instances)
                    for mode in args.modes for corner in args.corners}

        ports = sorted({port for rows in sessions.values() for _, port in rows},
                       key=lambda port: (bus_name(port), bit_index(port)))
        table = []
        for port in ports:
            group = groups.get(bus_name(port))
            if group is None:
                raise CheckError(f"{port} is in no pin group of {args.settings}")
            row = {"port": port, "group": group, "direction": None, "budgets": {}, "margins": {}, "worst": None}
            for mode in args.modes:
                budget = budgets[mode].get(port)
                if budget is not None:
                    row["budgets"][mode] = (budget["max"], periods[mode] - budget["max"], budget["min"])
            for (mode, corner), rows in sessions.items():
                for instance in args.instances:
                    entry = rows.get((instance, port))
                    if entry is None:
                        raise CheckError(f"{mode}_{corner}_ports.txt has no line for {instance}/{port}")
                    direction, setup, hold = entry
                    if row["direction"] not in (None, direction):
                        raise CheckError(f"{port} is an {row['direction']} in one table and an {direction} in another")
                    row["direction"] = direction
                    key = (instance, corner)
                    for side, value in (("setup", setup), ("hold", hold)):
                        if value is None:
                            continue
                        if key not in row["margins"] or value < row["margins"][key]:
                            row["margins"][key] = value
                        if row["worst"] is None or value < row["worst"][0]:
                            row["worst"] = (value, f"{instance} {mode} {corner} {side}")
            table.append(row)
    except (OSError, CheckError) as error:
        print(f"FAIL budget table: {error}")
        return 1

    origin = f"flat timing of {args.runs}, commit {args.commit}"
    keys = [(instance, corner) for instance in args.instances for corner in args.corners]
    with open(args.csv, "w", newline="") as out:
        out.write(f"# written by scripts/budget_table.py from {origin}\n")
        writer = csv.writer(out)
        header = ["port", "group", "direction"]
        for mode in args.modes:
            header += [f"{mode}_outside_ps", f"{mode}_inside_ps", f"{mode}_min_ps"]
        header += [f"margin_{instance}_{corner}_ps" for instance, corner in keys] + ["worst_at"]
        writer.writerow(header)
        for row in table:
            cells = [row["port"], row["group"], row["direction"]]
            for mode in args.modes:
                cells += [number(value) for value in row["budgets"].get(mode, (None, None, None))]
            cells += [number(row["margins"].get(key)) for key in keys]
            cells.append(row["worst"][1] if row["worst"] else "not timed")
            writer.writerow(cells)

    # One line a port in the document, with the bits of a bus together.
    buses = {}
    for row in table:
        buses.setdefault(bus_name(row["port"]), []).append(row)
    budget_rows = []
    margin_rows = []
    for name, bits in buses.items():
        label = f"``{name}[{len(bits) - 1}:0]``" if len(bits) > 1 else f"``{name}``"
        cells = [label, bits[0]["group"], bits[0]["direction"]]
        for mode in args.modes:
            for part in range(3):
                values = [bit["budgets"][mode][part] for bit in bits if mode in bit["budgets"]]
                cells.append(span(values) if values else "none")
        budget_rows.append(cells)
        cells = [label]
        for key in keys:
            values = [bit["margins"][key] for bit in bits if key in bit["margins"]]
            cells.append(number(min(values)) if values else "not timed")
        margin_rows.append(cells)

    title = "Salado-MV slice port budgets"
    lines = [
        ".. Generated by scripts/budget_table.py (make budget-table) from the flat check's port tables.",
        "   Edit the generator or the constraints, not this file.",
        "",
        title,
        "=" * len(title),
        "",
        "Every port of ``verifier_slice`` but the scan ports is registered on both sides of the boundary,",
        "and the slice's own constraints give each port a share of the period outside the slice (80% for",
        "the scan ports in mission mode, which meet no top register). The slice signs off its inside",
        "paths against these shares, and the top must deliver every input and take every output within them",
        "at all four placements. The first table gives the budgets as the slice constraints set them, in ps.",
        "For an input the outside share is the latest arrival past the mean clock edge of the slice's",
        "registers, and the minimum is the earliest. For an output the outside share is what the top's wires",
        "and capture register may take, and a minimum of -40.0 means that the output holds its value for",
        "40 ps past the mean edge. The inside share is the period less the outside one.",
        "",
    ]
    header = ["port", "group", "direction"]
    for mode in args.modes:
        header += [f"{mode} outside", f"{mode} inside", f"{mode} minimum"]
    rst_table(lines, header, budget_rows)
    lines += [
        "Margins",
        "-------",
        "",
        "The second table gives the worst margin left on any bit of each port, setup or hold, over both",
        "modes, at each slice instance and corner, in ps. A negative margin would mean that the top took",
        "more than its share.",
        "",
        f"The margins come from {origin} (``make check-flat``).",
        "Ports shown as not timed carry no path in either mode, such as the clock and the scan controls",
        "that case analysis holds.",
        "",
    ]
    rst_table(lines, ["port"] + [f"{instance} {corner}" for instance, corner in keys], margin_rows)
    worst = min((row["worst"] for row in table if row["worst"]), key=lambda item: item[0])
    worst_port = next(row["port"] for row in table if row["worst"] == worst)
    lines.append(f"The worst margin of all is {worst[0]:.1f} ps, at ``{worst_port}`` ({worst[1]}).")
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"budget table: {len(table)} slice ports over {len(args.instances)} instances, worst margin "
          f"{worst[0]:.1f} ps at {worst_port} ({worst[1]}); wrote {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
