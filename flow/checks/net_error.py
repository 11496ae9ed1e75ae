#!/usr/bin/env python3
# ============================================================================
#  net_error.py    Nets of the worst extracted paths: estimate and extraction
# ============================================================================
#
# Joins what flow/checks/net_error.tcl wrote for one build: the worst path to
# each of the worst extracted endpoints, timed on the global-route estimate
# and on the extraction, both views' SPEF and the nets' lengths by layer. A
# stage is a driver's input pin, its output and the next pin on the path;
# its error is the stage's delay on the extraction less that on the
# estimate, so a positive error is time that the estimate did not see. For
# the nets of the largest error it writes their lengths and layers in both
# routes and the ground and coupling parts of their capacitance, the
# estimate's parted by the same extraction rules that it was made from.
#
#   net_error.py --dir OUT --extracted-spef SPEF --tech-mk TECH_MK
#                [--top 50] [--report FILE] [--tsv FILE]

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path


class BadInput(Exception):
    pass


# ----------------------------------------------------------------------------
#  Paths
# ----------------------------------------------------------------------------

def read_paths(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BadInput(f"{path}: {error}") from None
    checks = {}
    for check in data.get("checks", []):
        pins = check.get("source_path")
        if not pins or "endpoint" not in check or "slack" not in check:
            raise BadInput(f"{path}: a check without endpoint, slack or path")
        checks[check["endpoint"]] = check
    if not checks:
        raise BadInput(f"{path}: no paths")
    return checks


def stages(check):
    """(driver output pin, load pin) -> (net, cell, driver delay, wire delay, x0, y0, x1, y1)"""
    pins = check["source_path"]
    found = {}
    for index in range(1, len(pins) - 1):
        out, load = pins[index], pins[index + 1]
        if "capacitance" not in out or load.get("net") is None:
            continue
        before = pins[index - 1]
        found[(out["pin"], load["pin"])] = {
            "net": load["net"], "cell": out.get("cell", ""),
            "drive": 1e12 * (out["arrival"] - before["arrival"]),
            "wire": 1e12 * (load["arrival"] - out["arrival"]),
            "load": 1e15 * out["capacitance"],
            "from": (out.get("x", 0.0) * 1e6, out.get("y", 0.0) * 1e6),
            "to": (load.get("x", 0.0) * 1e6, load.get("y", 0.0) * 1e6),
        }
    return found


# ----------------------------------------------------------------------------
#  SPEF: ground and coupling capacitance of each net, fF
# ----------------------------------------------------------------------------

def read_spef(path, wanted):
    names = {}
    caps = {}
    section = None
    net = None
    unit = None
    try:
        handle = open(path)
    except OSError as error:
        raise BadInput(f"{path}: {error}") from None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    caps[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    caps[net][0] += float(fields[2]) * unit
                elif len(fields) == 4:
                    caps[net][1] += float(fields[3]) * unit
    if unit is None:
        raise BadInput(f"{path}: no *C_UNIT")
    return caps


# ----------------------------------------------------------------------------
#  Lengths by layer from report_wire_length -verbose
# ----------------------------------------------------------------------------

def read_lengths(path):
    lengths = {"grt": {}, "drt": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("tool net"):
        raise BadInput(f"{path}: no head line")
    layers = lines[0].split()[6:-1]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6 + len(layers) + 1 or fields[0].rstrip(":") not in lengths:
            raise BadInput(f"{path}:{number}: cannot read {line!r}")
        tool = fields[0].rstrip(":")
        name = fields[1].replace("\\", "")
        lengths[tool][name] = {layer.replace("_wl", ""): float(value)
                               for layer, value in zip(layers, fields[6:-1]) if float(value) > 0}
    return lengths


CLASSES = ("under 5 um", "5 to 20 um", "20 to 40 um", "40 um and more")


def length_class(length):
    return CLASSES[(length >= 5) + (length >= 20) + (length >= 40)]


def layer_text(by_layer):
    total = sum(by_layer.values())
    if not total:
        return "0"
    parts = [f"{layer} {100 * value / total:.0f}%" for layer, value in
             sorted(by_layer.items(), key=lambda item: -item[1]) if value >= 0.05 * total]
    return f"{total:.0f} um: " + ", ".join(parts)


# ----------------------------------------------------------------------------
#  The estimate's capacitance per um, parted as the flow's technology step
#  makes it: a neighbour on every second track, each case of metal above and
#  below counted a quarter, then scaled
# ----------------------------------------------------------------------------

def read_tech(path):
    tech = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+)\s*:=\s*(.*)$", line)
        if found:
            tech[found.group(1)] = found.group(2).strip()
    for key in ("RCX_RULES", "TECH_LEF"):
        if not tech.get(key):
            raise BadInput(f"{path}: no {key}")
    return tech


def read_rules(path):
    rules = {}
    table = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^Metal ([0-9]+) OVER ([0-9]+)(?: UNDER ([0-9]+))?$", line)
        if found:
            table = (int(found.group(1)), int(found.group(2)), int(found.group(3) or 0))
            continue
        found = re.match(r"^Metal ([0-9]+) UNDER ([0-9]+)$", line)
        if found:
            table = (int(found.group(1)), 0, int(found.group(2)))
            continue
        if line.startswith("Metal "):
            table = None
        elif line.startswith("DIST count") and table is not None:
            rules[table] = {"width": float(line.split()[4]), "rows": []}
        elif line.startswith("END DIST"):
            table = None
        elif table is not None and table in rules and len(line.split()) == 4:
            rules[table]["rows"].append([float(value) for value in line.split()])
    return rules


def read_pitches(path):
    pitches = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*LAYER (M[0-9]+)\s*$", line)
        if found:
            layer = found.group(1)
            continue
        if layer and re.match(rf"^\s*END {layer}\b", line):
            layer = None
        elif layer:
            found = re.match(r"^\s*PITCH ([0-9.]+)(?: ([0-9.]+))? ;", line)
            if found:
                pitches[layer] = min(float(value) for value in found.groups() if value)
    return pitches


def side(rows, spacing):
    """coupling and fringe of one side in fF/um at a spacing, interpolated"""
    rows = sorted(rows)
    near = None
    for distance, coupling, fringe, _ in rows:
        if distance >= spacing:
            if near is None:
                return 1000 * coupling, 1000 * fringe
            share = (spacing - near[0]) / (distance - near[0])
            return (1000 * (near[1] + share * (coupling - near[1])), 1000 * (near[2] + share * (fringe - near[2])))
        near = (distance, coupling, fringe)
    return 1000 * near[1], 1000 * near[2]


def per_um(rules, pitches, metal, tracks, scale=0.97):
    """ground and coupling fF/um of a wire with neighbours `tracks` pitches away"""
    cases = []
    for below in ([0, metal - 1] if metal > 1 else [0]):
        for above in (0, metal + 1):
            key = (metal, below, above)
            if key not in rules:
                raise BadInput(f"no table for metal {metal} over {below} under {above}")
            spacing = tracks * pitches[f"M{metal}"] - rules[key]["width"]
            coupling, fringe = side(rules[key]["rows"], spacing)
            cases.append((2 * fringe, 2 * coupling))
    return tuple(scale * sum(case[part] for case in cases) / len(cases) for part in (0, 1))


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--extracted-spef", required=True, type=Path)
    parser.add_argument("--tech-mk", required=True, type=Path)
    parser.add_argument("--top", type=int, default=50)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tsv", type=Path)
    args = parser.parse_args()
    try:
        estimate = read_paths(args.dir / "estimate.paths.json")
        extracted = read_paths(args.dir / "extracted.paths.json")
        lengths = read_lengths(args.dir / "lengths.csv")
        tech = read_tech(args.tech_mk)
        rules = read_rules(tech["RCX_RULES"])
        pitches = read_pitches(tech["TECH_LEF"])
        layer_caps = {f"M{metal}": {"estimate": per_um(rules, pitches, metal, 2),
                                    "packed": per_um(rules, pitches, metal, 1, 1.0)}
                      for metal in range(1, 8)}

        # Stages of each endpoint's path in both views
        nets = collections.defaultdict(lambda: {"ends": set(), "error": 0.0})
        slack_errors = []
        by_class = []
        unmatched = 0
        for end, check in extracted.items():
            if end not in estimate:
                unmatched += 1
                continue
            slack_errors.append(1e12 * (estimate[end]["slack"] - check["slack"]))
            near = stages(estimate[end])
            path_classes = collections.Counter()
            for key, stage in stages(check).items():
                if key not in near:
                    continue
                other = near[key]
                error = (stage["drive"] + stage["wire"]) - (other["drive"] + other["wire"])
                path_classes[length_class(sum(lengths["drt"].get(stage["net"], {}).values()))] += error
                entry = nets[stage["net"]]
                entry["ends"].add(end)
                if abs(error) >= abs(entry["error"]):
                    entry.update(error=error, cell=stage["cell"], drive=(other["drive"], stage["drive"]),
                                 wire=(other["wire"], stage["wire"]), load=(other["load"], stage["load"]),
                                 span=abs(stage["from"][0] - stage["to"][0]) + abs(stage["from"][1] - stage["to"][1]),
                                 start=stage["from"], stop=stage["to"])
            by_class.append((slack_errors[-1], path_classes))
        if unmatched > len(extracted) // 10:
            raise BadInput(f"{unmatched} of {len(extracted)} endpoints have no path in the estimate")

        wanted = set(nets)
        spef_estimate = read_spef(args.dir / "estimate.SS.spef", wanted)
        spef_extracted = read_spef(args.extracted_spef, wanted)
        missing = [net for net in wanted if net not in spef_extracted or net not in spef_estimate]
        if len(missing) > len(wanted) // 20:
            raise BadInput(f"{len(missing)} of {len(wanted)} nets lack parasitics, such as {missing[:3]}")

        # A net under 5 um carries no wire error worth the name; its stage can
        # differ only where the views take the other edge through the driver
        ranked = sorted(((name, entry) for name, entry in nets.items()
                         if sum(lengths["drt"].get(name, {}).values()) >= 5),
                        key=lambda item: -abs(item[1]["error"]))
        rows = []
        for name, entry in ranked[:args.top]:
            groute = lengths["grt"].get(name, {})
            routed = lengths["drt"].get(name, {})
            est = spef_estimate.get(name, [math.nan, math.nan])
            ext = spef_extracted.get(name, [math.nan, math.nan])
            # The estimate's wire parted by the rules, over its global-route layers
            split = [sum(length * layer_caps[layer]["estimate"][part] for layer, length in groute.items()
                         if layer in layer_caps) for part in (0, 1)]
            packed = sum(length * sum(layer_caps[layer]["packed"]) for layer, length in routed.items()
                         if layer in layer_caps)
            rows.append({
                "net": name, "cell": entry["cell"], "ends": len(entry["ends"]), "error": entry["error"],
                "drive_est": entry["drive"][0], "drive_ext": entry["drive"][1],
                "wire_est": entry["wire"][0], "wire_ext": entry["wire"][1],
                "load_est": entry["load"][0], "load_ext": entry["load"][1],
                "gr_len": sum(groute.values()), "dr_len": sum(routed.values()),
                "gr_layers": layer_text(groute), "dr_layers": layer_text(routed),
                "est_cap": sum(est), "est_ground": split[0], "est_coupling": split[1],
                "ext_ground": ext[0], "ext_coupling": ext[1], "ext_cap": sum(ext),
                "packed_cap": packed, "span": entry["span"],
                "from": entry["start"], "to": entry["stop"],
            })
    except BadInput as error:
        print(f"net_error: FAIL {error}", file=sys.stderr)
        return 1

    out = []
    ranked_errors = sorted(abs(value) for value in slack_errors)
    out.append(f"Endpoints: {len(slack_errors)} of the worst {len(extracted)} extracted, "
               f"slack error (estimate - extracted) mean {sum(slack_errors) / len(slack_errors):+.1f} ps, "
               f"p95 |error| {ranked_errors[math.ceil(0.95 * len(ranked_errors)) - 1]:.1f} ps")
    out.append(f"Nets on those paths: {len(nets)}; stages matched by driver and load pin")
    out.append("")
    worst = sorted(by_class, key=lambda item: -item[0])[:50]
    out.append("Error of the stages on each path (extracted less estimated delay) by the routed length of their nets,")
    out.append("mean per path over all endpoints and over the 50 of largest slack error, ps:")
    for name in CLASSES:
        every = sum(classes[name] for _, classes in by_class) / len(by_class)
        tail = sum(classes[name] for _, classes in worst) / len(worst)
        out.append(f"  {name:16s} {every:+6.2f}   {tail:+6.2f}")
    out.append(f"  {'slack error':16s} {sum(e for e, _ in by_class) / len(by_class):+6.2f}   "
               f"{sum(e for e, _ in worst) / len(worst):+6.2f}")
    out.append("")
    long_nets = [name for name in nets if sum(lengths["drt"].get(name, {}).values()) >= 20
                 and name in spef_extracted and name in spef_estimate]
    if long_nets:
        routed = sum(sum(lengths["drt"][name].values()) for name in long_nets)
        out.append(f"Nets of 20 um and more on those paths: {len(long_nets)}, {routed:.0f} um routed; per um routed, "
                   f"estimate {sum(sum(spef_estimate[name]) for name in long_nets) / routed:.4f} fF, extracted ground "
                   f"{sum(spef_extracted[name][0] for name in long_nets) / routed:.4f} + coupling "
                   f"{sum(spef_extracted[name][1] for name in long_nets) / routed:.4f} fF")
        for tool, title in (("grt", "global route"), ("drt", "detailed route")):
            layers = collections.Counter()
            for name in long_nets:
                layers.update(lengths[tool].get(name, {}))
            out.append(f"  {title:15s} {layer_text(layers)}")
        out.append("")
    out.append("Estimate per um by layer (fF/um, ground + coupling, neighbour on every second track, scaled 0.97)")
    out.append("against a neighbour on the next track on both sides, unscaled:")
    for layer, caps in layer_caps.items():
        out.append(f"  {layer}: estimate {caps['estimate'][0]:.4f} + {caps['estimate'][1]:.4f} = {sum(caps['estimate']):.4f}"
                   f"   packed {caps['packed'][0]:.4f} + {caps['packed'][1]:.4f} = {sum(caps['packed']):.4f}")
    out.append("")
    head = ("rank", "err ps", "ends", "net", "driver", "drive est/ext", "wire est/ext", "GR route", "routed",
            "est C (gnd+cpl)", "ext C (gnd+cpl)", "ext/est", "from", "to")
    out.append("\t".join(head))
    for rank, row in enumerate(rows, 1):
        out.append("\t".join([
            str(rank), f"{row['error']:+.1f}", str(row["ends"]), row["net"], row["cell"],
            f"{row['drive_est']:.1f}/{row['drive_ext']:.1f}", f"{row['wire_est']:.1f}/{row['wire_ext']:.1f}",
            row["gr_layers"], row["dr_layers"],
            f"{row['est_cap']:.2f} ({row['est_ground']:.2f}+{row['est_coupling']:.2f})",
            f"{row['ext_cap']:.2f} ({row['ext_ground']:.2f}+{row['ext_coupling']:.2f})",
            f"{row['ext_cap'] / row['est_cap']:.2f}" if row["est_cap"] else "-",
            f"{row['from'][0]:.0f},{row['from'][1]:.0f}", f"{row['to'][0]:.0f},{row['to'][1]:.0f}",
        ]))
    text = "\n".join(out) + "\n"
    if args.report:
        args.report.write_text(text)
    else:
        sys.stdout.write(text)
    if args.tsv:
        keys = list(rows[0]) if rows else []
        lines = ["\t".join(keys)] + ["\t".join(str(row[key]) for key in keys) for row in rows]
        args.tsv.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
