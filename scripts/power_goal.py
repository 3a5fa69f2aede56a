#!/usr/bin/env python3
"""Our own workload power estimate of a level against the power goal of its sign-off configuration."""

import argparse
import sys
import tomllib


class GoalError(Exception):
    pass


def power_goal(config):
    try:
        with open(config, "rb") as file:
            goals = tomllib.load(file).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise GoalError(f"{config}: {error}")
    limits = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
    if len(limits) != 1:
        raise GoalError(f"{config} has {len(limits)} power_mw goals with a maximum, not one")
    return float(limits[0])


def estimate(summary, level):
    """The total of the estimate's summary line: POWER LEVEL STAGE MW."""
    try:
        lines = [line.split() for line in open(summary) if line.strip()]
    except OSError as error:
        raise GoalError(f"no estimate: {error}")
    if len(lines) != 1 or len(lines[0]) != 4 or lines[0][0] != "POWER" or lines[0][1] != level:
        raise GoalError(f"{summary} holds no summary line of {level}")
    try:
        return lines[0][2], float(lines[0][3])
    except ValueError:
        raise GoalError(f"{summary}: unparsed power {lines[0][3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, help="summary.txt of make power-estimate-slice or -top")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    args = parser.parse_args()

    try:
        limit = power_goal(args.config)
        stage, total = estimate(args.summary, args.level)
    except GoalError as error:
        print(f"FAIL power estimate: {error}")
        return 1
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{verdict} power estimate: {args.level} {stage} {total:.2f} mW on the workload at TT, "
          f"goal at most {limit:g} mW ({args.config})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
