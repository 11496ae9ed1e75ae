#!/usr/bin/env python3
# ============================================================================
#  ruled_cap.py    Estimated against extracted wire capacitance, by class
# ============================================================================
#
# Joins the tables of flow/checks/ruled_cap.tcl with the extracted SPEF of
# the routed stage of one or more builds, for the basis of the global-route
# estimate (plan, section 9.3). Nets with at least --min-length um of global
# route count; each falls in its class (ruled or plain) and under the layer
# that holds at least half of its global route (or "mixed"). For each class
# and layer the report gives the nets, their global-route length, the
# extracted capacitance per um of global route, and the estimate over the
# extraction with the rules credited and with the rules lifted.
#
#   ruled_cap.py --report FILE NAME=TABLES:SPEF...

import argparse
import sys
from pathlib import Path


class BadInput(Exception):
    pass


def plain_name(name):
    """A name without the escapes that SPEF writers put before . [ ] / $."""
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in pF, by name."""
    if not path.is_file():
        raise BadInput(f"{path}: no such SPEF")
    names = {}
    caps = {}
    in_map = False
    with path.open() as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise BadInput(f"{path}:{number}: unparsed net line {line.strip()!r}")
                name = names.get(fields[1], plain_name(fields[1]))
                try:
                    caps[name] = float(fields[2])
                except ValueError:
                    raise BadInput(f"{path}:{number}: capacitance {fields[2]!r} is no number") from None
            elif in_map and line[:1] == "*" and line[1:2].isdigit():
                fields = line.split(None, 1)
                if len(fields) != 2:
                    raise BadInput(f"{path}:{number}: unparsed name map line {line.strip()!r}")
                names[fields[0]] = plain_name(fields[1].strip())
            elif in_map and line[:1] == "*":
                in_map = False
    if not caps:
        raise BadInput(f"{path}: no nets")
    return caps


def read_nets(path):
    if not path.is_file():
        raise BadInput(f"{path}: no such table")
    nets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("0", "1"):
            raise BadInput(f"{path}:{number}: expected a net, 0 or 1 and its lengths, got {line!r}")
        lengths = {}
        for item in filter(None, fields[2].split(",")):
            layer, _, value = item.partition("=")
            try:
                lengths[layer] = float(value)
            except ValueError:
                raise BadInput(f"{path}:{number}: length {item!r} unparsed") from None
        nets[plain_name(fields[0])] = (fields[1] == "1", lengths)
    if not nets:
        raise BadInput(f"{path}: empty table")
    return nets


def layer_of(lengths):
    total = sum(lengths.values())
    layer, length = max(lengths.items(), key=lambda item: item[1])
    return layer if length >= total / 2 else "mixed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("builds", nargs="+", help="NAME=TABLES_DIR:EXTRACTED_SPEF")
    args = parser.parse_args()

    sums = {}
    lines = [
        "Wire capacitance of nets of at least %.0f um of global route, estimate against extraction" % args.min_length,
        "(credited: estimate with the routing rules on the nets; lifted: with them lifted, as the flow estimates)",
        "",
        f"{'build':<14} {'class':<6} {'layer':<6} {'nets':>6} {'route um':>9} {'ext fF/um':>10} {'credited':>9} {'lifted':>7}",
    ]
    try:
        for entry in args.builds:
            name, _, rest = entry.partition("=")
            tables, _, spef = rest.partition(":")
            if not name or not tables or not spef:
                raise BadInput(f"build {entry!r}: expected NAME=TABLES_DIR:EXTRACTED_SPEF")
            nets = read_nets(Path(tables) / "nets.tsv")
            credited = read_spef(Path(tables) / "credited.SS.spef")
            lifted = read_spef(Path(tables) / "lifted.SS.spef")
            extracted = read_spef(Path(spef))
            build_sums = {}
            missing = 0
            for net, (ruled, lengths) in nets.items():
                length = sum(lengths.values())
                if length < args.min_length:
                    continue
                if net not in extracted or net not in credited or net not in lifted:
                    missing += 1
                    continue
                cls = "ruled" if ruled else "plain"
                for key in ((cls, layer_of(lengths)), (cls, "all")):
                    row = build_sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
                    row[0] += 1
                    row[1] += length
                    row[2] += extracted[net]
                    row[3] += credited[net]
                    row[4] += lifted[net]
            if missing:
                raise BadInput(f"{name}: {missing} nets of the table lack a capacitance in a SPEF")
            if ("ruled", "all") not in build_sums:
                raise BadInput(f"{name}: no ruled net of {args.min_length:.0f} um or more")
            for key in sorted(build_sums):
                row = build_sums[key]
                total = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
                for index, value in enumerate(row):
                    total[index] += value
                if key[1] == "all":
                    lines.append(format_row(name, key, row))
    except BadInput as error:
        print(f"ruled_cap: {error}", file=sys.stderr)
        return 2

    lines += ["", "All builds, by layer holding half or more of the route"]
    for key in sorted(sums, key=lambda key: (key[0], key[1] != "all", key[1])):
        lines.append(format_row("all", key, sums[key]))
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 0


def format_row(name, key, row):
    count, length, extracted, credited, lifted = row
    return (f"{name:<14} {key[0]:<6} {key[1]:<6} {count:>6} {length:>9.0f} "
            f"{1000 * extracted / length:>10.4f} {credited / extracted:>9.3f} {lifted / extracted:>7.3f}")


if __name__ == "__main__":
    sys.exit(main())
