#!/usr/bin/env python3
"""Registers and output ports whose function differs between two synthesized netlists of one level.

prepare: the new netlist's registers that the old one lacks are taken out and their outputs made free
inputs of both netlists, so that eqcheck can pair every other register by name. list: eqcheck's report
of that job gives the points that differ, and every point must have been decided.
"""

import argparse
import json
import os
import re
import sys

REGISTER_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\($")
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
CUT_PREFIX = "eco_cut_"


class JobError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_key(instance):
    """A register's name without the escape and the suffix that synthesis gives its cell type."""
    return re.sub(r"\$.*$", "", instance.lstrip("\\"))


def registers(lines):
    """Register instances as key: (name, first line, last line, output net)."""
    found = {}
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and REGISTER_CELL.match(match.group(1)):
            name = match.group(2)
            end = index
            while not lines[end].strip().endswith(");"):
                end += 1
            text = " ".join(lines[index:end + 1])
            output = re.search(r"\.QN?\(([^()]*)\)", text)
            if not output:
                raise JobError(f"register {name} has no output pin")
            found[register_key(name)] = (name.lstrip("\\"), index, end, output.group(1).strip())
            index = end
        index += 1
    return found


def add_inputs(lines, names):
    """The free inputs go at the head of the port list and among the declarations."""
    head = next((number for number, line in enumerate(lines) if line.startswith("module ")), None)
    if head is None:
        raise JobError("no module line")
    close = next((number for number in range(head, len(lines)) if lines[number].rstrip().endswith(");")), None)
    if close is None:
        raise JobError("the module's port list does not close")
    lines[head] = lines[head].replace("(", "(" + "".join(f"{name}, " for name in names), 1)
    lines[close + 1:close + 1] = [f"  input {name};\n" for name in names]


def prepare(args):
    new_lines = open(args.new).readlines()
    old_lines = open(args.old).readlines()
    new_registers = registers(new_lines)
    old_registers = registers(old_lines)
    if not new_registers or not old_registers:
        raise JobError("a netlist has no registers")
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise JobError(f"{len(removed)} registers of {args.old} are gone from {args.new}, such as {removed[0]}")
    added = set(new_registers) - set(old_registers)

    # Each added register's output net becomes the input eco_cut_N, and its instance is dropped.
    cuts = []
    drop = set()
    renames = {}
    for number, key in enumerate(sorted(added, key=natural)):
        name, first, last, net = new_registers[key]
        if not re.fullmatch(r"\w+", net):
            raise JobError(f"register {name} drives {net}, not a plain net")
        cut = f"{CUT_PREFIX}{number}"
        cuts.append((cut, name))
        renames[net] = cut
        drop.update(range(first, last + 1))
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, renames)) + r")(?![\w$])") if renames else None
    golden = []
    for number, line in enumerate(new_lines):
        if number in drop:
            continue
        if pattern:
            if re.match(r"^  wire (\w+);$", line) and line.split()[1].rstrip(";") in renames:
                continue
            line = pattern.sub(lambda match: renames[match.group(1)], line)
        golden.append(line)
    candidate = list(old_lines)
    add_inputs(golden, [cut for cut, _ in cuts])
    add_inputs(candidate, [cut for cut, _ in cuts])
    open(args.golden, "w").writelines(golden)
    open(args.candidate, "w").writelines(candidate)
    with open(args.added, "w") as out:
        for cut, name in cuts:
            out.write(f"{cut} {name}\n")
    print(f"changed registers: {len(new_registers)} registers, {len(added)} new ones cut to free inputs")
    return 0


def list_points(args):
    report = json.load(open(args.report))
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        raise JobError(f"the job ended {verdict} ({report.get('why', 'no reason')}), so no point list is complete")
    comparable = comparison.get("compare_points_comparable")
    compared = comparison.get("compare_points_compared")
    if not comparable or compared != comparable or comparison.get("differences_truncated"):
        raise JobError(f"{compared} of {comparable} points compared, or the list of differences cut short")
    for key in ("undecided", "unmatched", "open"):
        if diagnosis.get(key, 0):
            raise JobError(f"{diagnosis[key]} points {key}")
    failing = diagnosis.get("failing", []) if verdict == "NOT-EQUIVALENT" else []
    if len(failing) != diagnosis.get("failing_found", 0):
        raise JobError(f"{diagnosis.get('failing_found')} points differ but {len(failing)} are listed")

    new_lines = open(args.new).readlines()
    names = {key: name for key, (name, _, _, _) in registers(new_lines).items()}
    boxes = sorted((match.group(2).lstrip("\\") for match in map(INSTANCE.match, new_lines) if match),
                   key=len, reverse=True)
    gates = {match.group(2).lstrip("\\") for match in map(INSTANCE.match, new_lines)
             if match and CLOCK_GATE_CELL.match(match.group(1))}
    added = [line.split()[1] for line in open(args.added) if line.strip()]
    outputs = {name.strip().lstrip("\\") for match in map(OUTPUT.match, new_lines) if match
               for name in match.group(1).split(",")}

    # A point is a register's pin (NAME:data), a clock gate's enable (NAME:input), a box's input pin
    # (INSTANCE.PIN) or an output port (NAME or NAME[BIT]).
    changed = set()
    pins = set()
    ports = set()
    for point in failing:
        golden = point.get("golden", "")
        key = register_key(golden.split(":")[0])
        box = next((name for name in boxes if golden.startswith(name + ".")), None)
        if ":" in golden and key in names:
            changed.add(names[key])
        elif golden.endswith(":input") and golden[:-len(":input")] in gates:
            pins.add(f"{golden[:-len(':input')]}/ENA")
        elif box:
            pins.add(f"{box}/{golden[len(box) + 1:]}")
        elif ":" not in golden and re.sub(r"\[\d+\]$", "", golden) in outputs:
            ports.add(golden)
        else:
            raise JobError(f"point {golden} differs, and it is neither a register nor a box pin")

    # The list is written beside its place and moved in, so the layout stage never reads half of one.
    part = args.out + ".part"
    with open(part, "w") as out:
        out.write(f"# generated by tools/eqcheck/changed_registers.py from {args.report}\n")
        out.write(f"# {len(changed)} registers changed, {len(added)} new, {len(pins)} box pins changed, "
                  f"{len(ports)} output ports changed\n")
        for name in sorted(changed, key=natural):
            out.write(f"{name}\n")
        for name in added:
            out.write(f"{name}  # new\n")
        for pin in sorted(pins, key=natural):
            out.write(f"{pin}  # box pin\n")
        for port in sorted(ports, key=natural):
            out.write(f"{port}  # output port\n")
    os.replace(part, args.out)
    print(f"changed registers: {len(changed)} changed, {len(added)} new, {len(pins)} box pins, {len(ports)} output ports, "
          f"{compared} points compared, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--new", required=True, help="netlist of the changed RTL")
    step.add_argument("--old", required=True, help="netlist of the release")
    step.add_argument("--golden", required=True, help="new netlist with the added registers cut, to write")
    step.add_argument("--candidate", required=True, help="old netlist with the same free inputs, to write")
    step.add_argument("--added", required=True, help="added registers and their inputs, to write")
    step = steps.add_parser("list")
    step.add_argument("--report", required=True, help="eqcheck's report.json")
    step.add_argument("--new", required=True, help="netlist of the changed RTL")
    step.add_argument("--added", required=True, help="added registers from prepare")
    step.add_argument("--out", required=True, help="list to write")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else list_points(args)
    except (OSError, ValueError, KeyError, JobError) as error:
        print(f"changed registers: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
