#!/usr/bin/env python3
"""Power of the sign-off runs of both levels by cause and by unit, with the macros' access and clock rates."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE_MW = 0.1
BLOCK = "verifier_slice"

CLOCK_TREE_NAMES = re.compile(r"clkbuf|clk_trunk|clk_delay|sram_clock_buffer|copy_clock_buffer|_register_root")
FLOP_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

CAUSES = ["flip-flops", "clock gates", "clock tree buffers", "hold buffers", "other buffers and inverters",
          "other logic", "taps and fill"]


class PowerError(Exception):
    pass


def read_instances(path):
    """Rows of a per-instance power table, in watts."""
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != INSTANCE_COLUMNS:
                raise PowerError(f"{path}: header is {header}, expected {INSTANCE_COLUMNS}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise PowerError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    raise PowerError(f"{path}:{number}: unparsed number: {line.strip()[:80]}")
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise PowerError(f"{path}:{number}: negative or missing power: {line.strip()[:80]}")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_macro_figures(path):
    """The specification's fixed power per macro master, in mW, as the level's limits file holds it."""
    try:
        with open(path, "rb") as limits:
            figures = tomllib.load(limits)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise PowerError(f"no [power] macro_mw in {path}: {error}")
    return {master: float(value) for master, value in figures.items()}


def read_report_power(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as report:
            return float(json.load(report)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"no power_mw in {path}: {error}")


def clock_edge_energy_pj(master):
    """Energy of one edge at the clock pin of a memory view, taken from its Liberty file."""
    path = os.path.join(LIBERTY_DIR, f"{master}.lib")
    try:
        text = open(path).read()
    except OSError as error:
        raise PowerError(f"cannot read the view of {master}: {error}")
    unit = re.search(r'leakage_power_unit\s*:\s*"1uW"', text)
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    energies = {}
    if pin:
        for edge in ("rise_power", "fall_power"):
            match = re.search(edge + r'\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', pin.group(1))
            if match:
                energies[edge] = {float(value) for value in match.group(1).split(",")}
    if not unit or len(energies) != 2 or len(energies["rise_power"] | energies["fall_power"]) != 1:
        raise PowerError(f"{path}: no single clock-edge energy on pin clk")
    return energies["rise_power"].pop()


def unescape(name):
    return name.replace("\\", "")


def read_activity(path):
    """{pin: (toggles per second, duty)} from an activity file of the sign-off run."""
    activity = {}
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, start=1):
                if not line.strip():
                    continue
                # The file ends in the loop that applies the values, which is no data.
                if line.startswith("foreach "):
                    break
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                if not match:
                    raise PowerError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise PowerError(f"{path}:{number}: unparsed number: {line.strip()[:80]}")
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    if "clk" not in activity:
        raise PowerError(f"{path} has no activity on the clk port")
    return activity


def cause_of(instance, cell):
    if cell.startswith("fakeram_"):
        return f"SRAM view, {cell}"
    if cell == BLOCK:
        return "slices"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP_CELLS.match(cell):
        return "flip-flops"
    if CLOCK_TREE_NAMES.search(instance):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if BUFFER_CELLS.match(cell):
        return "other buffers and inverters"
    if PHYSICAL_CELLS.match(cell):
        return "taps and fill"
    return "other logic"


def unit_of(instance):
    """Hierarchy prefix of a cell, with generate indices as N, or the name class of a top-level cell."""
    parts = instance.split(".")
    if len(parts) > 1:
        depth = 3 if len(parts) > 3 and parts[1] == "u_walker" else 1
        return re.sub(r"\[\d+\]", "[N]", ".".join(parts[:depth]))
    if re.fullmatch(r"_\d+_", instance):
        return "unnamed (synthesis)"
    if re.match(r"(FILLER|TAP|PHY)", instance):
        return "taps and fill"
    stem = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", instance)
    if not stem:
        return instance
    for merged in ("clkbuf", "clk_trunk"):
        if stem.group(0).startswith(merged):
            return f"{merged}*"
    return f"{stem.group(0)}*"


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += row[index + 2] * 1e3


def level_power(rows, macro_mw, block_mw=None):
    """Tables by cause and by unit, in mW, and the level's total."""
    causes = {}
    units = {}
    masters = {}
    blocks = 0
    for row in rows:
        instance, cell = row[0], row[1]
        if cell in macro_mw:
            masters[cell] = masters.get(cell, 0) + 1
        elif cell.startswith("fakeram_"):
            raise PowerError(f"macro {instance} is a {cell}, which has no figure in the specification")
        if cell == BLOCK:
            blocks += 1
            continue
        add(causes, cause_of(instance, cell), row)
        add(units, unit_of(instance), row)
    if blocks and block_mw is None:
        raise PowerError(f"the level holds {blocks} {BLOCK} instances, but no figure for them was given")

    fixed = []
    for master in sorted(masters):
        fixed.append((f"SRAM fixed figure, {master}", masters[master], macro_mw[master] * masters[master]))
    if blocks:
        fixed.append((f"slices at {block_mw:.2f} mW", blocks, block_mw * blocks))

    ordered = [key for key in sorted(causes) if key.startswith("SRAM view")]
    ordered += [key for key in CAUSES if key in causes]
    cause_rows = [(name, count, None, None, None, total) for name, count, total in fixed]
    cause_rows += [(key, *causes[key]) for key in ordered]
    unit_rows = [(key, *values) for key, values in sorted(units.items(), key=lambda item: -item[1][4])]
    total = sum(row[5] for row in cause_rows)
    return cause_rows, unit_rows, total, masters


