#!/usr/bin/env python3
"""Design description of an ECO: the release's own, read from the patched copies of the sources.

Every RTL, bench and model path moves under the copy's folder, and the bench's runs are those of the
copy's run list, so that the ECO's sign-off judges the patched design with its own bench.
"""

import argparse
import json
import sys

MOVED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(MOVED) else path


def runs(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    found = [line for line in lines if line and not line.startswith("#")]
    if not found:
        raise ValueError(f"{path} lists no run")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the release's design description")
    parser.add_argument("--copy", required=True, help="folder of the patched sources, relative to the project")
    parser.add_argument("--runs", required=True, help="the patched bench's run list")
    parser.add_argument("--sdc", nargs="+", help="the ECO's own constraints of the main mode, where they differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.base) as handle:
            design = json.load(handle)
        plusargs = runs(args.runs)
    except (OSError, ValueError) as error:
        print(f"eco design: {error}")
        return 1
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = plusargs
    design["model"] = moved(design["model"], args.copy)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
