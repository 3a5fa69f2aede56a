#!/usr/bin/env python3
"""Plant faults in copies of the west-pin table and see the pin check fail on each, and pass on the clean copy."""

import argparse
import os
import subprocess
import sys


def rows_of(lines):
    return [index for index, line in enumerate(lines) if line[:1].isdigit()]


def moved(lines):
    """Row 10 gets the position of row 9."""
    rows = rows_of(lines)
    upper = lines[rows[8]].split(",")
    fields = lines[rows[9]].split(",")
    fields[3] = upper[3]
    lines[rows[9]] = ",".join(fields)
    return lines, "y_um"


def swapped(lines):
    """Two neighbours trade places in the order, with positions that follow them."""
    rows = rows_of(lines)
    first = lines[rows[20]].split(",")
    second = lines[rows[21]].split(",")
    first[1], second[1] = second[1], first[1]
    lines[rows[20]] = ",".join(first)
    lines[rows[21]] = ",".join(second)
    return lines, "where the intended order has"


def layer(lines):
    rows = rows_of(lines)
    lines[rows[100]] = lines[rows[100]].replace(",M4,", ",M5,")
    return lines, "layer M5 in the table"


def dropped(lines):
    rows = rows_of(lines)
    del lines[rows[-1]]
    return lines, "missing from the table"


def pitch(lines):
    rows = rows_of(lines)
    fields = lines[rows[50]].rstrip("\n").split(",")
    fields[7] = "0.576"
    lines[rows[50]] = ",".join(fields) + "\n"
    return lines, "pitch 0.576 in the table"


FAULTS = {"moved": moved, "swapped": swapped, "layer": layer, "dropped": dropped, "pitch": pitch}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    original = open(args.table).readlines()
    failed = 0
    for name, plant in [("clean", None)] + list(FAULTS.items()):
        lines, expected = (list(original), "PASS west pins") if plant is None else plant(list(original))
        path = os.path.join(args.work, f"west_pins_{name}.csv")
        with open(path, "w") as out:
            out.writelines(lines)
        command = [sys.executable, args.checker, "check", "--def", args.def_file, "--order", args.order, "--out", path]
        if args.lef:
            command += ["--lef", args.lef]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        wanted_status = 0 if plant is None else 1
        if result.returncode == wanted_status and expected in output:
            print(f"PASS {name}: {output.splitlines()[0][:160]}")
        else:
            print(f"FAIL {name}: exit {result.returncode}, expected '{expected}'; {output.strip()[:300]}")
            failed += 1
    if failed:
        print(f"FAIL pin check self test: {failed} of {len(FAULTS) + 1} cases went wrong")
    else:
        print(f"PASS pin check self test: the clean table passes and {len(FAULTS)} planted faults fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
