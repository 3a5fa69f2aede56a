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
leaves. --items-reset gives the register's value after an AXI reset in each
build. Where only one build holds 0 there, because no write has followed the
reset, the verdict may differ once the other build has ended that walk with
WALK_LIMIT, and the data of a read of the register may differ.

With --allow-reset-valids, BVALID and RVALID may be low in the candidate where
they are high in the reference, in a cycle that samples s_axil_aresetn low.

Nothing else may differ.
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
    """Which AXI responses on the port may differ: those to an access of one
    address, and those to a read of MAX_ITEMS taken while the two builds hold
    different reset values there"""

    FIELDS = {"write": ("out:s_axil_bresp",), "read": ("out:s_axil_rresp", "out:s_axil_rdata")}
    REASONS = ("address", "items")

    def __init__(self, columns, address, items=None):
        self.index = {name: position for position, name in enumerate(columns)}
        self.address = address
        self.items = items
        self.writes = []
        self.reads = []
        self.allowed = {(kind, reason): 0 for kind in self.FIELDS for reason in self.REASONS}
        self.held = {"write": None, "read": None}

    def value(self, fields, name):
        return int(fields[self.index[name]], 16)

    def reason(self, kind, address):
        if address == self.address:
            return "address"
        if kind == "read" and self.items is not None and address == self.items.address and self.items.reset_apart():
            return "items"
        return None

    def columns_allowed(self, fields):
        """Columns that may differ in this cycle, before its edge acts"""
        columns = set()
        for kind, valid, queue in (("write", "out:s_axil_bvalid", self.writes), ("read", "out:s_axil_rvalid", self.reads)):
            if self.value(fields, valid):
                self.held[kind] = queue[0] if queue else None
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
        for kind, valid, ready, queue in (("write", "out:s_axil_bvalid", "in:s_axil_bready", self.writes),
                                          ("read", "out:s_axil_rvalid", "in:s_axil_rready", self.reads)):
            if self.value(fields, valid) and self.value(fields, ready) and queue:
                reason = queue.pop(0)
                if reason:
                    self.allowed[(kind, reason)] += 1
        if self.value(fields, "in:s_axil_awvalid") and self.value(fields, "out:s_axil_awready"):
            self.writes.append(self.reason("write", self.value(fields, "in:s_axil_awaddr")))
        if self.value(fields, "in:s_axil_arvalid") and self.value(fields, "out:s_axil_arready"):
            self.reads.append(self.reason("read", self.value(fields, "in:s_axil_araddr")))


class ResetValids:
    """BVALID and RVALID, which the candidate gates with the AXI reset pin"""

    FIELDS = ("out:s_axil_bvalid", "out:s_axil_rvalid")

    def __init__(self, columns):
        self.index = {name: position for position, name in enumerate(columns)}

    def columns_allowed(self, left, right):
        if int(left[self.index["in:s_axil_aresetn"]], 16):
            return set()
        return {name for name in self.FIELDS if int(right[self.index[name]], 16) == 0}


class ItemsOff:
    """Which messages were latched at MAX_ITEMS 0, and the verdicts they got"""

    FIELDS = ("out:vrd_valid", "out:vrd_data")
    RESET_VALUE = 16384
    WALK_LIMIT = 0x0D

    def __init__(self, columns, address, resets=(RESET_VALUE, RESET_VALUE)):
        self.index = {name: position for position, name in enumerate(columns)}
        self.address = address
        self.resets = tuple(resets)
        self.values = list(self.resets)
        self.writes = []
        self.tags = set()
        # tags latched at 0 in one build only, by its reset value, with the
        # side of the other build, and those that it has ended on WALK_LIMIT
        self.reset_tags = {}
        self.released = set()
        self.held = False
        self.verdicts = {}

    def reset_apart(self):
        return self.values[0] != self.values[1]

    def allowed_tag(self, tag):
        return tag in self.tags or tag in self.released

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
        for side, data in enumerate(shown):
            if data is not None and self.reset_tags.get(data >> 32) == side and (data >> 24) & 0xFF == self.WALK_LIMIT:
                self.released.add(data >> 32)
        valid = [data for data in shown if data is not None]
        if not valid:
            return set(self.FIELDS[1:]) if self.held else set()
        self.held = all(self.allowed_tag(data >> 32) for data in valid)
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
            tag = self.value_of(fields, "in:msg_tag")
            pending = [data for address, data in self.writes if address == self.address]
            zero = [value & 0xFFFF == 0 for value in self.values]
            if all(zero) or any(data & 0xFFFF == 0 for data in pending):
                self.tags.add(tag)
            elif any(zero):
                self.reset_tags[tag] = zero.index(False)
        if not self.value_of(fields, "in:axi_clk"):
            return
        if not self.value_of(fields, "in:s_axil_aresetn"):
            self.writes.clear()
            self.values = list(self.resets)
            return
        if self.value_of(fields, "out:s_axil_bvalid") and self.value_of(fields, "in:s_axil_bready") and self.writes:
            address, data = self.writes.pop(0)
            if address == self.address:
                self.values = [data & 0xFFFF] * 2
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


