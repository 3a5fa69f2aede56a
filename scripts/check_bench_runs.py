#!/usr/bin/env python3
"""The runs of a design description's bench against the bench's list of runs."""

import argparse
import json
import sys


class CheckError(Exception):
    pass


def read_runs(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    runs = [line for line in lines if line and not line.startswith("#")]
    if not runs:
        raise CheckError(f"{path} holds no run")
    return runs


def read_plusargs(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    plusargs = (design.get("bench") or {}).get("plusargs")
    if not isinstance(plusargs, list) or not all(isinstance(run, str) for run in plusargs):
        raise CheckError(f"{path} has no list of strings under bench.plusargs")
    return [" ".join(run.split()) for run in plusargs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="one run's plusargs a line")
    parser.add_argument("--design", required=True, nargs="+", help="design descriptions whose bench must run them")
    args = parser.parse_args()

    failed = False
    try:
        runs = [" ".join(run.split()) for run in read_runs(args.runs)]
        for path in args.design:
            plusargs = read_plusargs(path)
            missing = [run for run in runs if run not in plusargs]
            extra = [run for run in plusargs if run not in runs]
            if missing or extra:
                failed = True
                print(f"FAIL bench runs: {path} differs from {args.runs}: "
                      f"missing {missing or 'none'}, not in the list {extra or 'none'}")
            elif plusargs != runs:
                failed = True
                print(f"FAIL bench runs: {path} holds the runs of {args.runs} in another order")
            else:
                print(f"PASS bench runs: {path} runs the {len(runs)} runs of {args.runs}")
    except CheckError as error:
        print(f"FAIL bench runs: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
