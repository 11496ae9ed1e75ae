#!/usr/bin/env python3
# ============================================================================
#  spare_cells.py    Spare cells taken off a copy of a netlist
# ============================================================================
#
# python3 tools/spare_cells.py NETLIST COPY LIBERTY...

import gzip
import re
import sys
from collections import Counter, defaultdict

SPARE = "spare_"
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;[ \t]*\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
CONSTANT = re.compile(r"^1'b[01]$")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)=(.*?);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Refused(Exception):
    pass


def net_name(text):
    return re.sub(r"\s+", "", text) if not text.startswith("\\") else text.strip()


def liberty_pins(paths, masters):
    """Direction and function of each pin of the named cells"""
    pins = {}
    for path in paths:
        if not masters - pins.keys():
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for master in masters - pins.keys():
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
            if start is None:
                continue
            end = re.compile(r"\n\s*cell\s*\(").search(text, start.end())
            body = text[start.end():end.start() if end else len(text)]
            cell = {}
            starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, found in enumerate(starts):
                part = body[found.end():starts[number + 1].start() if number + 1 < len(starts) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", part)
                cell[found.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1).strip() if function else None)
            pins[master] = cell
    missing = masters - pins.keys()
    if missing:
        raise Refused(f"no Liberty cell for {', '.join(sorted(missing))}")
    return pins


def main():
    netlist, copy, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as file:
        text = file.read()

    # Instances and their connections
    cells = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in KEYWORDS:
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, connections, found.span())
    spares = {name for name in cells if name.startswith(SPARE)}

    if not spares:
        with open(copy, "w") as file:
            file.write(text)
        print("spare cells: none in the netlist")
        return 0
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Refused("spare cells in a netlist of several modules")

    pins = liberty_pins(libraries, {cells[name][0] for name in spares})
    ties = {master for master, cell in pins.items()
            if cell and all(direction == "output" and function in ("0", "1") for direction, function in cell.values())}

    # Every pin on every net, and the ports, which count as loads and drivers
    on_net = defaultdict(list)
    for name, (master, connections, _) in cells.items():
        for pin, net in connections.items():
            for word in NAME.findall(net):
                on_net[net_name(word)].append((name, pin))
    for target, source in ASSIGN.findall(text):
        for word in NAME.findall(target + " " + source):
            on_net[net_name(word)].append(("assign", None))
    for _, names in PORT.findall(text):
        for word in NAME.findall(re.sub(r"\[\d+:\d+\]", "", names)):
            on_net[net_name(word)].append(("port", None))

    def direction(name, pin):
        return pins[cells[name][0]].get(pin, (None, None))[0] if name in spares else None

    # A spare input counts as tied where its net joins spare cells alone and
    # one spare tie cell drives it
    def tied(net):
        joined = on_net[net]
        drivers = [(name, pin) for name, pin in joined if direction(name, pin) == "output"]
        return (all(name in spares for name, _ in joined) and len(drivers) == 1
                and cells[drivers[0][0]][0] in ties)

    # A spare is taken off only where it is plainly outside every function
    faults = []
    for name in sorted(spares):
        master, connections, _ = cells[name]
        library = pins[master]
        for pin in connections:
            if pin not in library:
                faults.append(f"{name}: {master} has no pin {pin}")
        for pin, (kind, _) in library.items():
            net = connections.get(pin, "")
            if kind == "input":
                if CONSTANT.match(net):
                    continue
                if not net or not NAME.fullmatch(net):
                    faults.append(f"{name}/{pin} is not tied ({net or 'open'})")
                elif not tied(net_name(net)):
                    faults.append(f"{name}/{pin} reads {net}, which is no net of a spare tie cell")
            elif kind == "output":
                if not net:
                    continue
                loads = [(other, other_pin) for other, other_pin in on_net[net_name(net)]
                         if (other, other_pin) != (name, pin)]
                for other, other_pin in loads:
                    if direction(other, other_pin) != "input":
                        where = other if other_pin is None else f"{other}/{other_pin}"
                        faults.append(f"{name}/{pin} drives {net}, which {where} reads")
            else:
                faults.append(f"{name}/{pin} has direction {kind}")
    if faults:
        for fault in faults:
            print(f"spare cells: {fault}")
        print(f"spare cells: FAIL, {len(faults)} faults; no spare is taken off")
        return 1

    spans = sorted(cells[name][2] for name in spares)
    parts, last = [], 0
    for start, end in spans:
        parts.append(text[last:start])
        last = end
    parts.append(text[last:])
    with open(copy, "w") as file:
        file.write("".join(parts))
    counts = Counter(cells[name][0] for name in spares)
    print(f"spare cells: {len(spares)} taken off, each tied at its inputs and read by no other cell")
    for master, count in sorted(counts.items()):
        print(f"spare cells: {count:4d} {master}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Refused) as error:
        print(f"spare cells: FAIL, {error}")
        sys.exit(1)
