#!/usr/bin/env python3
# deliberate test bug: swaps one two-input gate of a netlist in place, so
# that the equivalence step must fail.
# ============================================================================
#  swapped_gate.py    One gate swapped in a register's input cone
# ============================================================================
#
# python3 tests/faults/swapped_gate.py [NETLIST] [REGISTER]

import re
import sys
from collections import deque

NETLIST = "build/vrd/7_scan_stitch.v"
REGISTER = "u_scorer.g_tile[0].u_tile_scorer.low_s1[0]"

SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KIND = re.compile(r"^(AND2|OR2|NAND2|NOR2)(x\w+_ASAP7_75t_\w+)$")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else NETLIST
    register = sys.argv[2] if len(sys.argv) > 2 else REGISTER
    with open(path) as file:
        text = file.read()

    # Cells, pins and the driver of each net
    cells, driver = {}, {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (kind, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    # Walk back from the register's data pin to the first two-input gate
    start = next((name for name in cells if name.lstrip("\\").startswith(register + "$")), None)
    if start is None:
        sys.exit(f"swapped_gate: no register {register} in {path}")
    queue, seen = deque([cells[start][1]["D"]]), set()
    while queue:
        net = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        kind, pins, match = cells[name]
        if kind.startswith(("SDF", "DFF", "DLL", "DHL", "ICG", "fakeram")):
            continue
        found = KIND.match(kind)
        if found and (SWAPS[found[1]] + found[2]) in {cell[0] for cell in cells.values()}:
            swapped = SWAPS[found[1]] + found[2]
            begin = match.start(1)
            text = text[:begin] + swapped + text[begin + len(kind):]
            with open(path, "w") as file:
                file.write(text)
            print(f"swapped_gate: {name} in the cone of {register}: {kind} -> {swapped}")
            return
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    sys.exit(f"swapped_gate: no two-input gate before {register}")


if __name__ == "__main__":
    main()
