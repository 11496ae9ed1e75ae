#!/usr/bin/env python3
# ============================================================================
#  spare_cells.py    Spare cells added to a copy of a routed netlist
# ============================================================================
#
# python3 tests/faults/spare_cells.py NETLIST COPY [--drive-real]

import argparse
import re
import sys

GROUP = [
    ("sdfh0", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], "QN"),
    ("sdfh1", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], "QN"),
    ("nand2", "NAND2xp5_ASAP7_75t_R", ["A", "B"], "Y"),
    ("nor2", "NOR2xp67_ASAP7_75t_R", ["A", "B"], "Y"),
    ("inv", "INVxp67_ASAP7_75t_R", ["A"], "Y"),
    ("aoi22", "AOI22xp5_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("oai22", "OAI22xp5_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("ao22", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "XOR2xp5_ASAP7_75t_R", ["A", "B"], "Y"),
    ("buf", "BUFx4_ASAP7_75t_R", ["A"], "Y"),
]
REGIONS = [("nw", 0), ("se", 3)]
REVISION = 0x02
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def spare_group(region, index, lines, wires, driven=None):
    prefix = f"spare_{region}_{index}"
    tie = f"{prefix}_low"
    wires.append(tie)
    lines.append(f" TIELOx1_ASAP7_75t_R {prefix}_tie (.L({tie}));")

    # Open outputs in the three forms a writer may use: no pin, an empty
    # pin and a net that nothing reads
    for number, (function, master, inputs, output) in enumerate(GROUP):
        pins = [f".{pin}({tie})" for pin in inputs]
        name = f"{prefix}_{function}"
        if name == driven:
            net = f"{name}_{output.lower()}"
            wires.append(net)
            pins.append(f".{output}({net})")
        elif number % 3 == 1:
            pins.append(f".{output}()")
        elif number % 3 == 2:
            net = f"{prefix}_{function}_{output.lower()}"
            wires.append(net)
            pins.append(f".{output}({net})")
        lines.append(f" {master} {name} ({', '.join(pins)});")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drive-real", action="store_true",
                        help="one spare inverter drives an input of a real cell")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    end = text.rfind("endmodule")
    if end < 0 or "spare_" in text:
        sys.exit(f"spare_cells: {args.netlist} is no routed netlist without spares")

    lines, wires = [], []
    driven = "spare_nw_0_inv" if args.drive_real else None
    for region, index in REGIONS:
        spare_group(region, index, lines, wires, driven)

    # One tie of the other value beside each revision bit
    for bit in range(8):
        if REVISION >> bit & 1:
            lines.append(f" TIELOx1_ASAP7_75t_R spare_revision_{bit}_tielo ();")
        else:
            lines.append(f" TIEHIx1_ASAP7_75t_R spare_revision_{bit}_tiehi ();")

    # The bad input: a real NAND gate's input moved onto a spare's output
    if args.drive_real:
        net = "spare_nw_0_inv_y"
        victim = next((match for match in INSTANCE.finditer(text)
                       if match.group(1).startswith("NAND2") and ".A(" in match.group(3)), None)
        if victim is None:
            sys.exit("spare_cells: no NAND gate to rewire")
        body = re.sub(r"\.A\([^()]*\)", f".A({net})", victim.group(3), count=1)
        text = text[:victim.start(3)] + body + text[victim.end(3):]
        end = text.rfind("endmodule")
        print(f"spare_cells: {victim.group(2)}/A now reads {net}")

    added = "".join(f" wire {wire};\n" for wire in wires) + "\n".join(lines) + "\n"
    with open(args.copy, "w") as file:
        file.write(text[:end] + added + text[end:])
    print(f"spare_cells: {len(lines)} spare cells added in {args.copy}")


if __name__ == "__main__":
    main()
