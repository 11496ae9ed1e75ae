#!/usr/bin/env python3
# ============================================================================
#  eco_estimate.py    ECO endpoints' estimate against their extraction
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"eco estimate: no table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise SystemExit(f"eco estimate: {path}:{number}: cannot read {line!r}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise SystemExit(f"eco estimate: {path}:{number}: cannot read {line!r}") from None
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, required=True, help="metal.json of the ECO")
    parser.add_argument("--slack-dir", type=Path, required=True)
    parser.add_argument("--estimate", default="eco_estimate")
    parser.add_argument("--extracted", default="eco_0")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    patch = json.loads(args.patch.read_text())
    ends = []
    for flop in patch["flops"]:
        ends += [f"{flop['spare']}/D", f"{flop['spare']}/SI"]
        if flop["relink"][1] == "SI":
            ends.append("/".join(flop["relink"]))
    for rewire in patch["rewires"]:
        ends.append(f"{rewire['register']}/D")

    lines = [f"Endpoints of the metal patch: setup at SS and hold at FF, {args.estimate} (placement",
             f"estimate of the patched block) against {args.extracted} (routed and extracted), ps", "",
             f"{'endpoint':60s} {'setup est':>9} {'extr':>8} {'error':>7} {'hold est':>9} {'extr':>8} {'error':>7}"]
    errors = {"setup": [], "hold": []}
    tables = {kind: (read_table(args.slack_dir / f"{args.estimate}{suffix}.tsv"),
                     read_table(args.slack_dir / f"{args.extracted}{suffix}.tsv"))
              for kind, suffix in (("setup", ""), ("hold", ".hold"))}
    missing = []
    for end in ends:
        row = f"{end:60s}"
        for kind in ("setup", "hold"):
            estimate, extracted = tables[kind]
            if end not in estimate or end not in extracted:
                missing.append(f"{end} ({kind})")
                row += f" {'-':>9} {'-':>8} {'-':>7}"
                continue
            error = estimate[end] - extracted[end]
            errors[kind].append(error)
            row += f" {estimate[end]:>+9.1f} {extracted[end]:>+8.1f} {error:>+7.1f}"
        lines.append(row)
    lines.append("")
    for kind in ("setup", "hold"):
        values = errors[kind]
        if values:
            lines.append(f"{kind}: {len(values)} endpoints, mean error {sum(values) / len(values):+.1f} ps, "
                         f"largest {max(values, key=abs):+.1f} ps (estimate less extraction)")
    if missing:
        lines.append(f"not in both tables: {', '.join(missing)}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    return 1 if not ends or missing else 0


if __name__ == "__main__":
    sys.exit(main())
