#!/usr/bin/env python3
# ============================================================================
#  eco_splice.py    Routed touched nets back into the patched DEF
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_hold_wires import (BadInput, Design, Entry, match_touched, read_touched, regular_shapes,  # noqa: E402
                            special_shapes, technology_of, tokens_of)

SHOWN = 5


def entry_map(design, section, special=False):
    return {name: (first, last, Entry(design.text(first, last), special))
            for name, first, last in design.entries(section)}


def connections(entry):
    return Counter(entry.connections)


def placements(design):
    placed = {}
    for name, first, last in design.entries("COMPONENTS"):
        tokens = tokens_of(design.text(first, last))
        placed[name] = tuple(token for token in tokens[2:] if token not in ("+", "SOURCE", "DIST", "NETLIST",
                                                                           "TIMING", "USER", ";"))
    return placed


def vias_used(entry):
    used = set()
    for _, tokens in entry.wiring:
        for position, token in enumerate(tokens):
            previous = tokens[position - 1] if position else ""
            if previous == ")" and token not in ("(", "NEW", "RECT", "VIRTUAL", "MASK"):
                used.add(token)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    faults = []

    def fault(kind, names):
        if names:
            faults.append(f"{kind}: {len(names)}, such as {', '.join(sorted(names)[:SHOWN])}")

    try:
        patched = Design(args.patched)
        routed = Design(args.routed)
        technology = technology_of(args.lef, patched)
        patched_nets = entry_map(patched, "NETS")
        routed_nets = entry_map(routed, "NETS")
        patched_specials = entry_map(patched, "SPECIALNETS", special=True)
        routed_specials = entry_map(routed, "SPECIALNETS", special=True)
        touched = match_touched(read_touched(args.touched), patched_nets, args.patched)

        # Touched nets: routed, same pins and attributes
        fault("touched nets absent from the routed NETS", [name for name in touched if name not in routed_nets])
        present = [name for name in touched if name in routed_nets]
        fault("touched nets left unrouted", [name for name in present if not routed_nets[name][2].wiring])
        fault("touched nets whose pins changed",
              [name for name in present if connections(routed_nets[name][2]) != connections(patched_nets[name][2])])
        fault("touched nets whose attributes changed",
              [name for name in present if routed_nets[name][2].attributes != patched_nets[name][2].attributes])

        # Vias that the router made in the scratch session are not in the
        # patched DEF, which keeps its VIAS section
        known_vias = {name for name, _, _ in patched.entries("VIAS")}
        made_vias = {name for name, _, _ in routed.entries("VIAS")} - known_vias
        fault("routed nets using vias made by the router",
              [name for name in present if vias_used(routed_nets[name][2]) & made_vias])

        # Every other net as the patched DEF has it: held nets as the same
        # shapes on the same pins, unrouted nets unrouted
        held_changed = []
        pins_changed = []
        missing = []
        routed_elsewhere = []
        touched_set = set(touched)
        for name, (_, _, entry) in patched_nets.items():
            if name in touched_set:
                continue
            if entry.wiring:
                if name not in routed_specials:
                    missing.append(name)
                    continue
                special = routed_specials[name][2]
                expected = Counter(regular_shapes(name, entry.rule, entry.wiring, technology))
                if Counter(special_shapes(special, technology)) != expected:
                    held_changed.append(name)
                if connections(special) != connections(entry):
                    pins_changed.append(name)
            else:
                if name not in routed_nets:
                    missing.append(name)
                    continue
                if routed_nets[name][2].wiring:
                    routed_elsewhere.append(name)
                if connections(routed_nets[name][2]) != connections(entry):
                    pins_changed.append(name)
        fault("untouched nets missing from the routed DEF", missing)
        fault("held nets whose wiring changed", held_changed)
        fault("untouched nets whose pins changed", pins_changed)
        fault("untouched nets that the router wired", routed_elsewhere)
        fault("nets of the routed DEF unknown to the patched DEF",
              [name for name in list(routed_nets) + list(routed_specials)
               if name not in patched_nets and name not in patched_specials])

        # Special nets of the block
        fault("special nets missing from the routed DEF",
              [name for name in patched_specials if name not in routed_specials])
        fault("special nets whose wiring changed",
              [name for name in patched_specials if name in routed_specials
               and Counter(special_shapes(patched_specials[name][2], technology))
               != Counter(special_shapes(routed_specials[name][2], technology))])

        # Placement
        before = placements(patched)
        after = placements(routed)
        fault("components placed otherwise in the routed DEF",
              [name for name in before if after.get(name) != before[name]] + [name for name in after
                                                                             if name not in before])
    except BadInput as failure:
        print(f"FAIL eco_splice: {failure}", file=sys.stderr)
        return 2

    if faults:
        for line in faults:
            print(f"FAIL eco_splice: {line}", file=sys.stderr)
        return 1

    # Splice: the touched entries' lines give way to the routed entries
    replaced = {patched_nets[name][0]: (patched_nets[name][1], routed.text(*routed_nets[name][:2]))
                for name in touched}
    output = []
    number = 0
    while number < len(patched.lines):
        if number in replaced:
            last, text = replaced[number]
            output.append(text)
            number = last + 1
        else:
            output.append(patched.lines[number])
            number += 1
    partial = Path(f"{args.output}.partial")
    partial.write_text("".join(output))

    # The written DEF again: outside the touched entries every line as in
    # the patched DEF. It takes the output's name only when it passes.
    try:
        final = Design(partial)
        final_nets = entry_map(final, "NETS")
    except BadInput as failure:
        print(f"FAIL eco_splice: written DEF: {failure}", file=sys.stderr)
        return 1
    replaced_lines = {number for first, (last, _) in replaced.items() for number in range(first, last + 1)}
    kept = [line for number, line in enumerate(patched.lines) if number not in replaced_lines]
    touched_lines = {number for name in touched for number in range(final_nets[name][0], final_nets[name][1] + 1)}
    written = [line for number, line in enumerate(final.lines) if number not in touched_lines]
    if kept != written:
        print(f"FAIL eco_splice: {partial} differs from the patched DEF outside the touched nets", file=sys.stderr)
        return 1
    unrouted = [name for name in touched if not final_nets[name][2].wiring]
    if unrouted:
        print(f"FAIL eco_splice: {partial} leaves {', '.join(unrouted[:SHOWN])} unrouted", file=sys.stderr)
        return 1
    partial.replace(args.output)

    print(f"eco_splice: {len(touched)} touched nets spliced, {len(patched_nets) - len(touched)} other nets "
          f"and {len(patched_specials)} special nets as in the patched DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
