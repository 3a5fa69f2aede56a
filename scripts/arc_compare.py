#!/usr/bin/env python3
"""Port arcs of the salado_mv Liberty views against flat timing of both levels at the same ports."""

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time

PUNCTUATION = set("{}():;,")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)
CHECKS = ("setup", "hold", "max", "min")
TRANSITIONS = ("rise", "fall")
# A view above the flat figure is optimistic for the earliest clock-to-output, and one below it for the rest.
LARGER_IS_OPTIMISTIC = ("min",)
GROUPS = ("stream in", "stream out", "AXI", "scan", "reset")

# Ports that may have an arc on one side only. Every other port must have the same arcs in the view and
# paths in flat timing.
EXEMPT = {
    "rst_n": "asynchronous reset into its synchronizer, bounded by set_max_delay and free of hold",
    "s_axil_aresetn": "asynchronous reset into its synchronizer, bounded by set_max_delay and free of hold",
    "scan_en": "held at 0 by case analysis in the func mode",
    "test_mode": "held at 0 by case analysis in the func mode",
}


class CheckError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(path):
    text = open(path).read()
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed line: {text[position:].splitlines()[0]}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """The library group of a Liberty file. Every statement must be one of the three forms that Liberty has."""
    tokens = tokens_of(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{line}: unparsed line: '{expected}' expected before '{token}'")
        index += 1
        return token, line

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if name in PUNCTUATION:
                raise CheckError(f"{path}:{line}: unparsed line: statement starts with '{name}'")
            separator, _ = take()
            if separator == ":":
                value, _ = take()
                take(";")
                group.attributes[name] = word(value)
                continue
            if separator != "(":
                raise CheckError(f"{path}:{line}: unparsed line: '{name}' followed by '{separator}'")
            arguments = []
            while True:
                token, token_line = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token in PUNCTUATION:
                    raise CheckError(f"{path}:{token_line}: unparsed line: '{token}' in the arguments of {name}")
                arguments.append(word(token))
            closing, closing_line = take()
            if closing == ";":
                group.complex.setdefault(name, []).append(arguments)
            elif closing == "{":
                child = Group(name, arguments, line)
                body(child)
                group.groups.append(child)
            else:
                raise CheckError(f"{path}:{closing_line}: unparsed line: '{closing}' after {name}(...)")

    name, line = take()
    take("(")
    library = Group(name, [word(take()[0])], line)
    take(")")
    take("{")
    body(library)
    if library.kind != "library" or index != len(tokens):
        raise CheckError(f"{path}: not one library group")
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckError(f"{path}:{line}: unparsed numbers: {text[:60]}")


class Table:
    """One lookup table with its axes named by the template's variables."""

    def __init__(self, group, templates, path):
        template = group.names[0] if group.names else ""
        if template == "scalar":
            variables, indices = [], []
        elif template in templates:
            variables, indices = templates[template]
        else:
            raise CheckError(f"{path}:{group.line}: table {group.kind} names an unknown template '{template}'")
        indices = list(indices)
        for axis in range(len(variables)):
            own = group.complex.get(f"index_{axis + 1}")
            if own:
                indices[axis] = numbers(own[0][0], path, group.line)
        self.variables = variables
        self.indices = indices
        rows = [numbers(row, path, group.line) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise CheckError(f"{path}:{group.line}: table {group.kind} has no values")
        shape = [len(index) for index in indices]
        if len(variables) == 0:
            ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(variables) == 1:
            ok = len(rows) == 1 and len(rows[0]) == shape[0]
        else:
            ok = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        if not ok:
            raise CheckError(f"{path}:{group.line}: table {group.kind} does not fit its axes {shape}")
        self.rows = rows

    @staticmethod
    def _locate(axis, value):
        # Linear between the two nearest points, and beyond the ends along the last segment, as timers do.
        if len(axis) == 1:
            return 0, 0.0
        lower = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])

    def value(self, **variables):
        try:
            point = [variables[name] for name in self.variables]
        except KeyError as missing:
            raise CheckError(f"a table on {self.variables} was asked without {missing}")
        if not point:
            return self.rows[0][0]
        if len(point) == 1:
            row = self.rows[0]
            lower, fraction = self._locate(self.indices[0], point[0])
            upper = min(lower + 1, len(row) - 1)
            return row[lower] + fraction * (row[upper] - row[lower])
        first, first_fraction = self._locate(self.indices[0], point[0])
        second, second_fraction = self._locate(self.indices[1], point[1])
        first_next = min(first + 1, len(self.rows) - 1)
        second_next = min(second + 1, len(self.rows[0]) - 1)

        def along(row):
            return row[second] + second_fraction * (row[second_next] - row[second])

        low = along(self.rows[first])
        high = along(self.rows[first_next])
        return low + first_fraction * (high - low)


