#!/usr/bin/env python3
"""Compare the port traces of two builds of the testbench, run by run.

With --allow-address, the response to an access of that address may differ
between the builds (BRESP for a write, RRESP and RDATA for a read). Accesses
are followed through the traced AXI handshakes. The response pins hold their
last values while VALID is low, so they may differ until the next response of
their kind starts.

With --allow-items-off, the verdict of a message whose first beat was taken
while the MAX_ITEMS register at that address held 0, or while a write of 0 to
it waited for its response, may differ in its data and in the cycle that it
leaves. Nothing else may differ.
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


class ItemsOff:
    """Which messages were latched at MAX_ITEMS 0, and the verdicts they got"""

    FIELDS = ("out:vrd_valid", "out:vrd_data")
    RESET_VALUE = 16384

    def __init__(self, columns, address):
        self.index = {name: position for position, name in enumerate(columns)}
        self.address = address
        self.value = self.RESET_VALUE
        self.writes = []
        self.tags = set()
        self.held = False
        self.verdicts = {}

    def value_of(self, fields, name):
        return int(fields[self.index[name]], 16)

    def shown(self, fields):
        if not self.value_of(fields, "out:vrd_valid"):
            return None
        return self.value_of(fields, "out:vrd_data")

    def columns_allowed(self, left, right, cycle):
        """The verdict columns may differ where every verdict shown on either
        side belongs to a message latched at 0, and while both stay low after
        such a verdict."""
        shown = [self.shown(left), self.shown(right)]
        valid = [data for data in shown if data is not None]
        if not valid:
            return set(self.FIELDS[1:]) if self.held else set()
        self.held = all(data >> 32 in self.tags for data in valid)
        if not self.held:
            return set()
        for side, data in enumerate(shown):
            if data is not None and self.value_of((left, right)[side], "in:vrd_ready"):
                self.verdicts.setdefault(data >> 32, [None, None])[side] = (cycle, (data >> 24) & 0xFF, data & 0xFFFFFF)
        return set(self.FIELDS)

    # First beats are taken at every clk edge, and AXI transfers at rising
    # axi_clk edges, seen as in Responses.
    def step(self, fields):
        if (self.value_of(fields, "in:msg_valid") and self.value_of(fields, "out:msg_ready")
                and self.value_of(fields, "in:msg_first")):
            bounds = [self.value] + [data for address, data in self.writes if address == self.address]
            if any(bound & 0xFFFF == 0 for bound in bounds):
                self.tags.add(self.value_of(fields, "in:msg_tag"))
        if not self.value_of(fields, "in:axi_clk"):
            return
        if not self.value_of(fields, "in:s_axil_aresetn"):
            self.writes.clear()
            self.value = self.RESET_VALUE
            return
        if self.value_of(fields, "out:s_axil_bvalid") and self.value_of(fields, "in:s_axil_bready") and self.writes:
            address, data = self.writes.pop(0)
            if address == self.address:
                self.value = data & 0xFFFF
        if self.value_of(fields, "in:s_axil_awvalid") and self.value_of(fields, "out:s_axil_awready"):
            self.writes.append((self.value_of(fields, "in:s_axil_awaddr"), self.value_of(fields, "in:s_axil_wdata")))

    def report(self, names):
        lines = []
        for tag, sides in sorted(self.verdicts.items()):
            text = [f"cycle {side[0]} code 0x{side[1]:02x} offset 0x{side[2]:x}" if side else "no verdict"
                    for side in sides]
            if text[0] != text[1]:
                lines.append(f"    tag 0x{tag:04x}: {names[0]} {text[0]}, {names[1]} {text[1]}")
        return lines


def compare_run(run, reference, candidate, address=None, items_address=None):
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
                return compare_lines(paths, names, first, second, columns, other_columns, address, items_address)
    except TraceError as error:
        return False, [f"FAIL {error}"]


def compare_lines(paths, names, first, second, columns, other_columns, address=None, items_address=None):
    if columns != other_columns:
        return False, ["FAIL the traces have different columns"]
    responses = Responses(columns, address) if address is not None else None
    items = ItemsOff(columns, items_address) if items_address is not None else None
    differing = {"write": 0, "read": 0, "verdict": 0}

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
        if items:
            allowed |= items.columns_allowed(left_fields, right_fields, left_fields[1])
        if left_fields != right_fields:
            different = {name for name, left_value, right_value in zip(columns, left_fields, right_fields)
                         if left_value != right_value}
            if not different <= allowed:
                report = [f"DIFFERS at cycle {left_fields[1]} (time {left_fields[0]} ps)"]
                for name, left_value, right_value in zip(columns, left_fields, right_fields):
                    if left_value != right_value:
                        port = name.split(":", 1)[-1]
                        note = "  (allowed in this cycle)" if name in allowed else ""
                        report.append(f"    {port:<16} {names[0]} {left_value}  {names[1]} {right_value}{note}")
                return False, report
            for kind, fields in Responses.FIELDS.items():
                differing[kind] += bool(different & set(fields))
            differing["verdict"] += bool(different & set(ItemsOff.FIELDS))
        if responses:
            responses.step(left_fields)
        if items:
            items.step(left_fields)
        cycles += 1

    if cycles == 0:
        return False, ["FAIL the traces hold no cycles"]
    if not any(differing.values()):
        return True, [f"same {cycles} cycles"]
    report = [f"same {cycles} cycles except:"]
    if differing["write"] or differing["read"]:
        report.append(f"  the responses to 0x{address:03X}: {responses.allowed['write']} writes and "
                      f"{responses.allowed['read']} reads, which differ in {differing['write']} cycles of BRESP "
                      f"and {differing['read']} cycles of RRESP or RDATA")
    if differing["verdict"]:
        report.append(f"  the verdicts of messages latched at MAX_ITEMS 0 ({len(items.tags)} messages), "
                      f"which differ in {differing['verdict']} cycles:")
        report += items.report(names)
    return True, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder with RUN.trace, RUN.log and RUN.status")
    parser.add_argument("candidate", type=Path, help="folder with the same files from the other build")
    parser.add_argument("runs", nargs="+", help="run names, as in +test=NAME")
    parser.add_argument("--allow-address", type=lambda text: int(text, 0), metavar="ADDRESS",
                        help="AXI address whose responses may differ")
    parser.add_argument("--allow-items-off", type=lambda text: int(text, 0), metavar="ADDRESS",
                        help="address of MAX_ITEMS: verdicts of messages latched at 0 may differ")
    arguments = parser.parse_args()

    allowed = []
    if arguments.allow_address is not None:
        allowed.append(f"the responses to accesses of 0x{arguments.allow_address:03X}")
    if arguments.allow_items_off is not None:
        allowed.append(f"the verdicts of messages latched at 0 in 0x{arguments.allow_items_off:03X}")
    if allowed:
        print(f"{' and '.join(allowed).capitalize()} may differ, and nothing else may.")
    same = 0
    for run in arguments.runs:
        passed, report = compare_run(run, arguments.reference, arguments.candidate, arguments.allow_address,
                                     arguments.allow_items_off)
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
