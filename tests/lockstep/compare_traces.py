#!/usr/bin/env python3
"""Compare the port traces of two builds of the testbench, run by run."""

import argparse
import re
import sys
from itertools import zip_longest
from pathlib import Path


class TraceError(Exception):
    pass


def bench_failure(folder, run):
    log = folder / f"{run}.log"
    status = folder / f"{run}.status"
    if not log.is_file():
        return f"no log {log}"
    if not status.is_file():
        return f"no exit status {status}"
    code = status.read_text().strip()
    if code != "0":
        return f"run exited with {code or 'nothing'}, see {log}"

    # Same rule as the testbench's own runs: the last line that is not the
    # simulator's closing report must be BENCH PASS.
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        return f"run did not end with BENCH PASS, see {log}"
    if re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        return f"run reported an error, see {log}"
    return None


def read_trace(path):
    if not path.is_file():
        raise TraceError(f"no trace {path}")
    handle = path.open()
    header = handle.readline().split()
    if header[:3] != ["#", "time_ps", "cycle"] or len(header) < 4:
        raise TraceError(f"{path} has no header line")
    return handle, header[1:]


def parse_line(path, number, line, width):
    fields = line.split()
    if len(fields) != width or not fields[0].isdigit() or not fields[1].isdigit():
        raise TraceError(f"{path} line {number} cannot be parsed")
    if int(fields[1]) != number - 2:
        raise TraceError(f"{path} line {number} has cycle {fields[1]}, expected {number - 2}")
    return fields


def compare_run(run, reference, candidate):
    names = (reference.name, candidate.name)
    for folder in (reference, candidate):
        failure = bench_failure(folder, run)
        if failure:
            return False, [f"FAIL {folder.name}: {failure}"]

    paths = (reference / f"{run}.trace", candidate / f"{run}.trace")
    try:
        first, columns = read_trace(paths[0])
        with first:
            second, other_columns = read_trace(paths[1])
            with second:
                return compare_lines(paths, names, first, second, columns, other_columns)
    except TraceError as error:
        return False, [f"FAIL {error}"]


def compare_lines(paths, names, first, second, columns, other_columns):
    if columns != other_columns:
        return False, ["FAIL the traces have different columns"]

    cycles = 0
    for number, (left, right) in enumerate(zip_longest(first, second), start=2):
        if left is None or right is None:
            left_cycles = cycles + (left is not None) + sum(1 for _ in first)
            right_cycles = cycles + (right is not None) + sum(1 for _ in second)
            return False, [f"FAIL traces of different length: {names[0]} {left_cycles} cycles, "
                           f"{names[1]} {right_cycles} cycles"]
        left_fields = parse_line(paths[0], number, left, len(columns))
        right_fields = parse_line(paths[1], number, right, len(columns))
        if left_fields != right_fields:
            report = [f"DIFFERS at cycle {left_fields[1]} (time {left_fields[0]} ps)"]
            for name, left_value, right_value in zip(columns, left_fields, right_fields):
                if left_value != right_value:
                    port = name.split(":", 1)[-1]
                    report.append(f"    {port:<16} {names[0]} {left_value}  {names[1]} {right_value}")
            return False, report
        cycles += 1

    if cycles == 0:
        return False, ["FAIL the traces hold no cycles"]
    return True, [f"same {cycles} cycles"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder with RUN.trace, RUN.log and RUN.status")
    parser.add_argument("candidate", type=Path, help="folder with the same files from the other build")
    parser.add_argument("runs", nargs="+", help="run names, as in +test=NAME")
    arguments = parser.parse_args()

    same = 0
    for run in arguments.runs:
        passed, report = compare_run(run, arguments.reference, arguments.candidate)
        print(f"{run:<16} {report[0]}")
        for line in report[1:]:
            print(line)
        same += passed
    total = len(arguments.runs)
    verdict = "PASS" if same == total else "FAIL"
    print(f"{verdict} port comparison: {same} of {total} runs the same, "
          f"{arguments.reference.name} against {arguments.candidate.name}")
    return 0 if same == total else 1


if __name__ == "__main__":
    sys.exit(main())