def read_view(path, uncompared=()):
    """Setup, hold and clock-to-output arcs of every port of the one cell in a view, with its pin directions."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')} where 1ps is read")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path}: capacitance unit {library.complex.get('capacitive_load_unit')} where 1 fF is read")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                     if f"variable_{axis}" in template.attributes]
        indices = [numbers(template.complex[f"index_{axis}"][0][0], path, template.line)
                   for axis in range(1, len(variables) + 1)]
        templates[template.names[0]] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells where one is read")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise CheckError(f"{path}:{group.line}: bus {group.names[0]} has arcs of its own, which are not read")
            pins.extend(group.children("pin"))
    directions = {}
    capacitances = {}
    arcs = {}
    combinational = set()
    for pin in pins:
        name = pin.names[0]
        directions[name] = pin.attributes.get("direction")
        try:
            capacitances[name] = float(pin.attributes.get("capacitance", "0"))
        except ValueError:
            raise CheckError(f"{path}:{pin.line}: unparsed capacitance of {name}")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            tables = {table.kind: Table(table, templates, path) for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                wanted = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond, as the view says in its header.
                check = "min" if "sdf_cond" in timing.attributes else "max"
                wanted = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            elif kind == "combinational" and f"{name}:{related}" in uncompared:
                combinational.add(f"{name}:{related}")
                continue
            else:
                raise CheckError(f"{path}:{timing.line}: {name} has a {kind} arc, which is not compared")
            key = (name, check, related)
            if key in arcs:
                raise CheckError(f"{path}:{timing.line}: {name} has a second {check} arc to {related}")
            missing = [table for table in wanted.values() if table not in tables]
            if missing:
                raise CheckError(f"{path}:{timing.line}: the {kind} arc of {name} lacks {', '.join(missing)}")
            arcs[key] = {transition: tables[table] for transition, table in wanted.items()}
    for arc in uncompared:
        if arc not in combinational:
            raise CheckError(f"{path}: no combinational arc {arc}, which --uncompared lists")
    return {"directions": directions, "capacitances": capacitances, "arcs": arcs}


# flat timing

def run(command, environment, log_path, timeout):
    """One session of the layout tool. A crash, an error or a time-out fails the comparison."""
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{log_path}: the session ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"the layout tool did not start: {error}")
    if status != 0:
        lines = [line.strip() for line in open(log_path) if line.strip()]
        raise CheckError(f"{log_path}: exit {status}: {lines[-1] if lines else 'no output'}")


def read_flat(path, corner):
    """Port slews and loads, clock port arrivals and figures that one flat session wrote."""
    flat = {"ports": {}, "clocks": {}, "figures": {}, "other": []}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words[0] == "corner" and len(words) == 2:
                if words[1] != corner:
                    raise CheckError(f"{path} holds corner {words[1]}, where {corner} was run")
            elif words[0] == "port" and len(words) == 8 and words[2] in ("input", "output"):
                slews = [float(word) for word in words[4:]]
                flat["ports"][words[1]] = {
                    "direction": words[2], "load": None if words[3] == "-" else float(words[3]),
                    ("max", "rise"): slews[0], ("max", "fall"): slews[1],
                    ("min", "rise"): slews[2], ("min", "fall"): slews[3]}
            elif words[0] == "clock" and len(words) == 4 and words[2] in ("max", "min"):
                flat["clocks"][(words[1], words[2])] = float(words[3])
            elif words[0] == "figure" and len(words) == 7 and words[2] in CHECKS and words[3] in TRANSITIONS:
                flat["figures"][(words[1], words[2], words[4], words[3])] = {"value": float(words[5]), "pin": words[6]}
            elif words[0] == "other" and len(words) == 5 and words[3] in TRANSITIONS:
                flat["other"].append((words[1], words[2], words[4]))
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or not flat["ports"]:
        raise CheckError(f"{path} is incomplete")
    return flat


def read_slacks(path, corner):
    """The worst setup and hold slack of every port in the session of the top."""
    slacks = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words[0] == "corner" and len(words) == 2:
                if words[1] != corner:
                    raise CheckError(f"{path} holds corner {words[1]}, where {corner} was run")
            elif words[0] == "slack" and len(words) == 4 and words[2] in ("setup", "hold"):
                slacks[(words[1], words[2])] = float(words[3])
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or not slacks:
        raise CheckError(f"{path} is incomplete")
    return slacks


# comparison

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_group(name):
    if name in ("rst_n", "s_axil_aresetn"):
        return "reset"
    if name in ("msg_ready", "vrd_valid") or name.startswith("vrd_data"):
        return "stream out"
    if name.startswith("msg_") or name == "vrd_ready":
        return "stream in"
    if name.startswith("s_axil_"):
        return "AXI"
    if name.startswith("scan_") or name == "test_mode":
        return "scan"
    return None


def slack_check(check):
    return {"setup": "setup", "hold": "hold", "max": "setup", "min": "hold"}[check]


def view_value(table, check, transition, port, clock, flat, view):
    """The view's table at the clock slew, data slew and load that flat timing has at the port."""
    # Setup sees the early capture clock and late data, hold the reverse, and a launch is late for max.
    clock_side = "min" if check in ("setup", "min") else "max"
    clock_slew = flat["ports"][clock][(clock_side, "rise")]
    if check in ("setup", "hold"):
        data_side = "max" if check == "setup" else "min"
        return table.value(related_pin_transition=clock_slew,
                           constrained_pin_transition=flat["ports"][port][(data_side, transition)])
    # The load axis counts the pin's own capacitance too, and starts at it, as a timer at the chip counts it.
    load = flat["ports"][port]["load"] + view["capacitances"][port]
    return table.value(input_net_transition=clock_slew, total_output_net_capacitance=load)


