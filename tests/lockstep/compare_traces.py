#!/usr/bin/env python3
"""Compare the port traces of two builds of the testbench, run by run.

With --allow-address, the response to an access of that address may differ
between the builds (BRESP for a write, RRESP and RDATA for a read), and
nothing else may. Accesses are followed through the traced AXI handshakes.
The response pins hold their last values while VALID is low, so they may
differ until the next response of their kind starts.
"""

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


class Responses:
    """Which AXI responses on the port belong to an access of one address"""

    FIELDS = {"write": ("out:s_axil_bresp",), "read": ("out:s_axil_rresp", "out:s_axil_rdata")}

    def __init__(self, columns, address):
        self.index = {name: position for position, name in enumerate(columns)}
        self.address = address
        self.writes = []
        self.reads = []
        self.allowed = {"write": 0, "read": 0}
        self.held = {"write": False, "read": False}

    def value(self, fields, name):
        return int(fields[self.index[name]], 16)

    def columns_allowed(self, fields):
        """Columns that may differ in this cycle, before its edge acts"""
        columns = set()
        for kind, valid, queue in (("write", "out:s_axil_bvalid", self.writes), ("read", "out:s_axil_rvalid", self.reads)):
            if self.value(fields, valid):
                self.held[kind] = bool(queue) and queue[0] == self.address
            if self.held[kind]:
                columns.update(self.FIELDS[kind])
        return columns

    # A transfer moves at a rising axi_clk edge. Both clocks change in one
    # time step of the bench, so the trace shows axi_clk as it is after the
    # clk edge, and a rising axi_clk edge as a 1.
    def step(self, fields):
        if not self.value(fields, "in:axi_clk"):
            return
        if not self.value(fields, "in:s_axil_aresetn"):
            self.writes.clear()
            self.reads.clear()
            return
        if self.value(fields, "out:s_axil_bvalid") and self.value(fields, "in:s_axil_bready") and self.writes:
            self.allowed["write"] += self.writes.pop(0) == self.address
        if self.value(fields, "out:s_axil_rvalid") and self.value(fields, "in:s_axil_rready") and self.reads:
            self.allowed["read"] += self.reads.pop(0) == self.address
        if self.value(fields, "in:s_axil_awvalid") and self.value(fields, "out:s_axil_awready"):
            self.writes.append(self.value(fields, "in:s_axil_awaddr"))
        if self.value(fields, "in:s_axil_arvalid") and self.value(fields, "out:s_axil_arready"):
            self.reads.append(self.value(fields, "in:s_axil_araddr"))


def compare_run(run, reference, candidate, address=None):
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
                return compare_lines(paths, names, first, second, columns, other_columns, address)
    except TraceError as error:
        return False, [f"FAIL {error}"]


def compare_lines(paths, names, first, second, columns, other_columns, address=None):
    if columns != other_columns:
        return False, ["FAIL the traces have different columns"]
    responses = Responses(columns, address) if address is not None else None
    differing = {"write": 0, "read": 0}

    cycles = 0
    for number, (left, right) in enumerate(zip_longest(first, second), start=2):
        if left is None or right is None:
            left_cycles = cycles + (left is not None) + sum(1 for _ in first)
            right_cycles = cycles + (right is not None) + sum(1 for _ in second)
            return False, [f"FAIL traces of different length: {names[0]} {left_cycles} cycles, "
                           f"{names[1]} {right_cycles} cycles"]
        left_fields = parse_line(paths[0], number, left, len(columns))
        right_fields = parse_line(paths[1], number, right, len(columns))
        allowed = responses.columns_allowed(left_fields) if responses else set()
        if left_fields != right_fields:
            different = {name for name, left_value, right_value in zip(columns, left_fields, right_fields)
                         if left_value != right_value}
            if not different <= allowed:
                report = [f"DIFFERS at cycle {left_fields[1]} (time {left_fields[0]} ps)"]
                for name, left_value, right_value in zip(columns, left_fields, right_fields):
                    if left_value != right_value:
                        port = name.split(":", 1)[-1]
                        note = "  (response to an access of the allowed address)" if name in allowed else ""
                        report.append(f"    {port:<16} {names[0]} {left_value}  {names[1]} {right_value}{note}")
                return False, report
            for kind, fields in Responses.FIELDS.items():
                differing[kind] += bool(different & set(fields))
        if responses:
            responses.step(left_fields)
        cycles += 1

    if cycles == 0:
        return False, ["FAIL the traces hold no cycles"]
    if responses and any(differing.values()):
        return True, [f"same {cycles} cycles except the responses to 0x{address:03X}: "
                      f"{responses.allowed['write']} writes and {responses.allowed['read']} reads, "
                      f"which differ in {differing['write']} cycles of BRESP and {differing['read']} cycles "
                      f"of RRESP or RDATA"]
    return True, [f"same {cycles} cycles"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder with RUN.trace, RUN.log and RUN.status")
    parser.add_argument("candidate", type=Path, help="folder with the same files from the other build")
    parser.add_argument("runs", nargs="+", help="run names, as in +test=NAME")
    parser.add_argument("--allow-address", type=lambda text: int(text, 0), metavar="ADDRESS",
                        help="AXI address whose responses may differ")
    arguments = parser.parse_args()

    if arguments.allow_address is not None:
        print(f"The responses to accesses of 0x{arguments.allow_address:03X} may differ, and nothing else may.")
    same = 0
    for run in arguments.runs:
        passed, report = compare_run(run, arguments.reference, arguments.candidate, arguments.allow_address)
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
