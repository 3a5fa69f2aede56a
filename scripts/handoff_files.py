#!/usr/bin/env python3
"""Origin lines, headers, manifest and per-instance summary of the hand-off folder."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

COMMENTS = {"hash": ("# ", ""), "slash": ("// ", ""), "c": ("/* ", " */")}


class HandoffError(Exception):
    pass


def stamp_time(path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no commit to name: {error}")
    return head + (" with uncommitted changes" if changed else "")


RUN_ROW = re.compile(r"^\s*\* - ([A-Z][0-9]+)\s*$")


def recorded_runs(path):
    """Run names of the run table, from the first cell of each row."""
    runs = {match.group(1) for match in map(RUN_ROW.match, open(path)) if match}
    if not runs:
        raise HandoffError(f"{path} lists no run")
    return runs


def origin(args):
    if args.runs:
        recorded = recorded_runs(args.runs)
        for kind, run in (("top", args.top_run), ("slice", args.slice_run)):
            if run not in recorded:
                raise HandoffError(f"the {kind} run {run} has no row in {args.runs}: record it there, or name the "
                                   f"run that made the database with HANDOFF_{kind.upper()}_RUN")
    release = f"release {args.release}, " if args.release else ""
    text = (f"{release}run {args.top_run} (salado_mv {os.path.basename(args.top_db)}, {stamp_time(args.top_db)}) "
            f"on slice run {args.slice_run} (verifier_slice {os.path.basename(args.slice_db)}, "
            f"{stamp_time(args.slice_db)}), made by make handoff at commit {commit()}\n")
    if os.path.isfile(args.out) and open(args.out).read() == text:
        return 0
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"origin: {text.strip()}")
    return 0


def stamp(args):
    """Copy a view with a title and origin comment in its first lines."""
    first, last = COMMENTS[args.comment]
    made_by = open(args.origin).read().strip()
    notes = list(args.note)
    for path in args.note_file:
        notes += [line.strip() for line in open(path) if line.strip()]
    temporary = args.out + ".part"
    with open(args.source, "rb") as source, open(temporary, "wb") as out:
        for line in [args.title, made_by] + notes:
            out.write(f"{first}{line}{last}\n".encode())
        while True:
            block = source.read(1 << 20)
            if not block:
                break
            out.write(block)
    os.replace(temporary, args.out)
    return 0


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    made_by = open(args.origin).read().strip()
    skip = {os.path.normpath(os.path.join(args.dir, name)) for name in args.skip}
    files = []
    for root, folders, names in os.walk(args.dir):
        folders[:] = sorted(folder for folder in folders if os.path.normpath(os.path.join(root, folder)) not in skip)
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.normpath(path) in skip or name.endswith(".part"):
                continue
            files.append(path)
    with open(args.out, "w") as out:
        out.write(f"# salado_mv hand-off manifest, {made_by}\n")
        out.write("# sha256, bytes, file\n")
        for path in files:
            out.write(f"{checksum(path)} {os.path.getsize(path):>10} {os.path.relpath(path, args.dir)}\n")
    print(f"manifest of {len(files)} files in {args.out}")
    return 0


CLOCK_SINKS = re.compile(r"^sinks (\d+) \((\d+) memories\), latest ([0-9.]+), mean ([0-9.]+), earliest ([0-9.]+), "
                         r"spread ([0-9.]+)$")
CLOCK_SHARE = re.compile(r"^clock pin ([0-9.]+), inside ([0-9.]+)$")


def read_clock(path):
    lines = [line.strip() for line in open(path)]
    figures = next((CLOCK_SINKS.match(line) for line in lines if CLOCK_SINKS.match(line)), None)
    if figures is None:
        raise HandoffError(f"{path}: no line of sinks and arrivals")
    share = next((CLOCK_SHARE.match(line) for line in lines if CLOCK_SHARE.match(line)), None)
    return figures.groups(), share.groups() if share else ("-", "-")


def summary(args):
    """One table of slack and clock insertion by group, from the flat sessions' lines and the clock reports."""
    made_by = open(args.origin).read().strip()
    slack = {}
    for path in args.timing:
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if len(words) not in (6, 8) or words[4] != "endpoints":
                raise HandoffError(f"{path}:{number}: unparsed line: {line.strip()}")
            group, mode, corner, check = words[:4]
            slack[(group, mode, corner, check)] = (words[5], words[7] if len(words) == 8 else "-")
    sessions = sorted({key[1:] for key in slack}, key=lambda key: (key[0], key[1] != "SS", key[2] != "setup"))
    with open(args.out, "w") as out:
        out.write(f"# salado_mv hand-off, flat timing and core clock insertion by slice instance (ps)\n# {made_by}\n\n")
        out.write("Worst slack of the paths that end in each group, and of the paths through the instance's pins.\n\n")
        out.write(f"{'group':10} " + " ".join(f"{mode + ' ' + corner + ' ' + check:>18}" for mode, corner, check
                                              in sessions) + "\n")
        for group in args.groups:
            cells = []
            for session in sessions:
                values = slack.get((group, *session))
                if values is None:
                    raise HandoffError(f"no {' '.join(session)} figure for {group}")
                cells.append(f"{values[0] + ' / ' + values[1]:>18}")
            out.write(f"{group:10} " + " ".join(cells) + "\n")
        for corner in args.clock_corners:
            out.write(f"\nclk insertion at {corner}, counted from the clk port\n\n")
            out.write(f"{'group':10} {'sinks':>6} {'memories':>9} {'latest':>8} {'mean':>8} {'earliest':>9} "
                      f"{'spread':>7} {'clock pin':>10} {'inside':>7}\n")
            for group in args.groups:
                figures, share = read_clock(os.path.join(args.dir, group, f"clock_{corner}.rpt"))
                out.write(f"{group:10} {figures[0]:>6} {figures[1]:>9} {figures[2]:>8} {figures[3]:>8} "
                          f"{figures[4]:>9} {figures[5]:>7} {share[0]:>10} {share[1]:>7}\n")
    print(f"summary of {len(args.groups)} groups in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)

    action = actions.add_parser("origin")
    action.add_argument("--release", help="release whose views these are")
    action.add_argument("--runs", help="run table whose rows must name both runs")
    action.add_argument("--top-run", required=True)
    action.add_argument("--slice-run", required=True)
    action.add_argument("--top-db", required=True)
    action.add_argument("--slice-db", required=True)
    action.add_argument("--out", required=True)

    action = actions.add_parser("stamp")
    action.add_argument("--origin", required=True)
    action.add_argument("--comment", choices=sorted(COMMENTS), required=True)
    action.add_argument("--title", required=True)
    action.add_argument("--note", action="append", default=[])
    action.add_argument("--note-file", action="append", default=[])
    action.add_argument("source")
    action.add_argument("out")

    action = actions.add_parser("manifest")
    action.add_argument("--origin", required=True)
    action.add_argument("--dir", required=True)
    action.add_argument("--skip", nargs="*", default=[])
    action.add_argument("--out", required=True)

    action = actions.add_parser("summary")
    action.add_argument("--origin", required=True)
    action.add_argument("--dir", required=True)
    action.add_argument("--groups", nargs="+", required=True)
    action.add_argument("--timing", nargs="+", required=True)
    action.add_argument("--clock-corners", nargs="+", default=["SS", "FF"])
    action.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return {"origin": origin, "stamp": stamp, "manifest": manifest, "summary": summary}[args.action](args)
    except (OSError, HandoffError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
