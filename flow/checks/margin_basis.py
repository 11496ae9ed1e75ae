#!/usr/bin/env python3
# ============================================================================
#  margin_basis.py    Stage margins from the margin builds of one grade
# ============================================================================
#
# Each build's worst optimism per stage is taken as the margin test takes
# it: stage slack less extracted slack over the 1,000 worst extracted setup
# endpoints other than scan inputs, and at global route the hold slack less
# the routed block's extracted hold slack over its 1,000 worst hold
# endpoints. A stage's margin is the one-sided normal tolerance bound over
# the builds, mean plus k standard deviations, with k chosen so that it
# covers 95% of further builds at 95% confidence, never below the largest
# build, rounded up to 5 ps.
#
#   margin_basis.py --settings flow/grades/GRADE.tcl --report FILE NAME=BUILD_DIR ...

import argparse
import math
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from correlation import STAGES, BadInput, is_scan_input, read_margins, read_table  # noqa: E402

SETUP_STAGES = ["1_synth", "2_floorplan", "6_place", "8_detail_place", "9_cts", "10_groute"]
HOLD_STAGE = "10_groute"

# One-sided normal tolerance factors, 95% coverage at 95% confidence, by
# the number of builds
TOLERANCE = {4: 5.144, 5: 4.203, 6: 3.708, 7: 3.399, 8: 3.188, 9: 3.031, 10: 2.911,
             11: 2.815, 12: 2.736, 13: 2.670, 14: 2.614, 15: 2.566, 16: 2.523}


def worst_optimism(build, worst):
    slack = build / "slack"
    extracted = read_table(slack / "13_eco_extracted.tsv")
    ranked = sorted(extracted, key=lambda name: (extracted[name], name))
    tested = [name for name in ranked if not is_scan_input(name)][:worst]
    found = {}
    for stage in SETUP_STAGES:
        table = read_table(slack / f"{stage}.tsv")
        matched = [name for name in tested if name in table]
        if len(matched) < worst // 2:
            raise BadInput(f"{build}: {stage} holds only {len(matched)} of the tested endpoints")
        found[stage] = max(table[name] - extracted[name] for name in matched)
    routed = read_table(slack / "12_extracted.hold.tsv")
    hold_ranked = sorted(routed, key=lambda name: (routed[name], name))[:worst]
    table = read_table(slack / f"{HOLD_STAGE}.hold.tsv")
    matched = [name for name in hold_ranked if name in table]
    if len(matched) < worst // 2:
        raise BadInput(f"{build}: {HOLD_STAGE}.hold holds only {len(matched)} of the worst hold endpoints")
    found["hold"] = max(table[name] - routed[name] for name in matched)
    return found


def bound(values):
    if len(values) not in TOLERANCE:
        raise BadInput(f"no tolerance factor for {len(values)} builds")
    mean = statistics.mean(values)
    spread = statistics.stdev(values)
    return mean, spread, 5 * math.ceil(max(mean + TOLERANCE[len(values)] * spread, max(values)) / 5)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("builds", nargs="+", help="NAME=BUILD_DIR")
    args = parser.parse_args()
    try:
        builds = {}
        for item in args.builds:
            name, _, folder = item.partition("=")
            if not folder:
                raise BadInput(f"{item}: expected NAME=BUILD_DIR")
            builds[name] = worst_optimism(Path(folder), args.worst)
        setup = read_margins(args.settings)
        hold = read_margins(args.settings, "hold")
    except BadInput as fault:
        print(f"FAIL margin basis: {fault}", file=sys.stderr)
        return 1

    names = list(builds)
    rows = [(STAGES[stage][1], STAGES[stage][0], setup.get(STAGES[stage][0]), stage) for stage in SETUP_STAGES]
    rows.append(("Global route, hold", "groute", hold.get("groute"), "hold"))
    width = max(9, max(len(name) for name in names) + 1)
    lines = [f"Worst optimism (ps) of {len(names)} builds, k = {TOLERANCE.get(len(names), float('nan')):.3f}", "",
             f"{'stage':<20}" + "".join(f"{name:>{width}}" for name in names)
             + f"{'mean':>8}{'s.d.':>8}{'bound':>8}{'written':>9}{'over':>8}"]
    proposals = []
    for title, key, written, stage in rows:
        values = [builds[name][stage] for name in names]
        try:
            mean, spread, margin = bound(values)
        except BadInput as fault:
            print(f"FAIL margin basis: {fault}", file=sys.stderr)
            return 1
        over = sum(1 for value in values if written is not None and value > written)
        lines.append(f"{title:<20}" + "".join(f"{value:>+{width}.1f}" for value in values)
                     + f"{mean:>+8.1f}{spread:>8.1f}{margin:>8d}{'-' if written is None else f'{written:.0f}':>9}{over:>8d}")
        kind = "hold" if stage == "hold" else "setup"
        proposals.append(f"set {kind}_margin({key}) {margin}")
    lines += ["", "Margins from the bound:"] + [f"  {line}" for line in proposals]
    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
