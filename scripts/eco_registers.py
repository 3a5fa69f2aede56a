#!/usr/bin/env python3
"""The registers and output ports that a metal-only patch rewired against those that the RTL change altered."""

import argparse
import re
import sys


def names(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    entries = (line.split("#")[0].strip() for line in lines if not line.startswith("#"))
    return {re.sub(r"\$.*$", "", entry) for entry in entries if entry}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True, help="changed registers found by the equivalence run")
    parser.add_argument("--patched", required=True, help="registers that the patch script rewired")
    args = parser.parse_args()
    try:
        changed = names(args.changed)
        patched = names(args.patched)
    except OSError as error:
        print(f"FAIL eco registers: {error}")
        return 1
    if not changed:
        print(f"FAIL eco registers: {args.changed} lists no register")
        return 1
    missing = sorted(changed - patched)
    extra = sorted(patched - changed)
    for name in missing:
        print(f"FAIL eco registers: {name} changed in the RTL but the patch leaves it")
    for name in extra:
        print(f"FAIL eco registers: the patch rewires {name}, whose next state did not change")
    if missing or extra:
        return 1
    print(f"PASS eco registers: the patch rewires exactly the {len(changed)} changed registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
