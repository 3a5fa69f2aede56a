#!/usr/bin/env python3
"""Read-back of the hand-off views as chip integration reads them: chip netlist, chip constraints, GDS and verdicts."""

import argparse
import csv
import json
import os
import re
import sys

COPIES = ("u_port0", "u_port1")
CLOCK_PORTS = ("clk", "axi_clk")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
ALL_STEPS = (["chip"] + [f"sdc_{mode}_{corner}" for mode in MODES for corner in CORNERS] + ["place"]
             + [f"timing_{mode}_{corner}" for mode in MODES for corner in CORNERS]
             + [f"flat_{corner}" for corner in CORNERS] + ["gds"])


class ReadbackError(Exception):
    pass


def copy_prefix(copy):
    return copy[2:] + "_"


def bit_name(base, index):
    return base if index is None else f"{base}[{index}]"


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# port groups
# A port belongs to the first group whose test it meets. The clocks are in no group.
PORT_GROUPS = (
    ("stream_in", lambda name, direction: direction == "input" and (name.startswith("msg_") or name == "vrd_ready")),
    ("stream_out", lambda name, direction: direction == "output" and (name == "msg_ready" or name.startswith("vrd_"))),
    ("resets", lambda name, direction: name in ("rst_n", "s_axil_aresetn")),
    ("axi", lambda name, direction: name.startswith("s_axil_")),
    ("scan", lambda name, direction: name.startswith("scan_") or name == "test_mode"),
)


def port_group(name, direction):
    base = bus_of(name)[0]
    for group, test in PORT_GROUPS:
        if test(base, direction):
            return group
    return None


# block netlist ports
def netlist_ports(path, module):
    """Ports of a module in declaration order, as {name: (direction, msb, lsb)}."""
    ports = {}
    order = []
    with open(path) as netlist:
        lines = iter(enumerate(netlist, 1))
        for number, line in lines:
            if re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line):
                break
        else:
            raise ReadbackError(f"{path} has no module {module}")
        header = line.split("(", 1)[1]
        while ";" not in header:
            number, line = next(lines, (number, None))
            if line is None:
                raise ReadbackError(f"{path} ends inside the port list of {module}")
            header += line
        order = [name.strip() for name in header.split(")")[0].split(",") if name.strip()]
        for number, line in lines:
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text)
            if not match:
                break
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in order if name not in ports]
    extra = [name for name in ports if name not in order]
    if missing or extra or not order:
        raise ReadbackError(f"{path}: the port list and the declarations of {module} disagree "
                            f"(undeclared {missing[:4]}, unlisted {extra[:4]})")
    return {name: ports[name] for name in order}


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                bits[bit_name(name, index)] = direction
    return bits