def compare_run(run, reference, candidate, address=None, items_address=None, items_resets=None, reset_valids=False):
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
                return compare_lines(paths, names, first, second, columns, other_columns, address, items_address,
                                     items_resets, reset_valids)
    except TraceError as error:
        return False, [f"FAIL {error}"]


def compare_lines(paths, names, first, second, columns, other_columns, address=None, items_address=None,
                  items_resets=None, reset_valids=False):
    if columns != other_columns:
        return False, ["FAIL the traces have different columns"]
    items = None
    if items_address is not None:
        items = ItemsOff(columns, items_address, *([items_resets] if items_resets else []))
    responses = Responses(columns, address, items) if address is not None or items is not None else None
    valids = ResetValids(columns) if reset_valids else None
    differing = {"write": 0, "read": 0, "verdict": 0, "valids": 0}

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
        if valids:
            allowed |= valids.columns_allowed(left_fields, right_fields)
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
            differing["valids"] += bool(different & set(ResetValids.FIELDS))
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
        writes, reads = responses.allowed[("write", "address")], responses.allowed[("read", "address")]
        if writes or reads:
            report.append(f"  the responses to 0x{address:03X}: {writes} writes and {reads} reads")
        if responses.allowed[("read", "items")]:
            report.append(f"  the reads of 0x{items.address:03X} at the reset values {items.resets[0]} and "
                          f"{items.resets[1]}: {responses.allowed[('read', 'items')]} reads")
        report.append(f"  (BRESP differs in {differing['write']} cycles, RRESP or RDATA in {differing['read']})")
    if differing["verdict"]:
        report.append(f"  the verdicts of messages latched at MAX_ITEMS 0 ({len(items.tags)} messages by a write, "
                      f"{len(items.reset_tags)} by a reset value, {len(items.released)} of them ended on "
                      f"WALK_LIMIT by the other build), which differ in {differing['verdict']} cycles:")
        report += items.report(names)
    if differing["valids"]:
        report.append(f"  BVALID and RVALID low in {names[1]} in an AXI reset, in {differing['valids']} cycles")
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
    parser.add_argument("--items-reset", type=lambda text: tuple(int(part, 0) for part in text.split(",")),
                        metavar="REFERENCE,CANDIDATE", help="MAX_ITEMS after an AXI reset in each build")
    parser.add_argument("--allow-reset-valids", action="store_true",
                        help="BVALID and RVALID may be low in the candidate while s_axil_aresetn is low")
    arguments = parser.parse_args()
    if arguments.items_reset is not None and (arguments.allow_items_off is None or len(arguments.items_reset) != 2):
        parser.error("--items-reset takes two values and needs --allow-items-off")

    allowed = []
    if arguments.allow_address is not None:
        allowed.append(f"the responses to accesses of 0x{arguments.allow_address:03X}")
    if arguments.allow_items_off is not None:
        allowed.append(f"the verdicts of messages latched at 0 in 0x{arguments.allow_items_off:03X}")
    if arguments.items_reset is not None and arguments.items_reset[0] != arguments.items_reset[1]:
        allowed.append(f"the reads of 0x{arguments.allow_items_off:03X} before its first write after an AXI reset "
                       f"(reset to {arguments.items_reset[0]} and {arguments.items_reset[1]})")
    if arguments.allow_reset_valids:
        allowed.append("BVALID and RVALID held low by the candidate in an AXI reset")
    if allowed:
        listed = allowed[0] if len(allowed) == 1 else ", ".join(allowed[:-1]) + " and " + allowed[-1]
        print(f"{listed[0].upper()}{listed[1:]} may differ, and nothing else may.")
    same = 0
    for run in arguments.runs:
        passed, report = compare_run(run, arguments.reference, arguments.candidate, arguments.allow_address,
                                     arguments.allow_items_off, arguments.items_reset, arguments.allow_reset_valids)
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
