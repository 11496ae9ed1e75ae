#!/usr/bin/env python3
# ============================================================================
#  spare_cells.py    Spare cells taken off a copy of a netlist
# ============================================================================
#
# python3 tools/spare_cells.py NETLIST COPY LIBERTY... [--used FILE]
#
# FILE lists the spares that a metal change uses, one a line, each with the
# register whose flop it became or '-', and 'inverse' after a flop that
# holds its register's inverse. The ECO's cone script imports the same
# filter, so that both steps take the same cells off.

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


def read_used(path):
    used = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (2, 3) or not words[0].startswith(SPARE) or words[2:] not in ([], ["inverse"]) \
                    or (words[1] == "-" and len(words) == 3):
                raise Refused(f"{path}:{number}: expected a spare cell, a register or '-', and maybe 'inverse', "
                              f"got {line.strip()!r}")
            used[words[0]] = None if words[1] == "-" else (words[1], len(words) == 3)
    return used


def filtered(text, libraries, used):
    """The netlist without its unused spares, the used spare flops renamed
    to their registers, and the lines that report it"""

    # Instances and their connections
    cells = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in KEYWORDS:
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, connections, found.span())
    spares = {name for name in cells if name.startswith(SPARE)}
    unknown = sorted(set(used) - spares)
    if unknown:
        raise Refused(f"used spares not in the netlist: {', '.join(unknown[:5])}")

    if not spares:
        return text, ["spare cells: none in the netlist"]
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

    # A tie cell stays while a used spare reads its net
    kept = set(used)
    for name in sorted(spares - kept):
        if cells[name][0] in ties:
            for pin, net in cells[name][1].items():
                if any(other in used for other, _ in on_net[net_name(net)]):
                    kept.add(name)
    free = spares - kept

    # A spare input counts as tied where its net joins spare cells alone and
    # one spare tie cell drives it
    def tied(net):
        joined = on_net[net]
        drivers = [(name, pin) for name, pin in joined if direction(name, pin) == "output"]
        return (all(name in spares for name, _ in joined) and len(drivers) == 1
                and cells[drivers[0][0]][0] in ties)

    # A spare is taken off only where it is plainly outside every function
    faults = []
    for name in sorted(free):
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
                    if other in kept or direction(other, other_pin) != "input":
                        where = other if other_pin is None else f"{other}/{other_pin}"
                        faults.append(f"{name}/{pin} drives {net}, which {where} reads")
            else:
                faults.append(f"{name}/{pin} has direction {kind}")
    if faults:
        raise Refused(f"{len(faults)} faults; no spare is taken off\n" + "\n".join(faults))

    # Used spare flops take their registers' names, so that registers pair.
    # A flop that holds its register's inverse is read with an inverter on
    # D and on QN, which leaves the netlist's function as it is and puts the
    # register's own value into the flop.
    spans = sorted(cells[name][2] + (name,) for name in spares)
    parts, last, wires = [], 0, []
    for start, end, name in spans:
        parts.append(text[last:start])
        if name in kept:
            cell = text[start:end]
            if used.get(name):
                register, inverse = used[name]
                cell = re.sub(r"^(\s*\w+\s+)\S+", lambda found: found.group(1) + "\\" + register + " ", cell, count=1)
                if inverse:
                    view = f"eco_view_{len(wires) // 2}"
                    data = re.search(r"\.D\(([^()]*)\)", cell)
                    output = re.search(r"\.QN\(([^()]*)\)", cell)
                    if not data or not output or not data.group(1).strip() or not output.group(1).strip():
                        raise Refused(f"{name}: a used flop held inverse needs D and QN connected")
                    cell = cell.replace(data.group(0), f".D({view}_d)").replace(output.group(0), f".QN({view}_qn)")
                    cell += (f"\n  INVxp67_ASAP7_75t_R {view}_d_inverter (.A({data.group(1)}), .Y({view}_d));"
                             f"\n  INVxp67_ASAP7_75t_R {view}_qn_inverter (.A({view}_qn), .Y({output.group(1)}));\n")
                    wires += [f"{view}_d", f"{view}_qn"]
            parts.append(cell)
        last = end
    parts.append(text[last:])
    # Their nets are declared ahead of every use
    if wires:
        whole = "".join(parts)
        at = whole.index(";", whole.index("module")) + 1
        parts = [whole[:at], "\n" + "".join(f"  wire {wire};\n" for wire in wires), whole[at:]]
    counts = Counter(cells[name][0] for name in free)
    lines = [f"spare cells: {len(free)} taken off, each tied at its inputs and read by no other cell"]
    lines += [f"spare cells: {count:4d} {master}" for master, count in sorted(counts.items())]
    lines += [f"spare cells: kept {name}" + (f" as {used[name][0]}" + (", read as its inverse" if used[name][1] else "")
                                             if used.get(name) else "") for name in sorted(kept)]
    return "".join(parts), lines


def main():
    arguments = sys.argv[1:]
    used = {}
    if "--used" in arguments:
        at = arguments.index("--used")
        used = read_used(arguments[at + 1])
        del arguments[at:at + 2]
    netlist, copy, libraries = arguments[0], arguments[1], arguments[2:]
    with open(netlist) as file:
        text = file.read()
    try:
        copied, lines = filtered(text, libraries, used)
    except Refused as error:
        for line in str(error).splitlines()[1:]:
            print(f"spare cells: {line}")
        print(f"spare cells: FAIL, {str(error).splitlines()[0]}")
        return 1
    with open(copy, "w") as file:
        file.write(copied)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Refused) as error:
        print(f"spare cells: FAIL, {error}")
        sys.exit(1)