def macro_rates(rows, activity, frequency):
    """Access and clock rates per memory instance, as shares of clock cycles."""
    rates = []
    for row in rows:
        instance, cell = row[0], row[1]
        if not cell.startswith("fakeram_"):
            continue
        pins = {}
        for pin in ("ce_in", "we_in", "clk"):
            key = f"{instance}.{pin}"
            if key not in activity:
                raise PowerError(f"no activity on {key}")
            pins[pin] = activity[key]
        ce = pins["ce_in"][1]
        write = pins["we_in"][1]
        clock = pins["clk"][0] / 2 / frequency
        rates.append({"instance": instance, "cell": cell, "ce": ce, "write": write, "read": ce - write,
                      "clock": clock})
    return rates


def gate_rates(activity):
    """Enable duty and running share of each clock gate, counted in cycles of the gate's own clock."""
    rates = []
    for pin in sorted(activity):
        if pin.endswith("u_icg.ENA"):
            instance = pin[:-len(".ENA")]
            for other in ("GCLK", "CLK"):
                if f"{instance}.{other}" not in activity:
                    raise PowerError(f"no activity on {instance}.{other}")
            source = activity[f"{instance}.CLK"][0]
            if source <= 0:
                raise PowerError(f"the clock of {instance} never toggles")
            rates.append({"instance": instance, "enable": activity[pin][1], "frequency": source / 2,
                          "clock": activity[f"{instance}.GCLK"][0] / source})
    return rates


def savings(rates, energies, frequency):
    """mW saved per memory if its clock ran only in cycles with ce_in high."""
    for rate in rates:
        energy = energies[rate["cell"]]
        rate["saving_mw"] = energy * 1e-12 * 2 * frequency * max(rate["clock"] - rate["ce"], 0.0) * 1e3
    return rates


def by_kind(rates):
    """Mean rates and summed saving per memory master, which serves one role in each level."""
    kinds = {}
    for rate in rates:
        kind = kinds.setdefault(rate["cell"], {"count": 0, "ce": 0.0, "write": 0.0, "read": 0.0, "clock": 0.0,
                                               "saving_mw": 0.0, "instances": set()})
        kind["count"] += 1
        kind["instances"].add(re.sub(r"\[\d+\]", "[N]", rate["instance"]))
        for key in ("ce", "write", "read", "clock", "saving_mw"):
            kind[key] += rate[key]
    for kind in kinds.values():
        for key in ("ce", "write", "read", "clock"):
            kind[key] /= kind["count"]
    return kinds


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def mw(value):
    return "" if value is None else f"{value:.3f}"