def compare(view, flat, slacks, corner, derates, problems):
    """Rows of view, flat and difference for every arc, and the ports whose arcs and paths differ."""
    directions = view["directions"]
    arcs = view["arcs"]
    clock_pins = {clock for clock, _ in flat["clocks"]}
    view_keys = {(port, check, clock) for port, check, clock in arcs}
    flat_keys = {(port, check, clock) for port, check, clock, _ in flat["figures"]}
    others = {}
    for port, check, pin in flat["other"]:
        others.setdefault(port, set()).add(pin)
    rows = []
    for port in sorted(set(directions) | set(flat["ports"]), key=natural):
        if port in clock_pins:
            continue
        if port not in flat["ports"] or port not in directions:
            problems.append(f"{corner}: {port} is a port of only the {'view' if port in directions else 'netlist'}")
            continue
        only_view = sorted(f"{check} to {clock}" for p, check, clock in view_keys - flat_keys if p == port)
        only_flat = sorted(f"{check} to {clock}" for p, check, clock in flat_keys - view_keys if p == port)
        unmatched = []
        if only_view:
            unmatched.append(f"an arc in the view but no path in flat timing ({', '.join(only_view)})")
        if only_flat:
            unmatched.append(f"a path in flat timing but no arc in the view ({', '.join(only_flat)})")
        if port in others:
            unmatched.append(f"paths in flat timing that no arc models (to {', '.join(sorted(others[port]))})")
        note = ""
        if unmatched and port in EXEMPT:
            note = f"exempt: {EXEMPT[port]}"
        elif unmatched:
            problems.append(f"{corner}: {port} has {'; '.join(unmatched)}")
        for check, clock in sorted((c, k) for p, c, k in view_keys & flat_keys if p == port):
            for transition in TRANSITIONS:
                figure = flat["figures"].get((port, check, clock, transition))
                if figure is None:
                    problems.append(f"{corner}: {port} has no {transition} path for its {check} arc to {clock}")
                    continue
                value = view_value(arcs[(port, check, clock)][transition], check, transition, port, clock, flat, view)
                difference = value - figure["value"]
                loss = difference if check in LARGER_IS_OPTIMISTIC else -difference
                # The clock-to-output arcs carry no derate, so a chip timer derates them as cell delays.
                derated = None
                if check in ("max", "min"):
                    derated = value * derates["late" if check == "max" else "early"] - figure["value"]
                rows.append({"port": port, "group": port_group(port), "check": check, "clock": clock,
                             "transition": transition, "view": value, "flat": figure["value"],
                             "difference": difference, "derated": derated, "loss": loss, "pin": figure["pin"],
                             "slack": slacks.get((port, slack_check(check)))})
        # The early arc is told from the late one by its sdf_cond alone, so it must not lie above it.
        launches = {(row["transition"], row["check"]): row["view"] for row in rows
                    if row["port"] == port and row.get("check") in ("max", "min")}
        for transition in TRANSITIONS:
            if launches.get((transition, "min"), float("-inf")) > launches.get((transition, "max"), float("inf")):
                problems.append(f"{corner}: the early {transition} clock-to-output arc of {port} lies above the late one")
        if note or not any(row["port"] == port for row in rows):
            rows.append({"port": port, "group": port_group(port), "check": None, "note": note or "no arc, no path",
                         "slack": None})
    return rows


