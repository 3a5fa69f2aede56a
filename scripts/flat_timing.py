#!/usr/bin/env python3
"""Flat timing of the top with every slice instance, by mode and corner, and the slice port budgets."""

import argparse
import os
import re
import shlex
import subprocess
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? -(min|max) -add_delay \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$")


class CheckError(Exception):
    pass


def run(command, environment, log_path, timeout):
    """One session of the layout tool; a crash, an error or a time-out fails the check."""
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


def read_budgets(path, clock):
    """Per-port delays, period and uncertainty of the block's written constraints."""
    budgets = {}
    period = None
    uncertainty = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            kind, value, reference, side, port = match.groups()
            if reference != clock:
                raise CheckError(f"{path}:{number}: {port} is budgeted against {reference}, not {clock}")
            budgets.setdefault(port, {"kind": kind})[side] = float(value)
        elif line.startswith("create_clock"):
            match = CLOCK.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            if match.group(1) == clock:
                period = float(match.group(2))
        elif line.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            if match.group(3) == clock:
                uncertainty[match.group(1)] = float(match.group(2))
    if period is None or set(uncertainty) != {"setup", "hold"} or not budgets:
        raise CheckError(f"{path} gives no period, uncertainty or port delay for {clock}")
    for port, budget in budgets.items():
        if "min" not in budget or "max" not in budget:
            raise CheckError(f"{path}: {port} lacks a -min or -max delay")
    return budgets, period, uncertainty