def power_table(title, rows, total, reference=None):
    body = [[name, count, mw(internal), mw(switching), mw(leakage), mw(total_mw)]
            for name, count, internal, switching, leakage, total_mw in rows]
    body.append(["total", "", "", "", "", mw(total)])
    if reference is not None:
        body.append(["sign-off power_mw", "", "", "", "", mw(reference)])
    return list_table(title, ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], body,
                      [34, 10, 14, 14, 14, 14])


def power_csv(writer, level, section, rows, total):
    for name, count, internal, switching, leakage, total_mw in rows:
        writer.writerow([level, section, name, count, mw(internal), mw(switching), mw(leakage), mw(total_mw)])
    writer.writerow([level, section, "total", "", "", "", "", mw(total)])


def check_sum(level, total, reference):
    if abs(total - reference) > SUM_TOLERANCE_MW:
        raise PowerError(f"{level}: the groups add up to {total:.3f} mW, but report.json gives {reference:.3f} mW "
                         f"(more than {SUM_TOLERANCE_MW} mW apart)")


def analyse(args):
    levels = []
    slice_rows = read_instances(os.path.join(args.slice, "power", "instances.tsv"))
    top_rows = read_instances(os.path.join(args.top, "power", "instances.tsv"))
    slice_reference = read_report_power(args.slice)
    top_reference = read_report_power(args.top)

    slice_macros = read_macro_figures(args.slice_limits)
    slice_causes, slice_units, slice_total, slice_masters = level_power(slice_rows, slice_macros)
    check_sum(BLOCK, slice_total, slice_reference)
    top_causes, top_units, top_total, top_masters = level_power(top_rows, read_macro_figures(args.top_limits),
                                                                slice_reference)
    check_sum("salado_mv", top_total, top_reference)
    levels.append(("verifier_slice", args.slice, slice_rows, slice_causes, slice_units, slice_total, slice_reference))
    levels.append(("salado_mv", args.top, top_rows, top_causes, top_units, top_total, top_reference))

    energies = {master: clock_edge_energy_pj(master) for master in {**slice_masters, **top_masters}}
    rates = {}
    gates = {}
    frequency = None
    for level, run, rows, *_ in levels:
        activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        level_frequency = activity["clk"][0] / 2
        if frequency is not None and abs(level_frequency / frequency - 1) > 1e-3:
            raise PowerError(f"the clocks of the two runs differ: {frequency:.4g} and {level_frequency:.4g} Hz")
        frequency = level_frequency
        rates[level] = savings(macro_rates(rows, activity, frequency), energies, frequency)
        gates[level] = gate_rates(activity)
    return levels, rates, gates, energies, frequency


def gated_table(writer, levels, rates):
    """Each level's power if every memory clock ran only in cycles with ce_in high."""
    lines = ["Power with gated memory clocks", "------------------------------", "",
             "The slice's saving counts once for each slice instance at the top. The fixed SRAM figures do not "
             "change, and the new gates' own power is left out.", ""]
    writer.writerow([])
    writer.writerow(["level", "now_mw", "memories_mw", "slices_mw", "gated_mw"])
    body = []
    block_saving = 0.0
    for level, run, rows, causes, units, total, reference in levels:
        own = sum(rate["saving_mw"] for rate in rates[level])
        blocks = sum(1 for row in rows if row[1] == BLOCK)
        inner = blocks * block_saving
        gated = total - own - inner
        body.append([level, mw(total), mw(own), mw(inner), mw(gated)])
        writer.writerow([level, mw(total), mw(own), mw(inner), mw(gated)])
        if level == BLOCK:
            block_saving = own
    return lines + list_table("Saving of gated memory clocks", ["level", "now mW", "own memories mW",
                                                                "slices mW", "gated mW"], body)