# tables

def number(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def widest(rows, key="difference"):
    """The row whose difference is largest in size, with its sign."""
    rows = [row for row in rows if row.get("check") and row.get(key) is not None]
    return max(rows, key=lambda row: abs(row[key])) if rows else None


def flagged(rows):
    """Rows where the view is optimistic by more than the port's slack at that check."""
    return [row for row in rows if row.get("check") and row["slack"] is not None and row["loss"] > 0
            and row["loss"] > row["slack"]]


def smallest_slack(rows, check):
    values = [row["slack"] for row in rows if row["slack"] is not None and slack_check(row["check"]) == check]
    return min(values) if values else None


def write_rows(path, rows, corner, origin):
    with open(path, "w") as out:
        out.write(f"# salado_mv view arcs against flat timing at {corner}, func mode (ps), written by "
                  f"scripts/arc_compare.py\n# {origin}\n")
        out.write(f"{'port':<20} {'check':<5} {'clock':<7} {'edge':<4} {'view':>9} {'flat':>9} {'diff':>8} "
                  f"{'derated':>8} {'slack':>8}  flat endpoint or start\n")
        for row in rows:
            if row.get("check"):
                out.write(f"{row['port']:<20} {row['check']:<5} {row['clock']:<7} {row['transition']:<4} "
                          f"{row['view']:9.2f} {row['flat']:9.2f} {row['difference']:+8.2f} "
                          f"{number(row['derated'], True):>8} {number(row['slack']):>8}  {row['pin']}\n")
            else:
                out.write(f"{row['port']:<20} {row['note']}\n")


def write_ports(path, results, corners, origin):
    """One line per port: the largest difference of each check and the slacks, at every corner."""
    ports = sorted({row["port"] for rows in results.values() for row in rows}, key=natural)
    columns = []
    for corner in corners:
        columns += [f"{check}_{corner}" for check in CHECKS]
        columns += [f"slack_setup_{corner}", f"slack_hold_{corner}"]
    with open(path, "w") as out:
        out.write(f"# salado_mv port differences, view minus flat (ps), with the block-level slacks of the top "
                  f"sessions, written by scripts/arc_compare.py\n# {origin}\n")
        out.write(f"{'port':<20} {'group':<10} " + " ".join(f"{column:>13}" for column in columns) + "  flags\n")
        for port in ports:
            cells = []
            flags = []
            notes = set()
            for corner in corners:
                rows = [row for row in results[corner] if row["port"] == port]
                group = rows[0]["group"]
                for check in CHECKS:
                    row = widest([row for row in rows if row.get("check") == check])
                    cells.append(number(row["difference"], True) if row else "-")
                cells += [number(smallest_slack(rows, check)) for check in ("setup", "hold")]
                flags += sorted({f"{row['check']}@{corner}" for row in flagged(rows)})
                notes |= {row["note"] for row in rows if not row.get("check")}
            out.write(f"{port:<20} {group:<10} " + " ".join(f"{cell:>13}" for cell in cells) + "  "
                      + " ".join(flags + sorted(notes)) + "\n")


def write_summary(path, results, corners, origin, derates):
    header = (f"{'group':<11} {'corner':<6} {'setup':>7} {'hold':>7} {'c2o max':>8} {'c2o min':>8} "
              f"{'derated':>8} {'derated':>8} {'setup':>7} {'hold':>7} {'flagged':>7}")
    header_two = (f"{'':<11} {'':<6} {'':>7} {'':>7} {'':>8} {'':>8} {'c2o max':>8} {'c2o min':>8} "
                  f"{'slack':>7} {'slack':>7} {'ports':>7}")
    lines = [
        "salado_mv Liberty views against flat timing of both levels at the ports, func mode (ps)",
        origin,
        "",
        header,
        header_two,
        "-" * len(header),
    ]
    for group in GROUPS:
        for corner in corners:
            rows = [row for row in results[corner] if row["group"] == group]
            cells = []
            for check in CHECKS:
                row = widest([row for row in rows if row.get("check") == check])
                cells.append(number(row["difference"], True) if row else "-")
            for check in ("max", "min"):
                row = widest([row for row in rows if row.get("check") == check], "derated")
                cells.append(number(row["derated"], True) if row else "-")
            cells += [number(smallest_slack(rows, check)) for check in ("setup", "hold")]
            cells.append(str(len({row["port"] for row in flagged(rows)})))
            widths = (7, 7, 8, 8, 8, 8, 7, 7, 7)
            lines.append(f"{group:<11} {corner:<6} " + " ".join(f"{cell:>{width}}" for cell, width in zip(cells, widths)))
    notes = (
        "The views are read at the clock and data slews that flat timing has at the pins with the committed "
        "driving cell, and at the committed output load plus the pin's own capacitance, which the load axis "
        "of the view counts. "
        "Each difference is the largest in size within the group, view minus flat, with its sign. A negative "
        "setup, hold or c2o max difference, and a positive c2o min difference, is optimistic for integration. "
        "The derated columns take the view's clock-to-output arcs times the cell derates of the block's own "
        f"constraints ({derates['late']} late, {derates['early']} early), because those arcs carry none. The "
        "slacks are the smallest block-level slacks among the group's ports, from a session of the top with the "
        "slices by their views and the committed constraints, and a port is flagged where its view is optimistic "
        "by more than its slack at that check."
    )
    lines += [""] + textwrap.wrap(notes, len(header), break_on_hyphens=False)
    flags = sorted({(row["port"], row["check"], corner) for corner in corners for row in flagged(results[corner])})
    if flags:
        lines += [""] + textwrap.wrap("Flagged: " + ", ".join(f"{port} ({check} at {corner})"
                                                            for port, check, corner in flags) + ".", len(header))
    exempt = sorted({row["port"] for rows in results.values() for row in rows
                     if row.get("note", "").startswith("exempt")})
    for port in exempt:
        lines += [""] + textwrap.wrap(f"{port} has paths that no arc models, which are exempt: {EXEMPT[port]}.",
                                      len(header))
    untimed = sorted({row["port"] for rows in results.values() for row in rows if row.get("note") == "no arc, no path"},
                     key=natural)
    if untimed:
        lines += [""] + textwrap.wrap(f"Neither an arc nor a path: {', '.join(untimed)}.", len(header))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+) -cell_delay -net_delay$")