def netlist_masters(path):
    """Master of every instance in a netlist written by the layout tool, counted."""
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r" (\w+) (\\\S+ |\w+) \(", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# chip netlist
def write_chip(args):
    path = os.path.join(args.handoff, "salado_mv.v")
    if not os.path.isfile(path):
        raise ReadbackError(f"missing file: {path}")
    ports = netlist_ports(path, "salado_mv")
    for clock in CLOCK_PORTS:
        if ports.get(clock, ("",))[0] != "input":
            raise ReadbackError(f"salado_mv.v has no input {clock}")
    chip_ports = list(CLOCK_PORTS)
    declarations = [f"  input {clock};" for clock in CLOCK_PORTS]
    instances = []
    for copy in COPIES:
        prefix = copy_prefix(copy)
        connections = []
        for name, (direction, msb, lsb) in ports.items():
            if name in CLOCK_PORTS:
                connections.append(f"    .{name}({name})")
                continue
            width = "" if msb is None else f"[{msb}:{lsb}] "
            chip_ports.append(prefix + name)
            declarations.append(f"  {direction} {width}{prefix}{name};")
            connections.append(f"    .{name}({prefix}{name})")
        instances.append(f"  salado_mv {copy} (\n" + ",\n".join(connections) + ");")
    with open(args.out, "w") as out:
        out.write(f"// readback_chip: two copies of salado_mv, written by {os.path.basename(__file__)}\n")
        out.write("module readback_chip (" + ",\n    ".join(chip_ports) + ");\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write("\n\n".join(instances) + "\nendmodule\n")
    with open(args.ports, "w") as out:
        for name, direction in port_bits(ports).items():
            out.write(f"{name} {direction} {port_group(name, direction) or '-'}\n")
    print(f"chip netlist {args.out}: {len(COPIES)} copies of salado_mv with {len(ports)} ports each")


def read_ports(path):
    ports = {}
    with open(path) as listing:
        for line in listing:
            name, direction, group = line.split()
            ports[name] = (direction, None if group == "-" else group)
    return ports


# hand-off constraints
def statements(path):
    """Commands of an SDC file as (line number, text), with continued lines joined."""
    pending = ""
    start = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.rstrip("\n")
            if not pending:
                start = number
                if not text.strip() or text.lstrip().startswith("#"):
                    yield number, text.strip()
                    continue
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            yield start, (pending + text).strip()
            pending = ""
    if pending:
        yield start, pending.strip()


def words(text):
    """Split a command into Tcl words, keeping bracketed and braced words whole."""
    result = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced brackets")
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if current:
        result.append(current)
    return result


def objects(word, kind):
    """Names in [get_KIND {a b}] or in [list [get_KIND {a}] ...]."""
    inner = re.fullmatch(r"\[list\s+(.*)\]", word)
    if inner:
        names = []
        for part in words(inner.group(1)):
            names += objects(part, kind)
        return names
    match = re.fullmatch(rf"\[get_{kind}\s+\{{([^{{}}]*)\}}\]", word) or \
        re.fullmatch(rf"\[get_{kind}\s+([^\s{{}}\[\]]+)\]", word)
    if not match:
        raise ValueError(f"expected get_{kind} in {word}")
    return match.group(1).split()


# Options of each command that the block's timer writes, with the number of values each takes. Any other
# command or option makes the line unreadable.
SDC_COMMANDS = {
    "current_design": {},
    "create_clock": {"-name": 1, "-period": 1},
    "create_generated_clock": {"-name": 1, "-source": 1, "-divide_by": 1},
    "set_clock_uncertainty": {"-setup": 0, "-hold": 0},
    "set_propagated_clock": {},
    "set_max_delay": {"-ignore_clock_latency": 0, "-from": 1},
    "set_false_path": {"-hold": 0, "-setup": 0, "-from": 1, "-to": 1},
    "set_load": {"-pin_load": 0},
    "set_driving_cell": {"-lib_cell": 1, "-pin": 1, "-input_transition_rise": 1, "-input_transition_fall": 1},
    "set_case_analysis": {},
    "set_timing_derate": {"-early": 0, "-late": 0, "-cell_delay": 0, "-net_delay": 0},
    "set_input_delay": {"-clock": 1, "-min": 0, "-max": 0, "-add_delay": 0, "-reference_pin": 1},
    "set_output_delay": {"-clock": 1, "-min": 0, "-max": 0, "-add_delay": 0, "-reference_pin": 1},
}


def parse_command(text):
    parts = words(text)
    command = parts[0]
    if command not in SDC_COMMANDS:
        raise ValueError(f"unknown command {command}")
    allowed = SDC_COMMANDS[command]
    options = {}
    positional = []
    index = 1
    while index < len(parts):
        part = parts[index]
        if part.startswith("-") and not re.fullmatch(r"-?[\d.]+", part):
            if part not in allowed:
                raise ValueError(f"{command} has no option {part} that the read-back knows")
            count = allowed[part]
            options[part] = parts[index + 1] if count else True
            index += 1 + count
        else:
            positional.append(part)
            index += 1
    return command, options, positional


def number(word):
    try:
        return float(word)
    except ValueError:
        raise ValueError(f"expected a number, found {word}")


def port_references(args, mode, corner, header):
    """Mean arrival, reference pin and its early and late arrival for each clock, in ps after the clock pin,
    with the reference pins that the table gives the mode at any corner."""
    found = {}
    known_pins = {}
    if os.path.isfile(args.reference):
        with open(args.reference) as table:
            rows = csv.DictReader(line for line in table if not line.startswith("#"))
            expected = ["mode", "clock", "corner", "mean_ps", "reference_pin", "reference_early_ps",
                        "reference_late_ps"]
            if rows.fieldnames != expected:
                raise ReadbackError(f"{args.reference} has the columns {rows.fieldnames}, not {expected}")
            for row in rows:
                if row["mode"] not in ("func", "shift") or row["clock"] not in ("clk", "axi_clk") \
                        or row["corner"] not in ("SS", "TT", "FF"):
                    raise ReadbackError(f"{args.reference}: unreadable row {row}")
                if row["mode"] == mode:
                    known_pins.setdefault(row["clock"], set()).add(row["reference_pin"])
                if row["mode"] == mode and row["corner"] == corner:
                    try:
                        found[row["clock"]] = {"mean": float(row["mean_ps"]), "pin": row["reference_pin"],
                                               "early": float(row["reference_early_ps"]),
                                               "late": float(row["reference_late_ps"]),
                                               "source": os.path.basename(args.reference)}
                    except (TypeError, ValueError):
                        raise ReadbackError(f"{args.reference}: unreadable row {row}")
    else:
        raise ReadbackError(f"missing file: {args.reference}, so there is no port reference for {corner}")
    for clock, reference in found.items():
        if reference["early"] is not None and reference["early"] > reference["late"]:
            raise ReadbackError(f"the port reference of {clock} at {corner} arrives early after it arrives late")
    return found, known_pins


def translate_sdc(args):
    ports = read_ports(args.ports)
    source = os.path.join(args.handoff, f"salado_mv.{args.mode}.sdc")
    if not os.path.isfile(source):
        raise ReadbackError(f"missing file: {source}")
    name = os.path.basename(source)
    header = []
    clocks = {}
    commands = []
    facts = {"case": {}, "hold_false": [], "max_delay": [], "delays": {}, "dropped": {}, "reference_pins": {}}
    unreadable = []
    for line_number, text in statements(source):
        if not text:
            continue
        if text.startswith("#"):
            match = re.fullmatch(r"# Port delays on (\w+) count from [^,]*mean[^,]*, "
                                 r"([-\d.]+) ps after the \1 pin at (\w+)(?:, at register \S+)?\.", text)
            if match:
                header.append((match.group(1), float(match.group(2)), match.group(3)))
            continue
        try:
            command, options, positional = parse_command(text)
            commands.append((line_number, command, options, positional))
            if command == "create_clock":
                clocks[options["-name"]] = objects(positional[-1], "ports")
            elif command == "create_generated_clock":
                clocks[options["-name"]] = objects(positional[-1], "ports")
        except (ValueError, IndexError, KeyError) as error:
            unreadable.append(f"line {line_number} ({error}): {text[:120]}")
    if unreadable:
        raise ReadbackError(f"{len(unreadable)} unreadable line(s) in {name}, such as {unreadable[0]}")

    references, known_pins = port_references(args, args.mode, args.corner, header)
    facts["references"] = references

    def chip_ports(names, line_number):
        result = []
        for port in names:
            if port in CLOCK_PORTS:
                result.append(port)
            elif port in ports:
                result += [copy_prefix(copy) + port for copy in COPIES]
            else:
                raise ReadbackError(f"{name} line {line_number} names {port}, which salado_mv.v does not have")
        return result

    def braced(names):
        return "[get_ports {" + " ".join(names) + "}]"

    out = [f"# readback_chip constraints of the {args.mode} mode at {args.corner}, "
           f"written by {os.path.basename(__file__)} from {name}"]
    for line_number, command, options, positional in commands:
        if command == "current_design":
            if positional != ["salado_mv"]:
                raise ReadbackError(f"{name} line {line_number} is for the design {positional}")
        elif command == "create_clock":
            target = objects(positional[-1], "ports")
            if target[0] not in CLOCK_PORTS:
                raise ReadbackError(f"{name} line {line_number} puts a clock on {target}")
            out.append(f"create_clock -name {options['-name']} -period {number(options['-period'])} "
                       f"[get_ports {target[0]}]")
        elif command == "create_generated_clock":
            source_port = objects(options["-source"], "ports")[0]
            target = objects(positional[-1], "ports")[0]
            out.append(f"create_generated_clock -name {options['-name']} -source [get_ports {source_port}] "
                       f"-divide_by {int(number(options['-divide_by']))} [get_ports {target}]")
        elif command == "set_clock_uncertainty":
            side = "-setup" if "-setup" in options else "-hold"
            out.append(f"set_clock_uncertainty {side} {number(positional[0])} [get_clocks {positional[1]}]")
        elif command == "set_propagated_clock":
            # The chip's clock wires have no parasitics, so a propagated clock reaches the block's clock pins at
            # the edge. An ideal clock would take the view's clock tree arcs off every arc instead.
            out.append(f"set_propagated_clock [get_clocks {objects(positional[0], 'clocks')[0]}]")
        elif command == "set_timing_derate":
            # The view's setup and hold arcs carry the block's derates, and its clock-to-output arcs do not, so
            # the block's cells are derated at the chip as any cell is. A derate on the SRAMs, which lie inside
            # the view, has no cell at the chip.
            if positional[1:]:
                facts["dropped"]["set_timing_derate on the SRAMs"] = "the SRAMs lie inside the view"
            else:
                side = "-early" if "-early" in options else "-late"
                out.append(f"set_timing_derate {side} {number(positional[0])} -cell_delay")
        elif command == "set_case_analysis":
            value = positional[0]
            for port in objects(positional[1], "ports"):
                facts["case"][port] = value
            out.append(f"set_case_analysis {value} {braced(chip_ports(objects(positional[1], 'ports'), line_number))}")
        elif command == "set_load":
            out.append(f"set_load -pin_load {number(positional[0])} "
                       f"{braced(chip_ports(objects(positional[1], 'ports'), line_number))}")
        elif command == "set_driving_cell":
            out.append(f"set_driving_cell -lib_cell {options['-lib_cell']} -pin {options['-pin'].strip('{}')} "
                       f"-input_transition_rise {number(options['-input_transition_rise'])} "
                       f"-input_transition_fall {number(options['-input_transition_fall'])} "
                       f"{braced(chip_ports(objects(positional[0], 'ports'), line_number))}")
        elif command == "set_max_delay":
            sources = objects(options["-from"], "ports")
            facts["max_delay"] += sources
            latency = " -ignore_clock_latency" if "-ignore_clock_latency" in options else ""
            out.append(f"set_max_delay{latency} -from {braced(chip_ports(sources, line_number))} "
                       f"{number(positional[0])}")
        elif command == "set_false_path":
            sources = objects(options["-from"], "ports")
            if "-hold" in options and "-setup" not in options:
                facts["hold_false"] += sources
                side = " -hold"
            elif "-setup" in options and "-hold" not in options:
                side = " -setup"
            else:
                side = ""
            ends = ""
            if "-to" in options:
                ends = f" -to {braced(chip_ports(objects(options['-to'], 'ports'), line_number))}"
            out.append(f"set_false_path{side} -from {braced(chip_ports(sources, line_number))}{ends}")
        elif command in ("set_input_delay", "set_output_delay"):
            clock = objects(options["-clock"], "clocks")[0]
            extreme = "max" if "-max" in options else "min" if "-min" in options else None
            if extreme is None or "-add_delay" not in options:
                raise ReadbackError(f"{name} line {line_number}: a port delay without -min or -max and -add_delay")
            if clock not in references:
                raise ReadbackError(f"no port reference for {args.corner} ({clock} in the {args.mode} mode)")
            reference = references[clock]
            pin = objects(options["-reference_pin"], "pins")[0] if "-reference_pin" in options else None
            if pin is None:
                raise ReadbackError(f"{name} line {line_number}: a port delay without -reference_pin")
            facts["reference_pins"].setdefault(clock, set()).add(pin)
            # The register nearest the mean may differ by corner, so the constraints' own register, taken at
            # the corner that they were written at, need only be one that the table names for the mode.
            if clock in known_pins and pin not in known_pins[clock]:
                raise ReadbackError(f"{name} line {line_number} counts from {pin}, which the port reference table "
                                    f"does not name for {clock} in the {args.mode} mode")
            value = number(positional[0])
            # The budgets count from the mean arrival, as integration is told, not from the reference pin's own
            # early or late arrival, which the block's timer takes.
            if command == "set_input_delay":
                shifted = value + reference["mean"]
            else:
                shifted = value - reference["mean"]
            for port in objects(positional[1], "ports"):
                facts["delays"].setdefault(port, {})[f"{command[4:-6]}_{extreme}"] = [clock, value]
            out.append(f"{command} {shifted:.3f} -clock [get_clocks {clock}] -{extreme} -add_delay "
                       f"{braced(chip_ports(objects(positional[1], 'ports'), line_number))}")
    for clock in clocks:
        if clock not in CLOCK_PORTS:
            raise ReadbackError(f"{name} defines the clock {clock}, which is on no clock port of the chip")
    facts["reference_pins"] = {clock: sorted(pins) for clock, pins in facts["reference_pins"].items()}
    for clock, pins in facts["reference_pins"].items():
        if len(pins) != 1:
            raise ReadbackError(f"{name} counts the delays on {clock} from {len(pins)} pins: {pins}")
    with open(args.out, "w") as chip_sdc:
        chip_sdc.write("\n".join(out) + "\n")
    with open(args.facts, "w") as facts_file:
        json.dump(facts, facts_file, indent=1, sort_keys=True)
    print(f"chip constraints {args.out} from {len(commands)} commands of {name}, port reference from "
          + ", ".join(f"{clock} {reference['mean']:.1f} ps ({reference['source']})"
                      for clock, reference in references.items()))


# merged layout
def check_gds(args):
    import klayout.db as db

    path = os.path.join(args.handoff, "salado_mv.gds")
    if not os.path.isfile(path):
        raise ReadbackError(f"missing file: {path}")
    layout = db.Layout()
    layout.read(path)
    lines = []
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["salado_mv"]:
        raise ReadbackError(f"salado_mv.gds has the top cells {tops}, not salado_mv alone")
    top = layout.cell("salado_mv")
    outline = top.dbbox()
    lines.append(f"OUTLINE {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f}")

    # placements of every cell below the top, arrays counted by their members
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    placed = {layout.cell(index).name: count for index, count in placements.items() if index != top.cell_index()}

    # definitions
    # The SRAM macros have no layout in the kit, so they stay references without a definition.
    for index in placements:
        cell = layout.cell(index)
        memory = cell.name.startswith("fakeram_")
        if memory:
            continue
        if cell.is_ghost_cell():
            failures.append(f"salado_mv.gds places {cell.name} ({placements[index]} times) but has no definition of it")
        elif cell.bbox().empty():
            failures.append(f"the cell {cell.name} in salado_mv.gds has no shapes")
    memories = {name: count for name, count in placed.items() if name.startswith("fakeram_")}

    # netlist masters against the layout
    top_masters = netlist_masters(os.path.join(args.handoff, "salado_mv.v"))
    slice_masters = netlist_masters(os.path.join(args.handoff, "verifier_slice.v"))
    slices = top_masters.pop("verifier_slice", 0)
    expected = dict(top_masters)
    for master, count in slice_masters.items():
        expected[master] = expected.get(master, 0) + slices * count
    if placed.get("verifier_slice", 0) != slices:
        failures.append(f"salado_mv.gds places verifier_slice {placed.get('verifier_slice', 0)} times, "
                        f"the netlist {slices} times")
    differing = []
    for master, count in sorted(expected.items()):
        if master not in placed:
            failures.append(f"missing cell: {master} is in the netlists ({count} instances) but not in salado_mv.gds")
        elif placed[master] != count:
            differing.append(f"{master} {placed[master]} against {count}")
    if differing:
        failures.append(f"salado_mv.gds and the netlists place {len(differing)} masters a different number of times, "
                        f"such as {differing[:3]}")
    physical = sorted(name for name in placed if name not in expected and not name.startswith("VIA")
                      and name != "verifier_slice")
    lines.append("PHYSICAL " + " ".join(f"{name}:{placed[name]}" for name in physical))
    for master in sorted(memories):
        lines.append(f"SRAM {master} {memories[master]} {expected.get(master, 0)}")
        if memories[master] != expected.get(master, 0):
            failures.append(f"salado_mv.gds places {master} {memories[master]} times, the netlists "
                            f"{expected.get(master, 0)} times")
    for master in sorted(expected):
        if master.startswith("fakeram_") and master not in memories:
            failures.append(f"missing cell: no {master} in salado_mv.gds")
    lines.append(f"CELLS {len(placed)} {sum(placed.values())}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        lines.append(f"PASS salado_mv.gds: top cell salado_mv of {outline.width():.3f} x {outline.height():.3f} um, "
                     f"{len(placed)} cells below it all defined with shapes apart from the SRAMs, "
                     + ", ".join(f"{count} {master}" for master, count in sorted(memories.items()))
                     + f" ({sum(memories.values())} SRAMs) placed as in the netlists")
    return lines


def run_gds(args):
    try:
        lines = check_gds(args)
    except ReadbackError as error:
        lines = [f"FAIL gds: {error}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\nEND gds\n")
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            print(line)
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


# ports without arcs
# A port may lack arcs in the func-mode Liberty view only for the reason given here, and the reason must be
# confirmed on the hand-off itself: case analysis and false paths in the func constraints, loads and constants
# in the netlist read flat.
EXCEPTIONS = (
    ("scan_en", SIDES, "case", "held at 0 by case analysis in the func mode"),
    ("test_mode", SIDES, "case", "held at 0 by case analysis in the func mode"),
    ("rst_n", ("hold",), "hold_false", "asynchronous, with a false path for hold from the pin"),
    ("s_axil_aresetn", ("hold",), "hold_false", "asynchronous, with a false path for hold from the pin"),
    ("s_axil_awprot[*]", SIDES, "unloaded", "ignored (Salado-MV interface, Registers), so the pin has no load"),
    ("s_axil_arprot[*]", SIDES, "unloaded", "ignored (Salado-MV interface, Registers), so the pin has no load"),
    ("s_axil_wstrb[*]", SIDES, "unloaded", "ignored (Salado-MV interface, Registers), so the pin has no load"),
    ("s_axil_bresp[0]", SIDES, "constant", "tied low, as every answer is OKAY or SLVERR (same section)"),
    ("s_axil_rresp[0]", SIDES, "constant", "tied low, as every answer is OKAY or SLVERR (same section)"),
)

PROOFS = {
    "case": "case analysis in salado_mv.func.sdc, constant in the flat read",
    "hold_false": "set_false_path -hold in salado_mv.func.sdc",
    "unloaded": "no load in the flat read",
    "constant": "constant in the flat read",
}

GROUP_TITLES = {"stream_in": "stream inputs", "stream_out": "stream outputs", "axi": "AXI4-Lite",
                "scan": "scan and test", "resets": "resets"}


def matches(pattern, port):
    return pattern == port or (pattern.endswith("[*]") and bus_of(port)[0] == pattern[:-3])


class Results:
    """Result files of the sessions, their records by kind and their verdict lines."""

    def __init__(self, work, steps):
        self.work = work
        self.steps = steps
        self.failures = []
        self.passes = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def step(self, step, result=None):
        """Records of a step, or None with a failure when the step ended without its result."""
        if step not in self.steps:
            return None
        log = os.path.join(self.work, f"{step}.log")
        status_path = os.path.join(self.work, f"{step}.status")
        if not os.path.isfile(status_path):
            chip_status = os.path.join(self.work, "chip.status")
            failed = os.path.isfile(chip_status) and open(chip_status).read().strip() != "0"
            self.fail(f"{step}: did not run" + (", because the chip netlist step failed" if failed else ""))
            return None
        status = open(status_path).read().strip()
        log_lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
        if result is None:
            if status != "0":
                causes = [re.sub(r"^\w+: ", "", line[5:]) for line in log_lines if line.startswith("FAIL ")]
                cause = causes[0] if causes else (log_lines[-1] if log_lines else "no output")
                self.fail(f"{step}: {self.exit_text(status)}: {cause}")
                return None
            return {}
        path = os.path.join(self.work, result)
        lines = open(path, errors="replace").read().splitlines() if os.path.isfile(path) else []
        records = {}
        for line in lines:
            kind, _, rest = line.partition(" ")
            if kind == "FAIL":
                self.fail(f"{step}: {rest}")
            elif kind == "PASS":
                self.passes.append(f"{step}: {rest}")
            elif kind == "WAIVED":
                self.notes.append(f"{step}: waived {rest}")
            else:
                records.setdefault(kind, []).append(rest.split(" "))
        if not lines or not lines[-1].startswith("END "):
            errors = [line for line in log_lines if re.match(r"(\[ERROR|Error|Traceback|FAIL )", line)]
            cause = errors[-1] if errors else (log_lines[-1] if log_lines else "no output")
            self.fail(f"{step}: {self.exit_text(status)} before the end of the session: {cause}")
            return None
        if status != "0" and not any(line.startswith("FAIL ") for line in lines):
            self.fail(f"{step}: {self.exit_text(status)}")
        return records

    @staticmethod
    def exit_text(status):
        if status == "124":
            return "timed out"
        return f"ended with status {status}"


def compare_lists(results, lists):
    """Pin names, directions and buses of every view against the first."""
    first_name, first = next(iter(lists.items()))
    agree = True
    for name, pins in lists.items():
        if name == first_name:
            continue
        missing = sorted(set(first) - set(pins))
        extra = sorted(set(pins) - set(first))
        turned = sorted(pin for pin in set(first) & set(pins) if first[pin] != pins[pin])
        if missing:
            results.fail(f"missing pin: {len(missing)} pin(s) of {first_name} are not in {name}, such as {missing[:4]}")
        if extra:
            results.fail(f"missing pin: {len(extra)} pin(s) of {name} are not in {first_name}, such as {extra[:4]}")
        if turned:
            results.fail(f"{len(turned)} pin(s) differ in direction between {first_name} and {name}, "
                         f"such as {turned[0]} ({first[turned[0]]} against {pins[turned[0]]})")
        agree = agree and not (missing or extra or turned)
    return agree


def buses(pins):
    found = {}
    for pin in pins:
        base, index = bus_of(pin)
        if index is not None:
            found.setdefault(base, []).append(index)
    return found


def report(args):
    results = Results(args.work, args.steps)
    lines = []
    origin = os.path.join(args.handoff, "origin.txt")
    lines.append(f"handoff-readback of {args.handoff}")
    if os.path.isfile(origin):
        lines.append(f"views of {open(origin).read().strip()}")

    # sessions
    results.step("chip")
    facts = {}
    for mode in MODES:
        for corner in CORNERS:
            if results.step(f"sdc_{mode}_{corner}") is not None:
                with open(os.path.join(args.work, f"facts_{mode}_{corner}.json")) as source:
                    facts[mode, corner] = json.load(source)
    place = results.step("place", "place.txt")
    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            timing[mode, corner] = results.step(f"timing_{mode}_{corner}", f"timing_{mode}_{corner}.txt")
    flat = {corner: results.step(f"flat_{corner}", f"flat_{corner}.txt") for corner in CORNERS}
    gds = results.step("gds", "gds.txt")

    # pin lists
    ports_path = os.path.join(args.work, "ports.txt")
    lists = {}
    if os.path.isfile(ports_path):
        lists["salado_mv.v"] = {name: value[0] for name, value in read_ports(ports_path).items()}
    lef_pins = {}
    if place:
        lef_pins = {fields[0]: fields[1:] for fields in place.get("LEFPIN", [])}
        lists["salado_mv.lef"] = {name: fields[0] for name, fields in lef_pins.items()
                                  if fields[1] in ("signal", "clock")}
    liberty_pins = {}
    for records in [place] + [timing[mode, corner] for mode in MODES for corner in CORNERS]:
        for fields in (records or {}).get("LIBPIN", []):
            liberty_pins.setdefault(fields[0], {})[fields[1]] = (fields[2], fields[3:])
    for view, pins in sorted(liberty_pins.items()):
        lists[f"{view}.lib"] = {name: value[0] for name, value in pins.items()}
    for corner in CORNERS:
        if flat[corner]:
            lists[f"salado_mv.v read flat at {corner}"] = {fields[0]: fields[1]
                                                            for fields in flat[corner].get("NETPORT", [])}
    expected_lists = 2 + len(CORNERS) + 1 + len(CORNERS)
    if len(lists) < expected_lists and set(ALL_STEPS) <= set(args.steps):
        results.fail(f"missing pin lists: only {', '.join(lists)} could be compared")
    if len(lists) > 1 and compare_lists(results, lists):
        pins = next(iter(lists.values()))
        widths = buses(pins)
        examples = ", ".join(f"{base}[{max(indices)}:{min(indices)}]" for base, indices in sorted(widths.items())[:3])
        results.passes.append(f"pins: {', '.join(lists)} agree on {len(pins)} pins, with {len(widths)} buses "
                              f"({examples}, ...)")

    # pin shapes
    if place:
        wrong = []
        for name, (direction, use, boxes, layers, edges) in sorted(lef_pins.items()):
            if use in ("power", "ground"):
                expected = ("M9", None)
            elif bus_of(name)[0].startswith(("msg_", "vrd_")):
                expected = ("M4", "west")
            else:
                expected = ("M5", "north")
            if int(boxes) == 0:
                wrong.append(f"{name} has no shape")
            elif layers != expected[0] or (expected[1] and edges != expected[1]):
                wrong.append(f"{name} on {layers} at the {edges} edge, not {expected[0]}"
                             + (f" at the {expected[1]} edge" if expected[1] else ""))
        supplies = sorted((name, fields[1]) for name, fields in lef_pins.items() if fields[1] in ("power", "ground"))
        if supplies != [("VDD", "power"), ("VSS", "ground")]:
            wrong.append(f"the supply pins are {supplies}, not VDD and VSS")
        for fields in place.get("TRACKS", []):
            results.notes.append(f"place: {fields[0]} ({fields[1]}) has {fields[2]} pin shapes on M4 and M5, "
                                 f"{fields[3]} of them off the chip's tracks")
        if wrong:
            results.fail(f"missing pin: {len(wrong)} LEF pin(s) are missing or off their documented layer, "
                         f"such as {wrong[:3]}")
        elif lef_pins:
            counts = {}
            for name, fields in lef_pins.items():
                key = "VDD and VSS on M9" if fields[1] in ("power", "ground") else \
                    "west on M4" if bus_of(name)[0].startswith(("msg_", "vrd_")) else "north on M5"
                counts[key] = counts.get(key, 0) + 1
            results.passes.append("pin shapes: " + ", ".join(f"{count} {key}" for key, count in counts.items()))

    # outline
    if place and gds:
        size = place.get("SIZE", [[None, None]])[0]
        outline = gds.get("OUTLINE", [[None] * 4])[0]
        if outline != ["0.000", "0.000", f"{float(size[0]):.3f}", f"{float(size[1]):.3f}"]:
            results.fail(f"the outline of salado_mv.gds ({' '.join(outline)}) is not the LEF's SIZE "
                         f"{size[0]} BY {size[1]}")
        else:
            results.passes.append(f"outline: salado_mv.gds and salado_mv.lef are both {size[0]} x {size[1]} um")

    # arcs
    func_facts = facts.get(("func", "SS")) or facts.get(("func", "FF"))
    flat_func = flat.get("SS")
    flat_ports = {fields[0]: fields for fields in (flat_func or {}).get("NETPORT", [])}
    confirmed = {}
    exception_rows = []
    proof_steps = "flat_SS" in args.steps and ("sdc_func_SS" in args.steps or "sdc_func_FF" in args.steps)
    if not proof_steps:
        results.notes.append("the arcs were not checked, because the steps that confirm the exceptions did not run")
    for pattern, sides, proof, reason in (EXCEPTIONS if proof_steps else ()):
        members = [pin for pin in lists.get("salado_mv.v", {}) if matches(pattern, pin)]
        shown = bool(members)
        for pin in members:
            if proof == "case":
                shown = shown and func_facts is not None and pin in func_facts["case"] and \
                    pin in flat_ports and flat_ports[pin][3] == func_facts["case"][pin]
            elif proof == "hold_false":
                shown = shown and func_facts is not None and pin in func_facts["hold_false"]
            elif proof == "unloaded":
                shown = shown and pin in flat_ports and flat_ports[pin][2] == "0"
            elif proof == "constant":
                shown = shown and pin in flat_ports and flat_ports[pin][3] in ("0", "1")
        for pin in members:
            confirmed[pin] = sides if shown else ()
        exception_rows.append((pattern, "/".join(sides), reason, PROOFS[proof] if shown else "NOT CONFIRMED"))
        if not shown:
            results.fail(f"the exception for {pattern} ({reason}) is not confirmed by {PROOFS[proof]}")
    sdc_clock = {}
    if func_facts:
        for port, delays in func_facts["delays"].items():
            sdc_clock[port] = next(iter(delays.values()))[0]
    for view, pins in sorted(liberty_pins.items() if proof_steps else ()):
        missing = []
        clocks_off = []
        for pin, (direction, arcs) in sorted(pins.items()):
            if pin in CLOCK_PORTS:
                continue
            kinds = {}
            for arc in arcs:
                role, _, clock = arc.rpartition(":")
                kinds.setdefault(role, set()).add(clock)
            needed = {"setup": "setup", "hold": "hold"} if direction == "input" else {"setup": "Reg_Clk_to_Q"}
            for side, role in needed.items():
                if role in kinds:
                    if pin in sdc_clock and kinds[role] != {sdc_clock[pin]}:
                        clocks_off.append(f"{pin} {role} to {sorted(kinds[role])}, constrained on {sdc_clock[pin]}")
                    continue
                if side not in confirmed.get(pin, ()):
                    missing.append(f"{pin} ({role})")
        if missing:
            results.fail(f"missing arc: {len(missing)} pin(s) of {view} have no arc where one is expected, "
                         f"such as {', '.join(missing[:4])}")
        if clocks_off:
            results.fail(f"{view}: {len(clocks_off)} pin(s) have arcs to another clock than their constraints, "
                         f"such as {clocks_off[0]}")
        if not missing and not clocks_off:
            results.passes.append(f"arcs: every data pin of {view} has its setup and hold or clock-to-output arcs "
                                  f"to the clock of its constraints, apart from the exceptions")

    # interface timing
    tables = []
    for (mode, corner), records in timing.items():
        if not records:
            continue
        untimed = []
        for fields in records.get("UNTIMED", []):
            copy, group, side, ports = fields[2], fields[3], fields[4], [port for port in fields[5:] if port]
            for port in ports:
                if side not in confirmed.get(port, ()):
                    untimed.append(f"{copy}/{port} ({side})")
        if untimed:
            results.fail(f"{mode} at {corner}: {len(untimed)} port(s) with arcs have no timed path, "
                         f"such as {', '.join(untimed[:4])}")
        if not records.get("SLACK"):
            continue
        rows = {}
        for fields in records.get("SLACK", []):
            copy, group, side, slack, port, count = fields[2:8]
            rows.setdefault((group, copy), {})[side] = (slack, port, count)
            if slack != "-" and float(slack) < 0:
                results.fail(f"{mode} at {corner}: {side} slack {slack} ps at {copy}/{port} ({GROUP_TITLES[group]})")
        table = [f"{mode} mode at {corner}, worst slack (ps) and port"]
        table.append(f"  {'group':<16} {'copy':<8} {'setup':>8} {'at':<20} {'hold':>8} {'at':<20} timed")
        for group in GROUP_TITLES:
            for copy in COPIES:
                row = rows.get((group, copy), {})
                setup = row.get("setup", ("-", "-", "0"))
                hold = row.get("hold", ("-", "-", "0"))
                table.append(f"  {GROUP_TITLES[group]:<16} {copy:<8} {setup[0]:>8} {setup[1]:<20} {hold[0]:>8} "
                             f"{hold[1]:<20} {setup[2]}/{hold[2]}")
        tables.append(table)
        reference = facts.get((mode, corner), {}).get("references", {})
        if reference:
            table.append("  port delays counted from " + ", ".join(
                f"{clock} {value['mean']:.1f} ps after its pin ({value['source']})"
                for clock, value in sorted(reference.items())))

    # reference pins against the flat read
    for corner in CORNERS:
        arrivals = {fields[0]: (float(fields[1]), float(fields[2]))
                    for fields in (flat[corner] or {}).get("REFPIN", [])}
        for mode in MODES:
            for clock, value in facts.get((mode, corner), {}).get("references", {}).items():
                if value["pin"] is None or value["pin"] not in arrivals:
                    continue
                early, late = arrivals[value["pin"]]
                if abs(early - value["early"]) > 5 or abs(late - value["late"]) > 5:
                    results.fail(f"the port reference of {clock} in {mode} at {corner} gives {value['pin']} at "
                                 f"{value['early']:.1f}/{value['late']:.1f} ps, the flat read at "
                                 f"{early:.1f}/{late:.1f} ps")
        for pin, (early, late) in sorted(arrivals.items()):
            results.notes.append(f"flat_{corner}: the reference pin {pin} is clocked {early:.1f} ps early and "
                                 f"{late:.1f} ps late")
    for (mode, corner), found in sorted(facts.items()):
        for command, reason in sorted(found["dropped"].items()):
            results.notes.append(f"sdc_{mode}_{corner}: the chip constraints leave out {command}, because {reason}")
    for fields in (gds or {}).get("SRAM", []):
        results.notes.append(f"gds: {fields[0]} placed {fields[1]} times, {fields[2]} in the netlists")

    # verdict
    lines.append("")
    lines += [f"PASS {text}" for text in results.passes]
    for table in tables:
        lines.append("")
        lines += table
    lines.append("")
    lines.append("ports without arcs in the Liberty view")
    for pattern, sides, reason, proof in exception_rows:
        lines.append(f"  {pattern:<18} {sides:<11} {reason} ({proof})")
    if results.notes:
        lines.append("")
        lines += [f"note {text}" for text in results.notes]
    lines.append("")
    lines += [f"FAIL {text}" for text in results.failures]
    if results.failures:
        lines.append(f"FAIL handoff-readback: {len(results.failures)} problem(s) in the views of {args.handoff}")
    else:
        lines.append(f"PASS handoff-readback: the views of {args.handoff} read back clean")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if results.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    summary = commands.add_parser("report", help="collect the results of every step into one verdict")
    summary.add_argument("--handoff", required=True)
    summary.add_argument("--work", required=True)
    summary.add_argument("--out", required=True)
    summary.add_argument("--steps", nargs="+", default=ALL_STEPS, help="the steps that were run")
    summary.set_defaults(run=report)

    gds = commands.add_parser("gds", help="read the merged layout")
    gds.add_argument("--handoff", required=True)
    gds.add_argument("--out", required=True)
    gds.set_defaults(run=run_gds)

    sdc = commands.add_parser("sdc", help="turn a mode's hand-off constraints into chip constraints at one corner")
    sdc.add_argument("--handoff", required=True)
    sdc.add_argument("--mode", required=True, choices=MODES)
    sdc.add_argument("--corner", required=True, choices=CORNERS)
    sdc.add_argument("--ports", required=True, help="the block's ports, from the chip step")
    sdc.add_argument("--reference", required=True, help="port reference table, read when it exists")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--facts", required=True)
    sdc.set_defaults(run=translate_sdc)

    chip = commands.add_parser("chip", help="write the chip netlist and the block's port list")
    chip.add_argument("--handoff", required=True)
    chip.add_argument("--out", required=True)
    chip.add_argument("--ports", required=True)
    chip.set_defaults(run=write_chip)

    args = parser.parse_args()
    try:
        return args.run(args) or 0
    except (ReadbackError, OSError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.command}: unreadable input ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
