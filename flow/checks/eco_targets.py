#!/usr/bin/env python3
# ============================================================================
#  eco_targets.py    Timing targets of a metal ECO round
# ============================================================================

import argparse
import math
import sys
from pathlib import Path


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"eco targets: no table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slack = float(fields[1])
        except (IndexError, ValueError):
            raise SystemExit(f"eco targets: {path}:{number}: cannot read {line!r}") from None
        if len(fields) != 2 or not fields[0] or not math.isfinite(slack):
            raise SystemExit(f"eco targets: {path}:{number}: cannot read {line!r}")
        slacks[fields[0]] = slack
    if not slacks:
        raise SystemExit(f"eco targets: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", type=Path, required=True, help="extracted setup slack at SS, ps")
    parser.add_argument("--hold", type=Path, required=True, help="extracted hold slack, every mode at FF, ps")
    parser.add_argument("--setup-goal", type=float, required=True)
    parser.add_argument("--hold-goal", type=float, default=0.0)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    setup = read_table(args.setup)
    hold = read_table(args.hold)
    setup_misses = sorted((slack, name) for name, slack in setup.items() if slack < args.setup_goal)
    hold_misses = sorted((slack, name) for name, slack in hold.items() if slack < args.hold_goal)
    worst_setup = min(setup.items(), key=lambda item: item[1])
    worst_hold = min(hold.items(), key=lambda item: item[1])

    lines = [f"setup at SS: worst {worst_setup[1]:+.1f} ps at {worst_setup[0]}, goal {args.setup_goal:+.1f}, "
             f"{len(setup_misses)} endpoints under it",
             f"hold, every mode at FF: worst {worst_hold[1]:+.1f} ps at {worst_hold[0]}, "
             f"goal {args.hold_goal:+.1f}, {len(hold_misses)} endpoints under it"]
    lines += [f"  setup miss {slack:+.1f} {name}" for slack, name in setup_misses[:20]]
    lines += [f"  hold miss {slack:+.1f} {name}" for slack, name in hold_misses[:20]]
    met = not setup_misses and not hold_misses
    lines.append("PASS eco targets" if met else "FAIL eco targets")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