def read_derates(path):
    """The design-wide cell derates of the constraints, which a chip timer applies to the view's delay arcs."""
    derates = {}
    for number_, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("set_timing_derate") and "[" not in line:
            match = DERATE.match(line)
            if not match or match.group(1) in derates:
                raise CheckError(f"{path}:{number_}: unparsed line: {line}")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path} sets no design-wide early and late cell derate")
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--sdc", default="constraints/salado_mv.func.sdc")
    parser.add_argument("--derate-sdc", default="constraints/common.sdc")
    parser.add_argument("--top-results", required=True, help="folder of the top's databases, for the block-level slacks")
    parser.add_argument("--top-stage", default="12_eco")
    parser.add_argument("--slice-views", required=True, help="folder of the slice's abstract and Liberty views")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--instances", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_32x46 fakeram_256x64")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="another Liberty view for a corner, such as a copy with a planted fault")
    parser.add_argument("--flat", help="folder of earlier session results to read instead of running the sessions")
    parser.add_argument("--report-ports", default="", help="ports whose full paths are reported for a hand check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--uncompared", action="append", default=[], metavar="PIN:RELATED",
                        help="a combinational arc of the views that flat timing leaves untimed, taken as it stands")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    # A failed run leaves no tables behind, so that none from an earlier run can pass for its result.
    for path in [args.summary, os.path.join(args.work, "ports.txt")]:
        if os.path.exists(path):
            os.remove(path)
    handoff = args.handoff
    views = {corner: os.path.join(handoff, f"salado_mv_{corner.lower()}.lib") for corner in args.corners}
    for option in args.view:
        corner, _, path = option.partition("=")
        if corner not in views or not path:
            print(f"FAIL arcs: --view {option} names no corner of {' '.join(args.corners)}")
            return 1
        views[corner] = path
    problems = []
    try:
        netlists = [os.path.join(handoff, name) for name in ("salado_mv.v", "verifier_slice.v")]
        top_spef = os.path.join(handoff, "salado_mv.spef")
        slice_spef = os.path.join(handoff, "verifier_slice.spef")
        origin_path = os.path.join(handoff, "origin.txt")
        needed = list(views.values()) + netlists + [top_spef, slice_spef, args.sdc, args.derate_sdc, origin_path]
        top_database = os.path.join(args.top_results, args.top_stage)
        slice_lef = os.path.join(args.slice_views, "verifier_slice.lef")
        slice_libs = {corner: os.path.join(args.slice_views, f"verifier_slice_{corner.lower()}.lib")
                      for corner in args.corners}
        if args.flat:
            needed += [os.path.join(args.flat, f"{kind}_{corner}.txt") for kind in ("flat", "slack")
                       for corner in args.corners]
        else:
            needed += [f"{top_database}.odb", f"{top_database}.spef", slice_lef] + list(slice_libs.values())
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        origin = open(origin_path).read().strip()
        derates = read_derates(args.derate_sdc)

        read = {corner: read_view(path, args.uncompared) for corner, path in views.items()}

        results = {}
        tool = shlex.split(args.pnr) + ["-exit", "scripts/arc_compare.tcl"]
        for corner in args.corners:
            flat_path = os.path.join(args.flat or args.work, f"flat_{corner}.txt")
            slack_path = os.path.join(args.flat or args.work, f"slack_{corner}.txt")
            if not args.flat:
                for path in (flat_path, slack_path):
                    if os.path.exists(path):
                        os.remove(path)
                run(tool, {
                    "ARCS_SESSION": "flat", "ARCS_THREADS": str(args.threads), "ARCS_OUT": flat_path,
                    "ARCS_REPORT_PORTS": args.report_ports,
                    "FLAT_DESIGN": "salado_mv", "FLAT_CORNER": corner, "FLAT_MACROS": args.macros,
                    "FLAT_NETLISTS": " ".join(netlists), "FLAT_SDC": args.sdc, "FLAT_SPEF": top_spef,
                    "FLAT_BLOCK_SPEFS": " ".join(f"{instance}={slice_spef}" for instance in args.instances),
                }, os.path.join(args.work, f"flat_{corner}.log"), args.timeout)
                run(tool, {
                    "ARCS_SESSION": "top", "ARCS_THREADS": str(args.threads), "ARCS_OUT": slack_path,
                    "ARCS_CORNER": corner, "ARCS_STAGE": args.top_stage, "ARCS_SLICE_LIB": slice_libs[corner],
                    "RESULTS": args.top_results, "SDC": args.sdc, "SLICE_LEF": slice_lef,
                    "SLICE_LIB": slice_libs[corner],
                }, os.path.join(args.work, f"slack_{corner}.log"), args.timeout)
            flat = read_flat(flat_path, corner)
            slacks = read_slacks(slack_path, corner)
            results[corner] = compare(read[corner], flat, slacks, corner, derates, problems)
            for row in results[corner]:
                if row["group"] is None:
                    problems.append(f"{corner}: {row['port']} belongs to no port group")
            write_rows(os.path.join(args.work, f"rows_{corner}.txt"), results[corner], corner, origin)
    except CheckError as error:
        print(f"FAIL arcs: {error}")
        return 1

    for problem in problems:
        print(f"FAIL arcs: {problem}")
    if problems:
        return 1
    write_ports(os.path.join(args.work, "ports.txt"), results, args.corners, origin)
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    write_summary(args.summary, results, args.corners, origin, derates)
    for corner in args.corners:
        for row in flagged(results[corner]):
            print(f"FLAG {row['port']} {row['check']} {row['transition']} at {corner}: view {row['view']:.1f}, "
                  f"flat {row['flat']:.1f}, optimistic by {row['loss']:.1f} against a slack of {row['slack']:.1f}")
    print(open(args.summary).read(), end="")
    for arc in args.uncompared:
        print(f"NOTE arcs: combinational arc {arc} is in every view and was not compared, since flat timing "
              f"leaves it untimed")
    count = len({row["port"] for corner in args.corners for row in flagged(results[corner])})
    print(f"PASS arcs: every port's arcs match its flat paths at {' and '.join(args.corners)}, "
          f"{count} ports flagged, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
