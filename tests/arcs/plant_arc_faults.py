#!/usr/bin/env python3
"""Plant faults in copies of the salado_mv Liberty views and see the arc comparison flag or fail each one."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SHIFT_PS = 50.0
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def group_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"the group at line {start + 1} never closes")


def timing_groups(lines, port):
    """Spans of the timing groups of one pin, each with its text."""
    opening = f'pin("{port}") {{'
    starts = [index for index, line in enumerate(lines) if line.strip() == opening]
    if len(starts) != 1:
        raise SystemExit(f"the view has {len(starts)} pins named {port}")
    end = group_end(lines, starts[0])
    spans = []
    index = starts[0] + 1
    while index < end:
        if lines[index].strip() == "timing() {":
            close = group_end(lines, index)
            spans.append((index, close, "".join(lines[index:close + 1])))
            index = close
        index += 1
    return spans


def shifted(lines, port):
    """Every table of the port's hold arc moves by -50 ps, which makes the view optimistic by as much."""
    spans = [span for span in timing_groups(lines, port) if "timing_type : hold_rising;" in span[2]]
    if len(spans) != 1:
        raise SystemExit(f"{port} has {len(spans)} hold arcs")
    first, last, _ = spans[0]

    def move(match):
        return f"{float(match.group(0)) - SHIFT_PS:.2f}"

    for index in range(first, last + 1):
        if '"' in lines[index]:
            parts = lines[index].split('"')
            parts[1::2] = [NUMBER.sub(move, part) for part in parts[1::2]]
            lines[index] = '"'.join(parts)
    return lines


def removed(lines, port):
    """The late clock-to-output arc of the port is taken out, and its early arc stays."""
    spans = [span for span in timing_groups(lines, port)
             if "timing_type : rising_edge;" in span[2] and "sdf_cond" not in span[2]]
    if len(spans) != 1:
        raise SystemExit(f"{port} has {len(spans)} late clock-to-output arcs")
    first, last, _ = spans[0]
    return lines[:first] + lines[last + 1:]


def broken(lines):
    """A line inside the cell that is no Liberty statement."""
    index = next(index for index, line in enumerate(lines) if line.strip() == 'pin("msg_valid") {')
    return lines[:index + 1] + ["      direction input\n"] + lines[index + 1:]


def read_rows(path):
    rows = []
    for line in open(path):
        words = line.split()
        if line.startswith("#") or words[0] == "port" or len(words) != 10:
            continue
        rows.append({"port": words[0], "check": words[1], "transition": words[3],
                     "difference": float(words[6]), "slack": None if words[8] == "-" else float(words[8])})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--clean", required=True, help="work folder of a clean comparison, whose flat results are reused")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="FF", help="corner of the shifted hold arc")
    parser.add_argument("--removed-port", default="vrd_valid")
    parser.add_argument("options", nargs=argparse.REMAINDER, help="the checker's other options, after --")
    args = parser.parse_args()
    options = [option for option in args.options if option != "--"]

    # The planted port is the input with the least hold slack whose view is not yet flagged there.
    clean_rows = read_rows(os.path.join(args.clean, f"rows_{args.corner}.txt"))
    holds = [row for row in clean_rows if row["check"] == "hold" and row["slack"] is not None]
    ports = {}
    for row in holds:
        ports.setdefault(row["port"], []).append(row)
    candidates = [port for port, rows in ports.items()
                  if all(-row["difference"] <= row["slack"] for row in rows)]
    if not candidates:
        print(f"FAIL selftest: no input with a hold arc in {args.clean}")
        return 1
    planted = min(candidates, key=lambda port: min(row["slack"] for row in ports[port]))
    slack = min(row["slack"] for row in ports[planted])
    if slack >= SHIFT_PS:
        print(f"FAIL selftest: the least hold slack is {slack:.1f} ps, so a {SHIFT_PS:.0f} ps shift cannot show")
        return 1

    view = {corner: os.path.join(args.handoff, f"salado_mv_{corner.lower()}.lib") for corner in ("ss", "ff")}
    cases = [
        {"name": "clean copy", "corner": "ss", "status": 0, "expected": "PASS arcs"},
        {"name": f"hold arc of {planted} shifted by -{SHIFT_PS:.0f} ps at {args.corner}",
         "corner": args.corner.lower(), "plant": lambda lines: shifted(lines, planted), "status": 0,
         "expected": f"FLAG {planted} hold", "moves": True},
        {"name": f"late clock-to-output arc of {args.removed_port} removed at SS", "corner": "ss",
         "plant": lambda lines: removed(lines, args.removed_port), "status": 1,
         "expected": f"{args.removed_port} has a path in flat timing but no arc"},
        {"name": "a line that is no Liberty statement at SS", "corner": "ss", "plant": broken, "status": 1,
         "expected": "unparsed line"},
        {"name": "the SS view missing", "corner": "ss", "missing": True, "status": 1, "expected": "missing"},
        {"name": "sessions with a time-out of 1 s", "corner": "ss", "timeout": True, "status": 1,
         "expected": "the session ran past 1 s"},
    ]
    failures = 0
    os.makedirs(args.work, exist_ok=True)
    for number, case in enumerate(cases):
        folder = os.path.join(args.work, f"case{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        corner = case["corner"]
        copy = os.path.join(folder, os.path.basename(view[corner]))
        if not case.get("missing"):
            lines = open(view[corner]).readlines()
            if case.get("plant"):
                lines = case["plant"](lines)
            with open(copy, "w") as out:
                out.writelines(lines)
        # Every case but the time-out reads the flat results of the clean run instead of running sessions.
        reuse = ["--timeout", "1"] if case.get("timeout") else ["--flat", args.clean]
        command = [sys.executable, args.checker, "--handoff", args.handoff, "--view", f"{corner.upper()}={copy}",
                   "--work", folder, "--summary", os.path.join(folder, "summary.txt")] + reuse + options
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        seen = case["expected"] in output
        if case.get("moves"):
            # The shift must move the planted port's difference by exactly its size.
            after = {row["transition"]: row["difference"]
                     for row in read_rows(os.path.join(folder, f"rows_{args.corner}.txt"))
                     if row["port"] == planted and row["check"] == "hold"}
            before = {row["transition"]: row["difference"] for row in ports[planted]}
            seen = seen and set(after) == set(before) and all(
                abs(after[edge] - before[edge] + SHIFT_PS) < 0.05 for edge in before)
        ok = result.returncode == case["status"] and seen
        failures += not ok
        shown = next((line for line in output.splitlines() if case["expected"] in line), "no such line")
        print(f"{'ok  ' if ok else 'MISS'} {case['name']}: exit {result.returncode}, {shown}")
    if failures:
        print(f"FAIL selftest: {failures} of {len(cases)} cases did not end as planted")
        return 1
    print(f"PASS selftest: every planted fault was flagged or failed, and the clean copy passed ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
