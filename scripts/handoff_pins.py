#!/usr/bin/env python3
"""West-edge pin order of salado_mv for the RPC engine team: written from the routed DEF, and checked against it."""

import argparse
import csv
import re
import sys

WEST_PREFIXES = ("msg_", "vrd_")
COLUMNS = ["order", "pin", "direction", "y_um", "x_um", "layer", "width_um", "pitch_um"]
TOLERANCE_UM = 0.0005


class CheckError(Exception):
    pass


def read_order(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        raise CheckError(f"{path} lists no pins")
    return names


def read_def_pins(path):
    """Signal pins of a DEF with their layer and centre in um, and the die box."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = {}
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path}: PINS counts {section.group(1)} pins, and {len(statements)} are given")
    for statement in statements:
        name = re.match(r"- (\S+) ", statement)
        if not name:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        name = name.group(1)
        if not name.startswith(WEST_PREFIXES):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not direction or len(layers) != 1 or not placement:
            raise CheckError(f"{path}: pin {name} has no single shape, direction and placement")
        if placement.group(3) != "N":
            raise CheckError(f"{path}: pin {name} is placed {placement.group(3)}, and only N is read")
        layer, *rect = layers[0]
        x0, y0, x1, y1 = [int(value) for value in rect]
        px, py = int(placement.group(1)), int(placement.group(2))
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer,
            "x": (px + (x0 + x1) / 2) / scale,
            "y": (py + (y0 + y1) / 2) / scale,
            "left": (px + x0) / scale,
            "width": (y1 - y0) / scale,
        }
    return pins, box


def read_lef_pins(path):
    """Centres of the abstract's pin shapes, by pin name."""
    pins = {}
    current = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
            layer = None
        elif words[:1] == ["END"] and current and words[1:2] == [current]:
            current = None
        elif current and words[:1] == ["LAYER"]:
            layer = words[1]
        elif current and words[:1] == ["RECT"] and current.startswith(WEST_PREFIXES):
            try:
                x0, y0, x1, y1 = [float(value) for value in words[1:5]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            if current in pins:
                raise CheckError(f"{path}: pin {current} has more than one shape")
            pins[current] = {"layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    return pins


def write(args):
    order = read_order(args.order)
    pins, _ = read_def_pins(args.def_file)
    west = sorted(pins, key=lambda name: -pins[name]["y"])
    with open(args.out, "w", newline="") as out:
        for line in args.header:
            out.write(f"# {line}\n")
        out.write("# One row a pin, from north to south. y_um is the pin centre along the west edge, counted up from\n"
                  "# the block's south-west corner (the abstract's origin), and pitch_um is the distance to the pin\n"
                  f"# above it. The intended order is {args.order}.\n")
        table = csv.writer(out)
        table.writerow(COLUMNS)
        previous = None
        for index, name in enumerate(west, 1):
            pin = pins[name]
            pitch = "" if previous is None else f"{previous - pin['y']:.3f}"
            table.writerow([index, name, pin["direction"], f"{pin['y']:.3f}", f"{pin['x']:.3f}", pin["layer"],
                            f"{pin['width']:.3f}", pitch])
            previous = pin["y"]
    print(f"wrote {len(west)} west pins to {args.out}")
    return check(args)


def read_table(path):
    rows = []
    lines = [line for line in open(path) if not line.startswith("#")]
    table = csv.reader(lines)
    header = next(table, None)
    if header != COLUMNS:
        raise CheckError(f"{path}: the header row is {header}, not {COLUMNS}")
    for row in table:
        if len(row) != len(COLUMNS):
            raise CheckError(f"{path}: unparsed row {row}")
        entry = dict(zip(COLUMNS, row))
        try:
            entry["order"] = int(entry["order"])
            for key in ("y_um", "x_um", "width_um"):
                entry[key] = float(entry[key])
            entry["pitch_um"] = None if entry["pitch_um"] == "" else float(entry["pitch_um"])
        except ValueError:
            raise CheckError(f"{path}: unparsed row {row}")
        rows.append(entry)
    if not rows:
        raise CheckError(f"{path} has no pin rows")
    return rows


def check(args):
    rows = read_table(args.out)
    order = read_order(args.order)
    pins, die = read_def_pins(args.def_file)
    lef_pins = read_lef_pins(args.lef) if args.lef else None
    faults = []

    # same pins as the routed database and the intended order
    listed = [row["pin"] for row in rows]
    for name in sorted(set(pins) - set(listed)):
        faults.append(f"{name} is a west pin of the DEF and missing from the table")
    for name in sorted(set(listed) - set(pins)):
        faults.append(f"{name} is in the table and not a west pin of the DEF")
    duplicates = sorted({name for name in listed if listed.count(name) > 1})
    if duplicates:
        faults.append(f"listed twice: {', '.join(duplicates)}")
    if listed != order:
        mismatch = next((i for i, (a, b) in enumerate(zip(listed, order)) if a != b), min(len(listed), len(order)))
        found = listed[mismatch] if mismatch < len(listed) else "nothing"
        wanted = order[mismatch] if mismatch < len(order) else "nothing"
        faults.append(f"row {mismatch + 1} holds {found} where the intended order has {wanted}")
    if [row["order"] for row in rows] != list(range(1, len(rows) + 1)):
        faults.append("the order column does not count 1, 2, 3 down the table")

    # each row against the placed pin
    previous = None
    for row in rows:
        name = row["pin"]
        pin = pins.get(name)
        if pin is not None:
            for key, column in (("y", "y_um"), ("x", "x_um"), ("width", "width_um")):
                if abs(pin[key] - row[column]) > TOLERANCE_UM:
                    faults.append(f"{name}: {column} {row[column]:.3f} in the table, {pin[key]:.3f} in the DEF")
            if pin["layer"] != row["layer"]:
                faults.append(f"{name}: layer {row['layer']} in the table, {pin['layer']} in the DEF")
            if pin["direction"] != row["direction"]:
                faults.append(f"{name}: {row['direction']} in the table, {pin['direction']} in the DEF")
            if abs(pin["left"] - die[0]) > TOLERANCE_UM:
                faults.append(f"{name}: its shape starts {pin['left'] - die[0]:.3f} um inside the west edge")
        if lef_pins is not None:
            shape = lef_pins.get(name)
            if shape is None:
                faults.append(f"{name} has no pin in {args.lef}")
            elif shape["layer"] != row["layer"] or abs(shape["x"] - row["x_um"]) > TOLERANCE_UM \
                    or abs(shape["y"] - row["y_um"]) > TOLERANCE_UM:
                faults.append(f"{name}: the abstract has it on {shape['layer']} at "
                              f"({shape['x']:.3f}, {shape['y']:.3f})")
        if previous is None:
            if row["pitch_um"] is not None:
                faults.append(f"{name}: the first row has a pitch")
        elif row["pitch_um"] is None or abs(previous - row["y_um"] - row["pitch_um"]) > TOLERANCE_UM:
            faults.append(f"{name}: pitch {row['pitch_um']} in the table, {previous - row['y_um']:.3f} between rows")
        elif row["pitch_um"] <= 0:
            faults.append(f"{name}: lies north of the pin above it")
        previous = row["y_um"]

    if faults:
        print(f"FAIL west pins: {len(faults)} faults in {args.out}; {faults[0]}")
        for fault in faults[1:20]:
            print(f"  {fault}")
        return 1
    pitches = sorted({row["pitch_um"] for row in rows if row["pitch_um"] is not None})
    layers = sorted({row["layer"] for row in rows})
    against = f"{args.def_file}" + (f" and {args.lef}" if args.lef else "")
    print(f"PASS west pins: {len(rows)} pins north to south in the order of {args.order}, on {', '.join(layers)}, "
          f"pitch {pitches[0]:.3f} to {pitches[-1]:.3f} um, as placed in {against}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--order", required=True, help="the intended order, one pin a line from north to south")
    parser.add_argument("--lef", help="the block's abstract, checked as well")
    parser.add_argument("--out", required=True, help="the pin table, written or checked")
    parser.add_argument("--header", action="append", default=[], help="a comment line at the top of the table")
    args = parser.parse_args()
    try:
        return write(args) if args.action == "write" else check(args)
    except (OSError, CheckError) as error:
        print(f"FAIL west pins: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
