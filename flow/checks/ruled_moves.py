#!/usr/bin/env python3
# ============================================================================
#  ruled_moves.py    Ruled nets that the detailed router moved down, and their error
# ============================================================================
#
# Joins the net table of make net-error (the nets of the worst extracted
# paths, with their global and detailed routes by layer and the error of
# their stage) with the class of each net from make ruled-cap. A net moved
# down when its detailed route holds a share of M2 and M3 at least --points
# points above its global route's. For ruled and plain nets of at least
# --min-length um routed, the report gives the nets, those moved down, and
# the moved nets' error: each net's stage error times the endpoints whose
# paths it lies on, summed and divided by the endpoints, which compares
# with the mean slack error of the correlation. The net table must hold
# every net (net_error.py --top large).
#
#   ruled_moves.py --net-error NET_ERROR.tsv --nets RULED_CAP/nets.tsv --endpoints N

import argparse
import csv
import re
import sys
from pathlib import Path


def low_share(text):
    """Share in percent of M2 and M3 in a '63 um: M6 92%, M4 6%' column."""
    if not re.match(r"^\d+ um:", text):
        raise ValueError(f"unparsed route column {text!r}")
    return sum(int(share) for layer, share in re.findall(r"(M\d+) (\d+)%", text) if layer in ("M2", "M3"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net-error", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--endpoints", type=int, default=1000)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--points", type=float, default=20.0)
    args = parser.parse_args()

    ruled = {}
    for number, line in enumerate(Path(args.nets).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("0", "1"):
            print(f"ruled_moves: {args.nets}:{number}: unparsed line", file=sys.stderr)
            return 2
        ruled[fields[0].replace("\\", "")] = fields[1] == "1"

    rows = {"ruled": [0, 0, 0.0], "plain": [0, 0, 0.0]}
    total = 0.0
    with open(args.net_error) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                error = float(row["error"]) * int(row["ends"])
                total += error
                if float(row["dr_len"]) < args.min_length:
                    continue
                name = row["net"].replace("\\", "")
                if name not in ruled:
                    print(f"ruled_moves: net {name} of the net table is not in {args.nets}", file=sys.stderr)
                    return 2
                moved = low_share(row["dr_layers"]) >= low_share(row["gr_layers"]) + args.points
            except (KeyError, ValueError) as problem:
                print(f"ruled_moves: {args.net_error}: {problem}", file=sys.stderr)
                return 2
            entry = rows["ruled" if ruled[name] else "plain"]
            entry[0] += 1
            if moved:
                entry[1] += 1
                entry[2] += error
    print(f"Nets of {args.min_length:.0f} um and more routed on the worst paths; moved down: M2 and M3 share "
          f"{args.points:.0f} points or more above the global route's")
    print(f"error: a net's stage error times the endpoints of its paths, summed and divided by {args.endpoints} endpoints (ps)")
    print(f"  all nets of the table, any length: {total / args.endpoints:+.2f}")
    for cls, (count, moved, error) in rows.items():
        print(f"  {cls:<6} {count:>5} nets, {moved:>4} moved down, their error {error / args.endpoints:+.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
