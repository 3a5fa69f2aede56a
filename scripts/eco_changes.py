#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the start and final DEF, with the clock sinks and scan chains."""

import argparse
import re
import sys

FILLER = re.compile(r"^FILLER")
SLVT = re.compile(r"_SL$")


def read_def(path):
    """Components as {name: (master, placement)} and each net's wiring as a sorted tuple of its parts."""
    components = {}
    wiring = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", joined)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, (int(x), int(y), orient))
            else:
                match = re.match(r"- (\S+) ", joined)
                if match:
                    routed = joined.split("+ ROUTED", 1)
                    parts = routed[1].rstrip(" ;").split(" NEW ") if len(routed) > 1 else []
                    wiring[match.group(1)] = tuple(sorted(part.strip() for part in parts))
    return components, wiring


def read_sinks(path):
    lates = []
    for line in open(path):
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            lates.append(float(words[2]))
    return lates


def read_chains(path):
    return [int(line.split()[4]) for line in open(path) if line.startswith("chain ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--start-sinks", required=True)
    parser.add_argument("--final-sinks", required=True)
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--final-chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_cells, start_wiring = read_def(args.start)
    final_cells, final_wiring = read_def(args.final)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILLER.match(value[0])}

    start_cells = logic(start_cells)
    final_cells = logic(final_cells)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    new_nets = sorted(set(final_wiring) - set(start_wiring))
    gone_nets = sorted(set(start_wiring) - set(final_wiring))
    rerouted = sorted(name for name in set(start_wiring) & set(final_wiring)
                      if start_wiring[name] != final_wiring[name])

    def slvt_share(cells):
        count = len([name for name, value in cells.items() if not value[0].startswith("TAPCELL")
                     and not value[0].startswith("fakeram")])
        slvt = len([name for name, value in cells.items() if SLVT.search(value[0])])
        return slvt, count

    rows = []
    for label, cells, sinks, chains in (("start", start_cells, args.start_sinks, args.start_chains),
                                        ("final", final_cells, args.final_sinks, args.final_chains)):
        slvt, count = slvt_share(cells)
        lates = read_sinks(sinks)
        lengths = read_chains(chains)
        rows.append((label, count, slvt, 100.0 * slvt / count, len(lates), max(lates), max(lates) - min(lates),
                     len(lengths), sum(lengths), min(lengths), max(lengths)))

    lines = [
        f"start: {args.start}",
        f"final: {args.final}",
        "",
        f"cells added {len(added)}",
        f"cells removed {len(removed)}",
        f"cells resized {len(resized)}",
        f"cells moved {len(moved)}",
        f"nets added {len(new_nets)}",
        f"nets removed {len(gone_nets)}",
        f"nets rerouted {len(rerouted)} (of {len(set(start_wiring) & set(final_wiring))} kept)",
        "",
        f"{'database':8} {'cells':>6} {'slvt':>5} {'slvt_%':>6} {'sinks':>6} {'latest_ps':>9} {'spread_ps':>9} "
        f"{'chains':>6} {'flops':>6} {'shortest':>8} {'longest':>7}",
        *[f"{row[0]:8} {row[1]:6d} {row[2]:5d} {row[3]:6.1f} {row[4]:6d} {row[5]:9.1f} {row[6]:9.1f} {row[7]:6d} "
          f"{row[8]:6d} {row[9]:8d} {row[10]:7d}" for row in rows],
        "",
        "Latest is the latest derated arrival of a clock sink at func_SS, and spread is that less the earliest.",
        "",
        "moved cells:",
        *[f"  {name} {start_cells[name][1]} -> {final_cells[name][1]}" for name in moved],
        "",
        "resized cells:",
        *[f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized],
        "",
        "removed cells:",
        *[f"  {name} {start_cells[name][0]}" for name in removed],
        "",
        "added cells:",
        *[f"  {name} {final_cells[name][0]}" for name in added],
    ]
    with open(args.report, "w") as report:
        report.write("# generated by scripts/eco_changes.py\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:15]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
