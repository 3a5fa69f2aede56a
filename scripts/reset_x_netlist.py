#!/usr/bin/env python3
"""Four-state reset check of the routed top netlist with its slice instances."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from scan_shift import CheckError, read_netlist, write_models

PASS_LINE = re.compile(r"^RESET-X PASS: control outputs known for (\d+) cycles")
ERROR_LINE = re.compile(r"^RESET-X ERROR at \S+: (.*)")
SUMMARY = re.compile(r"reset_x: (\d+) failures, (\d+) cycles with unknown control outputs")


def level_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise CheckError(f"{path} holds no module {name}")
    return modules, modules[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block-netlist", required=True, help="the slice's netlist")
    parser.add_argument("--design", default="salado_mv")
    parser.add_argument("--block", default="verifier_slice")
    parser.add_argument("--instances", nargs="+", required=True, help="every instance of the block in the top")
    parser.add_argument("--package", required=True, help="the RTL package, read for its constants")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--bench-top", default="reset_x_tb")
    parser.add_argument("--plusargs", default="", help="plusargs of the testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="the four-state simulator's command")
    parser.add_argument("--memories", default="tb/models")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # netlists and files
    try:
        os.makedirs(args.work, exist_ok=True)
        top_modules, top = level_module(args.netlist, args.design)
        _, block = level_module(args.block_netlist, args.block)
        if args.block in top_modules:
            raise CheckError(f"{args.netlist} defines {args.block} itself")
        placed = sorted(name for name, instance in top["instances"].items() if instance["master"] == args.block)
        if placed != sorted(args.instances):
            raise CheckError(f"{args.netlist} places {args.block} as {', '.join(placed) or 'nothing'}, "
                             f"not as {', '.join(sorted(args.instances))}")
        for path in [args.package, *args.bench]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")

        cells = {}
        for name, module in [(args.design, top), (args.block, block)]:
            cells[name] = sum(1 for instance in module["instances"].values()
                              if "_ASAP7_" in instance["master"])
        total = cells[args.design] + len(placed) * cells[args.block]

        models = write_models(args.kit_models, args.work)
        memories = sorted(os.path.join(args.memories, name) for name in os.listdir(args.memories)
                          if name.startswith("fakeram_"))
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as listing:
            listing.write("\n".join([models, *memories, args.netlist, args.block_netlist, args.package,
                                     *args.bench]) + "\n")
    except (OSError, CheckError) as error:
        print(f"FAIL reset x netlist: {error}")
        return 1

    # simulation
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", args.bench_top, *shlex.split(args.plusargs)]
    log_path = os.path.join(args.work, "reset_x.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL reset x netlist: the simulation ran past {args.timeout} s, see {log_path}")
        return 1
    except OSError as error:
        print(f"FAIL reset x netlist: the simulator did not start: {error}")
        return 1

    # verdict
    cycles = None
    released = None
    errors = []
    summary = None
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("resets released"):
            released = line
        elif PASS_LINE.match(line):
            cycles = int(PASS_LINE.match(line).group(1))
        elif ERROR_LINE.match(line):
            errors.append(ERROR_LINE.match(line).group(1))
        elif SUMMARY.search(line):
            summary = SUMMARY.search(line)

    print(released or "the resets were never released")
    if status == 0 and cycles is not None and released and not errors and summary is None:
        print(f"PASS reset x netlist: no control output unknown in the {cycles} cycles after both resets, on "
              f"{args.design} ({cells[args.design]} cells) with {len(placed)} instances of {args.block} "
              f"({cells[args.block]} cells each), {total} cells in all")
        return 0
    if summary:
        reason = f"{summary.group(1)} failures in {summary.group(2)} cycles with an unknown control output"
    else:
        reason = "no verdict from the testbench"
    first = f". First error: {errors[0]}" if errors else ""
    print(f"FAIL reset x netlist: {reason}{first} (simulator exit {status}, log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