def read_results(path):
    """The flat session's figures: design slack, block means and one line per block port."""
    figures = {"means": {}, "ports": [], "groups": {}, "reference": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "slack" and words[1] == "setup" and words[4] == "hold" and len(words) == 7:
                figures["setup"] = (float(words[2]), float(words[3]))
                figures["hold"] = (float(words[5]), float(words[6]))
            elif words[0] == "mean" and len(words) == 4:
                figures["means"][words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 8 and words[3] in ("input", "output"):
                values = [None if word == "-" else float(word) for word in words[4:]]
                figures["ports"].append({"instance": words[1], "port": words[2], "direction": words[3],
                                         "setup": values[0], "late": values[1],
                                         "hold": values[2], "early": values[3]})
            elif words[0] == "group" and len(words) == 6:
                figures["groups"][words[1]] = {
                    "setup": None if words[2] == "-" else (float(words[2]), words[3]),
                    "hold": None if words[4] == "-" else (float(words[4]), words[5])}
            elif words[0] == "reference" and len(words) >= 3 and len(words) % 2 == 1:
                figures["reference"] = " ".join(words[1:])
            elif words[0] == "end" and len(words) == 2:
                ended = int(words[1]) == len(figures["ports"])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or "setup" not in figures:
        raise CheckError(f"{path} is incomplete")
    return figures


def port_reference(tool, args, mode, corner, work):
    """The top's reference register of each clock at a mode and corner, as a session of the top alone takes it."""
    out = os.path.join(work, f"reference_{mode}_{corner}.txt")
    if os.path.exists(out):
        os.remove(out)
    run(tool + ["-exit", "scripts/port_reference.tcl"], {
        "RESULTS": args.reference_results, "REFERENCE_STAGE": args.reference_stage,
        "SLICE_LEF": args.slice_lef, "SLICE_LIB": args.slice_lib, "SDC": args.sdc.format(mode=mode),
        "VIEW_CORNER": corner, "REFERENCE_MODE": mode, "REFERENCE_OUT": out, "PNR_THREADS": "4",
    }, os.path.join(work, f"reference_{mode}_{corner}.log"), args.timeout)
    pins = {}
    for number, line in enumerate(open(out), 1):
        words = line.split()
        if len(words) != 8 or words[0] != "reference" or words[1] != mode or words[2] != corner:
            raise CheckError(f"{out}:{number}: unparsed line: {line.strip()}")
        pins[words[3]] = words[4]
    if set(pins) != {"clk", "axi_clk"}:
        raise CheckError(f"{out} names no reference register for {sorted({'clk', 'axi_clk'} - set(pins))}")
    return " ".join(f"{clock} {pin}" for clock, pin in pins.items())


def judge_ports(figures, budgets, period, uncertainty):
    """Budget margins of every port, in ps; a negative margin means the outside took more than its share."""
    rows = []
    for entry in figures["ports"]:
        mean = figures["means"].get(entry["instance"])
        budget = budgets.get(entry["port"])
        timed = entry["setup"] is not None or entry["hold"] is not None
        row = dict(entry, budget=budget, setup_margin=None, hold_margin=None, note="")
        if budget is None:
            row["note"] = "timed without a budget" if timed else "no budget, not timed"
        elif budget["kind"] != entry["direction"]:
            row["note"] = f"budgeted as {budget['kind']}"
        elif not timed:
            row["note"] = "not timed"
        elif entry["direction"] == "input":
            if entry["setup"] is not None:
                row["setup_margin"] = budget["max"] - (entry["late"] - mean)
            if entry["hold"] is not None:
                row["hold_margin"] = (entry["early"] - mean) - budget["min"]
        else:
            if entry["setup"] is not None:
                assumed = period + mean - uncertainty["setup"] - budget["max"]
                row["setup_margin"] = entry["late"] + entry["setup"] - assumed
            if entry["hold"] is not None:
                assumed = mean + uncertainty["hold"] - budget["min"]
                row["hold_margin"] = assumed - (entry["early"] - entry["hold"])
        rows.append(row)
    return rows


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command")
    parser.add_argument("--design", default="salado_mv")
    parser.add_argument("--block-design", default="verifier_slice")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--instances", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    parser.add_argument("--spef", required=True, help="the top's parasitics, with {corner}")
    parser.add_argument("--block-spef", required=True,
                        help="the block's parasitics, with {corner} and {instance} where they differ")
    parser.add_argument("--sdc", default="constraints/salado_mv.{mode}.sdc")
    parser.add_argument("--block-sdc", default="constraints/verifier_slice.{mode}.sdc")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_32x46 fakeram_256x64")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reference-results", help="the top's layout folder, whose own session names the "
                        "registers that the top's port delays count from")
    parser.add_argument("--reference-stage", default="12_eco")
    parser.add_argument("--slice-lef")
    parser.add_argument("--slice-lib", help="the slice's view at SS, beside those of the other corners")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    tool = shlex.split(args.pnr)
    summary = []
    slack_misses = []
    budget_misses = []
    instance_worst = {}
    session_worst = {}
    session_groups = {}
    try:
        needed = [args.netlist, args.block_netlist]
        needed += [pattern.format(mode=mode) for pattern in (args.sdc, args.block_sdc) for mode in args.modes]
        needed += [args.spef.format(corner=corner) for corner in args.corners]
        needed += [args.block_spef.format(corner=corner, instance=instance)
                   for corner in args.corners for instance in args.instances]
        missing = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")

        for mode in args.modes:
            budget_sdc = os.path.join(args.work, f"{args.block_design}.{mode}.budgets.sdc")
            if os.path.exists(budget_sdc):
                os.remove(budget_sdc)
            run(tool + ["-exit", "scripts/block_budgets.tcl"], {
                "FLAT_CORNER": args.corners[0], "FLAT_MACROS": args.macros,
                "BUDGET_NETLIST": args.block_netlist, "BUDGET_DESIGN": args.block_design,
                "BUDGET_SDC": args.block_sdc.format(mode=mode), "BUDGET_OUT": budget_sdc,
            }, os.path.join(args.work, f"budgets_{mode}.log"), args.timeout)
            budgets, period, uncertainty = read_budgets(budget_sdc, args.clock)

            for corner in args.corners:
                name = f"{mode}_{corner}"
                results = os.path.join(args.work, f"{name}.txt")
                if os.path.exists(results):
                    os.remove(results)
                reference = {}
                if args.reference_results:
                    reference = {"FLAT_PORT_REFERENCE": port_reference(tool, args, mode, corner, args.work)}
                run(tool + ["-exit", "scripts/flat_timing.tcl"], {**reference,
                    "FLAT_CORNER": corner, "FLAT_DESIGN": args.design, "FLAT_MACROS": args.macros,
                    "FLAT_NETLISTS": f"{args.netlist} {args.block_netlist}",
                    "FLAT_SDC": args.sdc.format(mode=mode), "FLAT_SPEF": args.spef.format(corner=corner),
                    "FLAT_BLOCK_SPEFS": " ".join(
                        f"{instance}={args.block_spef.format(corner=corner, instance=instance)}"
                        for instance in args.instances),
                    "FLAT_RESULTS": results, "FLAT_BUDGET_CLOCK": args.clock,
                }, os.path.join(args.work, f"{name}.log"), args.timeout)
                figures = read_results(results)
                session_groups[name] = (figures["groups"], figures["reference"])
                missing = sorted(set(args.instances) - set(figures["means"]))
                if missing:
                    raise CheckError(f"{name}: no register mean for {missing}")
                rows = judge_ports(figures, budgets, period, uncertainty)

                with open(os.path.join(args.work, f"{name}_ports.txt"), "w") as table:
                    table.write(f"# {mode} at {corner}: flat slack through each block port and the margin left on "
                                f"its budget (ps)\n")
                    table.write(f"{'instance':10} {'port':24} {'dir':6} {'setup':>8} {'hold':>8} "
                                f"{'budget':>8} {'setup_m':>8} {'hold_m':>8} note\n")
                    for row in rows:
                        budget = row["budget"]["max"] if row["budget"] else None
                        table.write(f"{row['instance']:10} {row['port']:24} {row['direction']:6} "
                                    f"{number(row['setup']):>8} {number(row['hold']):>8} {number(budget):>8} "
                                    f"{number(row['setup_margin']):>8} {number(row['hold_margin']):>8} "
                                    f"{row['note']}\n")

                per_instance = {instance: [row for row in rows if row["instance"] == instance]
                                for instance in args.instances}
                for instance, instance_rows in per_instance.items():
                    if not any(row["setup_margin"] is not None for row in instance_rows):
                        budget_misses.append((float("-inf"), f"{name}: no port of {instance} is timed"))
                    margins = [row[side] for row in instance_rows for side in ("setup_margin", "hold_margin")
                               if row[side] is not None]
                    worst = min(margins) if margins else None
                    session_worst[(instance, name)] = worst
                    previous = instance_worst.get(instance)
                    if worst is not None and (previous is None or worst < previous[0]):
                        instance_worst[instance] = (worst, name)
                for row in rows:
                    where = f"{name} {row['instance']}/{row['port']}"
                    if row["note"] == "timed without a budget" or row["note"].startswith("budgeted as"):
                        budget_misses.append((float("-inf"), f"{where}: {row['note']}"))
                    for side in ("setup_margin", "hold_margin"):
                        if row[side] is not None and row[side] < 0:
                            budget_misses.append((row[side], f"{where}: {side.split('_')[0]} budget short by "
                                                             f"{-row[side]:.1f} ps"))
                margins = [row[side] for row in rows for side in ("setup_margin", "hold_margin")
                           if row[side] is not None]
                timed = sum(1 for row in rows if row["setup_margin"] is not None or row["hold_margin"] is not None)
                summary.append((mode, corner, *figures["setup"], *figures["hold"], timed, len(rows),
                                min(margins) if margins else None))
                for label, (worst, total) in (("setup", figures["setup"]), ("hold", figures["hold"])):
                    if worst < 0:
                        slack_misses.append(f"{name}: {label} WNS {worst:.1f} ps, TNS {total:.1f} ps")
    except (OSError, CheckError) as error:
        print(f"FAIL flat timing: {error}")
        print("FAIL port budgets: not judged, because the flat run did not finish")
        return 1

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'hold WNS':>10} {'TNS':>12} {'ports timed':>12} "
          f"{'worst budget margin':>20}")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, timed, ports, margin in summary:
        print(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:12.1f} {hold_wns:10.1f} {hold_tns:12.1f} "
              f"{timed:>5} of {ports:<5} {number(margin):>20}")
    print()
    session_names = [f"{mode}_{corner}" for mode in args.modes for corner in args.corners]
    print(f"worst budget margin (ps)\n{'instance':10} " + " ".join(f"{session:>9}" for session in session_names)
          + f" {'worst':>9}  where")
    for instance in args.instances:
        worst, name = instance_worst.get(instance, (None, "-"))
        print(f"{instance:10} " + " ".join(f"{number(session_worst.get((instance, session))):>9}"
                                           for session in session_names)
              + f" {number(worst):>9}  {name}")

    groups = sorted({group for found, _ in session_groups.values() for group in found})
    if groups:
        print()
        print("worst slack at the top's own ports, setup / hold (ps)")
        print(f"{'group':11} " + " ".join(f"{session:>15}" for session in session_names) + "  where (worst hold)")
        for group in groups:
            cells = []
            worst_hold = None
            for session in session_names:
                found = session_groups.get(session, ({}, None))[0].get(group)
                setup = found["setup"] if found else None
                hold = found["hold"] if found else None
                cells.append(f"{number(setup[0] if setup else None):>7} /{number(hold[0] if hold else None):>6}")
                if hold and (worst_hold is None or hold[0] < worst_hold[0]):
                    worst_hold = (hold[0], f"{hold[1]} {session}")
            print(f"{group:11} " + " ".join(f"{cell:>15}" for cell in cells) + f"  {worst_hold[1] if worst_hold else '-'}")
        for session in session_names:
            reference = session_groups.get(session, ({}, None))[1]
            print(f"{session}: port delays count from {reference if reference else 'the mean over every register in the session'}")

    worst_setup = min(summary, key=lambda row: row[2])
    worst_hold = min(summary, key=lambda row: row[4])
    figures = (f"setup WNS {worst_setup[2]:.1f} ps ({worst_setup[0]} {worst_setup[1]}), "
               f"hold WNS {worst_hold[4]:.1f} ps ({worst_hold[0]} {worst_hold[1]})")
    sessions = f"{' and '.join(args.modes)} at {' and '.join(args.corners)}"
    status = 0
    if slack_misses:
        print(f"FAIL flat timing: {figures}, {sessions}; {slack_misses[0]}")
        status = 1
    else:
        print(f"PASS flat timing: {figures}, {sessions}")
    margin = min((value[0] for value in instance_worst.values()), default=None)
    if budget_misses:
        short = sum(1 for value, _ in budget_misses if value != float("-inf"))
        print(f"FAIL port budgets: {short} port budgets missed over {len(args.instances)} instances, "
              f"worst margin {number(margin)} ps; {min(budget_misses)[1]}")
        status = 1
    else:
        print(f"PASS port budgets: every port budget of {len(args.instances)} instances holds, "
              f"worst margin {number(margin)} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
