#!/usr/bin/env python3
# ============================================================================
#  correlation.py    Estimated against extracted setup slack, stage margins
# ============================================================================

import argparse
import math
import sys
from pathlib import Path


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


def percentile(values, share):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


# Margins as a simple table of reStructuredText
def margin_table(margins):
    heads = ("Stage", "Matched", "Bias (ps)", "P95 error (ps)", "Margin (ps)")
    rows = []
    for stage, matched, bias, p95, margin in margins:
        if not matched:
            rows.append((stage, "0", "", "", ""))
        else:
            rows.append((stage, str(matched), f"{bias:+.1f}", f"{p95:.1f}", f"{margin:.0f}"))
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
    parser.add_argument("--extracted", default="12_extracted")
    parser.add_argument("--estimate", default="10_groute")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--p95-limit", type=float, default=20.0)
    parser.add_argument("--bias-limit", type=float, default=5.0)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--margins", type=Path)
    args = parser.parse_args()

    try:
        extracted = read_table(args.slack_dir / f"{args.extracted}.tsv")
        estimate = read_table(args.slack_dir / f"{args.estimate}.tsv")
        if len(extracted) < args.worst:
            raise BadInput(f"{args.extracted}: {len(extracted)} endpoints, fewer than the {args.worst} to compare")
        worst = sorted(extracted, key=lambda name: (extracted[name], name))[:args.worst]
        absent = [name for name in worst if name not in estimate]
        if absent:
            raise BadInput(f"{args.estimate}: {len(absent)} of the {args.worst} worst endpoints are missing, such as {absent[0]}")
        stages = {stage: read_table(args.slack_dir / f"{stage}.tsv") for stage in args.stages}
    except BadInput as fault:
        print(f"FAIL correlation: {fault}", file=sys.stderr)
        return 2

    errors = [estimate[name] - extracted[name] for name in worst]
    p95 = percentile([abs(error) for error in errors], 0.95)
    bias = sum(errors) / len(errors)
    passed = p95 <= args.p95_limit and abs(bias) < args.bias_limit

    lines = [
        f"Worst {args.worst} setup endpoints at SS, {args.estimate} against {args.extracted}",
        f"  extracted slack from {extracted[worst[0]]:.1f} to {extracted[worst[-1]]:.1f} ps",
        f"  95th percentile of |estimate - extracted| {p95:6.1f} ps (limit {args.p95_limit:.0f})",
        f"  mean bias of estimate - extracted        {bias:+6.1f} ps (limit {args.bias_limit:.0f})",
        f"  worst optimism {max(errors):+.1f} ps, worst pessimism {min(errors):+.1f} ps",
        "",
        "Setup margin implied for each stage: the largest optimism over the worst",
        "endpoints, so that an endpoint that meets it at the stage meets setup",
        "after extraction",
        "",
        f"{'stage':<16} {'matched':>8} {'bias':>8} {'p95 |err|':>10} {'p95 opt':>8} {'margin':>8} {'fail ext':>9} {'meet margin, fail ext':>22}",
    ]
    margins = []
    for stage, slacks in stages.items():
        matched = [name for name in worst if name in slacks]
        if not matched:
            lines.append(f"{stage:<16} {0:>8}")
            margins.append((stage, 0, None, None, None))
            continue
        optimism = [slacks[name] - extracted[name] for name in matched]
        margin = max(0.0, math.ceil(max(optimism)))
        failing = [name for name in matched if extracted[name] < 0]
        escaped = [name for name in failing if slacks[name] >= margin]
        stage_bias = sum(optimism) / len(optimism)
        stage_p95 = percentile([abs(value) for value in optimism], 0.95)
        lines.append(
            f"{stage:<16} {len(matched):>8} {stage_bias:>+8.1f} "
            f"{stage_p95:>10.1f} {percentile(optimism, 0.95):>+8.1f} "
            f"{margin:>8.0f} {len(failing):>9} {len(escaped):>22}")
        margins.append((stage, len(matched), stage_bias, stage_p95, margin))
    lines += ["", f"{'PASS' if passed else 'FAIL'} correlation"]

    if args.margins:
        args.margins.parent.mkdir(parents=True, exist_ok=True)
        args.margins.write_text(margin_table(margins))

    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
