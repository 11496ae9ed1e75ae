#!/usr/bin/env python3
# ============================================================================
#  correlation.py    Stage slack against extracted slack, stage margins
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = {
    "1_synth": ("synth", "Synthesis"),
    "2_floorplan": ("floorplan", "Floorplan"),
    "6_place": ("place", "Global placement"),
    "8_detail_place": ("detail_place", "Detailed placement"),
    "9_cts": ("cts", "Clock tree"),
    "10_groute": ("groute", "Global route"),
    "11_route": ("route", "Detailed route"),
}


class BadInput(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise BadInput(f"{path}: no such table")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise BadInput(f"{path}:{number}: expected an endpoint and a slack, got {line!r}")
        try:
            slack = float(fields[1])
        except ValueError:
            raise BadInput(f"{path}:{number}: slack {fields[1]!r} is no number") from None
        if not math.isfinite(slack):
            raise BadInput(f"{path}:{number}: slack {fields[1]!r} is not finite")
        # Synthesis lists a macro input once as a register pin and once as a macro pin
        if fields[0] in slacks and slacks[fields[0]] != slack:
            raise BadInput(f"{path}:{number}: endpoint {fields[0]} listed twice with different slacks")
        slacks[fields[0]] = slack
    if not slacks:
        raise BadInput(f"{path}: empty table")
    return slacks


# Written margins are the setup_margin or hold_margin lines of the flow's
# settings
def read_margins(path, kind="setup"):
    if not path.is_file():
        raise BadInput(f"{path}: no such settings file")
    margins = {}
    for line in path.read_text().splitlines():
        found = re.match(rf"\s*set\s+{kind}_margin\((\w+)\)\s+(\S+)", line)
        if found:
            try:
                margins[found.group(1)] = float(found.group(2))
            except ValueError:
                raise BadInput(f"{path}: {kind}_margin({found.group(1)}) {found.group(2)!r} is no number") from None
    return margins


def percentile(values, share):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


def is_scan_input(name):
    return name.endswith("/SI")


def table(heads, rows, title=None):
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        first = cells[0].ljust(widths[0])
        rest = [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join([first] + rest).rstrip()

    return "\n".join([rule, line(heads), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack-dir", type=Path, required=True)
    parser.add_argument("--extracted", default="13_eco_extracted")
    parser.add_argument("--estimate", default="10_groute")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--p95-limit", type=float, default=20.0)
    parser.add_argument("--bias-limit", type=float, default=5.0)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--margins", type=Path)
    parser.add_argument("--routed", default="12_extracted")
    parser.add_argument("--hold-stages", nargs="+", default=["9_cts", "10_groute"])
    # The tree's hold is repaired again at global route, so it is reported
    # and not tested
    parser.add_argument("--hold-tested", nargs="+", default=["10_groute"])
    # Scan inputs are tied until the stitch, so their slack means nothing
    # before the first stage behind it
    parser.add_argument("--scan-from", default="8_detail_place")
    # Before the tree a scan input's slack has neither the clock arrival that
    # the scan ports' budget counts from nor the hold cells, so its misses
    # there are reported and not counted
    parser.add_argument("--scan-tested-from", default="9_cts")
    args = parser.parse_args()

    try:
        unknown = [stage for stage in args.stages if stage not in STAGES]
        if unknown:
            raise BadInput(f"unknown stage {unknown[0]}")
        for stage in (args.scan_from, args.scan_tested_from):
            if stage not in STAGES:
                raise BadInput(f"unknown stage {stage}")
        extracted = read_table(args.slack_dir / f"{args.extracted}.tsv")
        estimate = read_table(args.slack_dir / f"{args.estimate}.tsv")
        if len(extracted) < args.worst:
            raise BadInput(f"{args.extracted}: {len(extracted)} endpoints, fewer than the {args.worst} to compare")
        ranked = sorted(extracted, key=lambda name: (extracted[name], name))
        worst = ranked[:args.worst]
        absent = [name for name in worst if name not in estimate]
        if absent:
            raise BadInput(f"{args.estimate}: {len(absent)} of the {args.worst} worst endpoints are missing, such as {absent[0]}")
        stages = {stage: read_table(args.slack_dir / f"{stage}.tsv") for stage in args.stages}
        written = read_margins(args.settings)
        missing = [STAGES[stage][0] for stage in args.stages if stage != "11_route" and STAGES[stage][0] not in written]
        if missing:
            raise BadInput(f"{args.settings}: no setup_margin({missing[0]})")
        routed_hold = read_table(args.slack_dir / f"{args.routed}.hold.tsv")
        hold_stages = {stage: read_table(args.slack_dir / f"{stage}.hold.tsv") for stage in args.hold_stages}
        hold_written = read_margins(args.settings, "hold")
        missing = [STAGES[stage][0] for stage in args.hold_stages if STAGES[stage][0] not in hold_written]
        if missing:
            raise BadInput(f"{args.settings}: no hold_margin({missing[0]})")
        if len(routed_hold) < args.worst:
            raise BadInput(f"{args.routed}.hold: {len(routed_hold)} endpoints, fewer than the {args.worst} to compare")
    except BadInput as fault:
        print(f"FAIL correlation: {fault}", file=sys.stderr)
        return 2

    # Correlation of the global-route estimate, over every kind of endpoint
    errors = [estimate[name] - extracted[name] for name in worst]
    p95 = percentile([abs(error) for error in errors], 0.95)
    bias = sum(errors) / len(errors)
    correlated = p95 <= args.p95_limit and abs(bias) < args.bias_limit

    # The margin test takes the worst endpoints other than scan inputs and,
    # from the stitch on, the scan inputs in the same range. The figures of
    # each stage cover the others alone, as the margins were taken on them.
    tested = [name for name in ranked if not is_scan_input(name)][:args.worst]
    scan_inputs = [name for name in ranked if is_scan_input(name) and extracted[name] <= extracted[tested[-1]]]
    order = list(STAGES)
    stitched = [stage for stage in stages if order.index(stage) >= order.index(args.scan_from)]
    scan_tested = [stage for stage in stitched if order.index(stage) >= order.index(args.scan_tested_from)]

    lines = [
        f"Correlation: worst {args.worst} setup endpoints at SS, {args.estimate} against {args.extracted}",
        f"  extracted slack from {extracted[worst[0]]:.1f} to {extracted[worst[-1]]:.1f} ps",
        f"  95th percentile of |estimate - extracted| {p95:6.1f} ps (limit {args.p95_limit:.0f})",
        f"  mean bias of estimate - extracted        {bias:+6.1f} ps (limit {args.bias_limit:.0f})",
        f"  worst optimism {max(errors):+.1f} ps, worst pessimism {min(errors):+.1f} ps",
        f"  {'PASS' if correlated else 'FAIL'} correlation",
        "",
        f"Margin test: worst {len(tested)} setup endpoints other than scan inputs, extracted slack",
        f"from {extracted[tested[0]]:.1f} to {extracted[tested[-1]]:.1f} ps, and from {args.scan_from} on the {len(scan_inputs)} scan inputs",
        "in that range. An endpoint misses when its extracted slack is below its slack at",
        "the stage less the stage's written margin. Scan inputs' misses count from",
        f"{args.scan_tested_from} on. Bias and errors cover the endpoints other than scan inputs.",
        "",
        f"{'stage':<16} {'matched':>8} {'bias':>8} {'p95 |err|':>10} {'p95 opt':>8} {'worst opt':>10} {'worst pess':>11} {'margin':>7} {'misses':>7} {'scan':>5} {'scan misses':>12}",
    ]
    rows = []
    misses_total = 0
    miss_lines = []
    scan_lines = []
    for stage, slacks in stages.items():
        key, title = STAGES[stage]
        matched = [name for name in tested if name in slacks]
        margin = written.get(key)
        if not matched:
            raise SystemExit(f"FAIL correlation: {stage} holds none of the tested endpoints")
        optimism = [slacks[name] - extracted[name] for name in matched]
        stage_bias = sum(optimism) / len(optimism)
        stage_p95 = percentile([abs(value) for value in optimism], 0.95)
        misses = [] if margin is None else [name for name in matched if extracted[name] < slacks[name] - margin]
        for name in sorted(misses, key=lambda name: extracted[name] - slacks[name])[:5]:
            miss_lines.append(f"  {stage}: {name} stage {slacks[name]:.1f}, extracted {extracted[name]:.1f}, "
                              f"optimism {slacks[name] - extracted[name]:+.1f} ps over a margin of {margin:.0f}")

        # Scan inputs
        scan_matched = [name for name in scan_inputs if name in slacks] if stage in stitched else []
        scan_misses = [] if margin is None else [name for name in scan_matched if extracted[name] < slacks[name] - margin]
        scan_ranked = sorted(scan_matched, key=lambda name: extracted[name] - slacks[name])
        if stage not in stitched:
            scan_lines.append(f"  {stage}: before the stitch, none taken")
        elif not scan_matched:
            scan_lines.append(f"  {stage}: none taken")
        else:
            name = scan_ranked[0]
            outcome = "no margin" if margin is None else f"{len(scan_misses)} miss a margin of {margin:.0f}"
            if margin is not None and stage not in scan_tested:
                outcome += " (not counted before the tree)"
            scan_lines.append(f"  {stage}: {len(scan_matched)} of {len(scan_inputs)} taken, {outcome}; worst {name} stage {slacks[name]:.1f}, "
                              f"extracted {extracted[name]:.1f}, optimism {slacks[name] - extracted[name]:+.1f} ps")
        if margin is not None:
            misses_total += len(misses) + (len(scan_misses) if stage in scan_tested else 0)

        margin_text = "-" if margin is None else f"{margin:.0f}"
        scan_text = str(len(scan_matched)) if stage in stitched else "-"
        scan_worst = f"{slacks[scan_ranked[0]] - extracted[scan_ranked[0]]:+.1f}" if scan_matched else "-"
        scan_miss_text = str(len(scan_misses)) if margin is not None and stage in stitched else "-"
        lines.append(
            f"{stage:<16} {len(matched):>8} {stage_bias:>+8.1f} {stage_p95:>10.1f} "
            f"{percentile(optimism, 0.95):>+8.1f} {max(optimism):>+10.1f} {min(optimism):>+11.1f} "
            f"{margin_text:>7} {len(misses) if margin is not None else '-':>7} {scan_text:>5} {scan_miss_text:>12}")
        rows.append((title, str(len(matched)), f"{stage_bias:+.1f}", f"{stage_p95:.1f}",
                     f"{percentile(optimism, 0.95):+.1f}", f"{max(optimism):+.1f}", margin_text,
                     str(len(misses)) if margin is not None else "-", scan_text, scan_worst, scan_miss_text))
    lines += [""] + (miss_lines or ["  no endpoint other than a scan input misses its margin"])
    lines += ["", f"Scan inputs in the margin test, from {args.scan_from} on"] + scan_lines

    # Distribution of stage slack less extracted slack, endpoints a bin
    edges = [-40, -20, -10, 0, 10, 20, 40]
    heads = ["< -40"] + [f"{low:+d}..{high:+d}" for low, high in zip(edges, edges[1:])] + ["> +40"]
    lines += ["", "Error distribution, endpoints by stage slack less extracted slack (ps)",
              f"{'stage':<16}" + "".join(f"{head:>9}" for head in heads)]
    for stage, slacks in stages.items():
        counts = [0] * (len(edges) + 1)
        for name in tested:
            if name in slacks:
                error = slacks[name] - extracted[name]
                counts[sum(1 for edge in edges if error >= edge)] += 1
        lines.append(f"{stage:<16}" + "".join(f"{count:>9}" for count in counts))
    lines += ["", f"Worst scan inputs of the margin test, {len(scan_inputs)} in all"]
    for name in scan_inputs[:10]:
        stage_text = "  ".join(f"{stage} {stages[stage][name]:.1f}" for stage in stitched if name in stages[stage])
        lines.append(f"  {name} extracted {extracted[name]:.1f}; {stage_text}")

    # Hold: each stage's hold slack against the routed block's extracted hold
    # slack before the ECO, over its worst endpoints. An endpoint misses when
    # it met the stage's hold margin and fails hold once extracted.
    hold_ranked = sorted(routed_hold, key=lambda name: (routed_hold[name], name))[:args.worst]
    hold_scan = sum(1 for name in hold_ranked if is_scan_input(name))
    lines += ["", f"Hold margin test: worst {len(hold_ranked)} hold endpoints of {args.routed}, {hold_scan} of them scan inputs,",
              f"extracted slack from {routed_hold[hold_ranked[0]]:.1f} to {routed_hold[hold_ranked[-1]]:.1f} ps, every mode at FF. An endpoint misses",
              "when its extracted slack is below its slack at the stage less the stage's written hold margin.", "",
              f"{'stage':<16} {'matched':>8} {'bias':>8} {'p95 |err|':>10} {'p95 opt':>8} {'worst opt':>10} {'worst pess':>11} {'margin':>7} {'misses':>7}"]
    hold_misses = 0
    hold_miss_lines = []
    for stage, slacks in hold_stages.items():
        key = STAGES[stage][0]
        matched = [name for name in hold_ranked if name in slacks]
        if not matched:
            raise SystemExit(f"FAIL correlation: {stage} holds none of the worst hold endpoints")
        optimism = [slacks[name] - routed_hold[name] for name in matched]
        margin = hold_written[key]
        tested = stage in args.hold_tested
        misses = [name for name in matched if routed_hold[name] < slacks[name] - margin] if tested else []
        hold_misses += len(misses)
        for name in sorted(misses, key=lambda name: routed_hold[name] - slacks[name])[:5]:
            hold_miss_lines.append(f"  {stage}: {name} stage {slacks[name]:.1f}, extracted {routed_hold[name]:.1f}, "
                                   f"optimism {slacks[name] - routed_hold[name]:+.1f} ps over a margin of {margin:.0f}")
        lines.append(
            f"{stage:<16} {len(matched):>8} {sum(optimism) / len(optimism):>+8.1f} "
            f"{percentile([abs(value) for value in optimism], 0.95):>10.1f} {percentile(optimism, 0.95):>+8.1f} "
            f"{max(optimism):>+10.1f} {min(optimism):>+11.1f} {margin:>7.0f} {len(misses) if tested else '-':>7}")
        rows.append((f"{STAGES[stage][1]}, hold", str(len(matched)), f"{sum(optimism) / len(optimism):+.1f}",
                     f"{percentile([abs(value) for value in optimism], 0.95):.1f}",
                     f"{percentile(optimism, 0.95):+.1f}", f"{max(optimism):+.1f}", f"{margin:.0f}",
                     str(len(misses)) if tested else "-", "-", "-", "-"))
    lines += [""] + (hold_miss_lines or ["  no endpoint misses its hold margin"])
    misses_total += hold_misses

    margins_met = misses_total == 0
    lines += ["", f"{'PASS' if margins_met else 'FAIL'} margins: {misses_total} misses",
              "", f"{'PASS' if correlated and margins_met else 'FAIL'} correlation and margins"]

    if args.margins:
        args.margins.parent.mkdir(parents=True, exist_ok=True)
        heads = ("Stage", "Matched", "Bias (ps)", "P95 |error| (ps)", "P95 optimism (ps)",
                 "Worst optimism (ps)", "Margin (ps)", "Misses", "Scan inputs",
                 "Scan worst optimism (ps)", "Scan misses")
        args.margins.write_text(table(heads, rows))

    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    # 3 tells the margins met while the estimate missed its limits
    if margins_met and not correlated:
        return 3
    return 0 if correlated and margins_met else 1


if __name__ == "__main__":
    sys.exit(main())