def write_outputs(args, levels, rates, gates, energies, frequency):
    lines = ["Power by cause and unit", "=======================", "",
             f"Generated by scripts/power_groups.py from {args.slice} and {args.top}.", "",
             f"The clock runs at {frequency / 1e6:.2f} MHz (the clk port's toggle rate over two). The fixed SRAM "
             "figures are the specification's and stand in for the memories' own power, so they and the slice "
             "figure have no split into internal, switching and leakage power.", ""]
    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["level", "section", "group", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for level, run, rows, causes, units, total, reference in levels:
            lines += [level, "-" * len(level), ""]
            lines += power_table(f"{level} by cause", causes, total, reference)
            lines += power_table(f"{level} by unit (cells only)", units, sum(row[5] for row in units))
            power_csv(writer, level, "cause", causes, total)
            power_csv(writer, level, "unit", units, sum(row[5] for row in units))

        lines += ["Memory access and clock rates", "-----------------------------", "",
                  "Each rate is a share of clock cycles. For ce_in and we_in it is the signal's duty, which equals "
                  "the share of cycles only for signals that change at clock edges. Writes are taken as the cycles "
                  "with we_in high and reads as ce_in high less writes, because every wrapper raises ce_in with "
                  "we_in. The clock share is the clk pin's toggle rate over two clock frequencies. The saving is "
                  "what a memory would save if its clock ran only in cycles with ce_in high, at the view's clock "
                  f"energy ({', '.join(f'{master} {energy} pJ' for master, energy in sorted(energies.items()))} "
                  "per edge).", ""]
        writer.writerow([])
        writer.writerow(["level", "instance", "cell", "ce", "write", "read", "clock", "saving_mw"])
        for level in rates:
            body = []
            for rate in rates[level]:
                body.append([rate["instance"], rate["cell"], f"{rate['ce']:.3f}", f"{rate['write']:.3f}",
                             f"{rate['read']:.3f}", f"{rate['clock']:.3f}", f"{rate['saving_mw']:.3f}"])
                writer.writerow([level, rate["instance"], rate["cell"], f"{rate['ce']:.4f}", f"{rate['write']:.4f}",
                                 f"{rate['read']:.4f}", f"{rate['clock']:.4f}", f"{rate['saving_mw']:.4f}"])
            lines += list_table(f"{level} memories", ["instance", "cell", "ce_in", "write", "read", "clock",
                                                      "saving mW"], body)
            kinds = by_kind(rates[level])
            body = [[cell, ", ".join(sorted(kind["instances"])), kind["count"], f"{kind['ce']:.3f}",
                     f"{kind['write']:.3f}", f"{kind['read']:.3f}", f"{kind['clock']:.3f}", f"{kind['saving_mw']:.3f}"]
                    for cell, kind in sorted(kinds.items())]
            lines += list_table(f"{level} memories by kind (mean rates, summed saving)",
                                ["cell", "instances", "count", "ce_in", "write", "read", "clock", "saving mW"], body)

        lines += gated_table(writer, levels, rates)
        lines += ["Clock gates", "-----------", "",
                  "The enable share is the ENA pin's duty. The clock share is the GCLK pin's toggle rate over the "
                  "CLK pin's, so both count cycles of the gate's own clock.", ""]
        writer.writerow([])
        writer.writerow(["level", "gate", "clock_mhz", "enable", "clock"])
        for level in gates:
            body = [[gate["instance"], f"{gate['frequency'] / 1e6:.2f}", f"{gate['enable']:.3f}",
                     f"{gate['clock']:.3f}"] for gate in gates[level]]
            for gate in gates[level]:
                writer.writerow([level, gate["instance"], f"{gate['frequency'] / 1e6:.2f}", f"{gate['enable']:.4f}",
                                 f"{gate['clock']:.4f}"])
            lines += list_table(f"{level} clock gates", ["gate", "clock MHz", "ENA duty", "GCLK cycles"], body)
    with open(args.rst, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off run folder of verifier_slice")
    parser.add_argument("--top", required=True, help="sign-off run folder of salado_mv")
    parser.add_argument("--slice-limits", default="signoff/verifier_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/salado_mv.limits.toml")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    try:
        levels, rates, gates, energies, frequency = analyse(args)
        for folder in {os.path.dirname(args.rst), os.path.dirname(args.csv)} - {""}:
            os.makedirs(folder, exist_ok=True)
        write_outputs(args, levels, rates, gates, energies, frequency)
    except PowerError as error:
        print(f"FAIL power groups: {error}")
        return 1
    for level, run, rows, causes, units, total, reference in levels:
        print(f"POWER {level} signoff {total:.2f} (report.json {reference:.2f})")
    print(f"wrote {args.rst} and {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
