#!/usr/bin/env python3
# ============================================================================
#  equivalence_report.py    Pass or fail of one eqcheck report
# ============================================================================
#
# python3 tools/equivalence_report.py REPORT.json EXIT_CODE outputs|registers

import json
import sys

SCHEMA = "kepler-lec-report/0"


def faults(report, code, kind):
    found = []

    def want(what, seen, expected):
        if seen != expected:
            found.append(f"{what} is {seen!r}, not {expected!r}")

    want("schema", report["schema"], SCHEMA)
    want("exit code", code, 0)
    want("report's exit code", report["exit_code"], 0)
    want("verdict", report["verdict"], "EQUIVALENT")
    want("end", report["end"], "pass")
    want("reasons", report["reasons"], [])
    want("budget", report["budget"], None)
    if found:
        return found

    # Every point counted is compared and decided
    comparison = report["comparison"]
    want("solver result", comparison["sat_result"], "UNSAT")
    want("differences", comparison["differences_found"], 0)
    want("points compared", comparison["compare_points_compared"], comparison["compare_points_comparable"])
    if comparison["compare_points_comparable"] <= 0:
        found.append("no compare point")
    for design in report["designs"]:
        points = design["compare_points"]
        role = design["role"]
        for key in ("one_sided", "agreed_open", "open", "broken", "sink_only_pins_ignored", "pass_through", "cell_mismatch"):
            want(f"{role} {key}", points[key], 0)
        for key, count in points["skipped"].items():
            want(f"{role} skipped {key}", count, 0)
    golden = next(design for design in report["designs"] if design["role"] == "golden")
    want("golden points compared", comparison["compare_points_compared"], golden["compare_points"]["common"])

    # Nothing let off or left undecided
    counted = report["counted"]
    want("sinks let off", counted["sinks_let_off"], 0)
    want("points without source let off", counted["no_source_let_off"], [False, False])
    want("top-level sinks ignored", report["sink_only_pins_ignored"], 0)
    diagnosis = report.get("diagnosis") or {}
    want("undecided points", diagnosis.get("undecided", 0), 0)
    want("failing points", diagnosis.get("failing_found", 0), 0)

    # The kind of claim
    claim = report["claim"]
    if kind == "registers":
        registers = report["registers"]
        want("strictness", report["mode"]["strictness"], "strict")
        want("unpaired registers", registers["unpaired"], [0, 0])
        want("register clones", registers["clones"], 0)
        want("paired registers", registers["paired"], counted["stores"][0])
        want("candidate registers", counted["stores"][1], counted["stores"][0])
        if "register by register" not in claim:
            found.append(f"claim is not register by register: {claim}")
    elif kind == "outputs":
        if not claim.startswith("the Lean checker accepted"):
            found.append(f"claim: {claim}")
    else:
        found.append(f"unknown kind {kind}")
    return found


def main():
    path, code, kind = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        with open(path) as file:
            report = json.load(file)
        found = faults(report, code, kind)
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"{kind}: FAIL, report not read ({type(error).__name__}: {error})")
        return 1
    print(f"{kind}: {report.get('verdict')} (exit {code}) {report.get('why', '')}".rstrip())
    for fault in found:
        print(f"{kind}: {fault}")
    if found:
        print(f"{kind}: FAIL, {len(found)} faults in {path}")
        return 1
    points = report["comparison"]["compare_points_compared"]
    paired = f", {report['registers']['paired']} registers paired" if kind == "registers" else ""
    print(f"{kind}: PASS, {points} compare points proved{paired}")
    print(f"{kind}: {report['claim']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
