#!/usr/bin/env python3
# ============================================================================
#  eco_cones.py    Changed registers' fan-in cones as a patch
# ============================================================================

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import spare_cells  # noqa: E402

# Random patterns a net is simulated over. A net that takes one value in
# fewer than RARE of them is never cut at, because its signature cannot
# tell it from a constant or from another rare function.
PATTERNS = 8192
RARE = 24
MASK = (1 << PATTERNS) - 1

# Units whose RTL the patch changes (--units). Only their registers can
# take a new next state, since every other unit's logic up to its
# registers is the same RTL. Those registers are compared in simulation
# alone here, and the equivalence of the ECO netlist to the patched RTL
# proves them.
PATCHED = ("u_ring_node.", "u_cdc.", "u_coincidence.")

# Seconds the solver may spend on one pair. An undecided register counts
# as changed and an undecided cut as refuted, which only copies more.
SOLVER_SECONDS = 20


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise ValueError("unbalanced Liberty group")


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


def to_smt(function):
    """The function as an SMT-LIB term with {PIN} holes."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return "{" + token + "}"

    def both():
        terms = [unary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.terms = {}
        self.outputs = []
        self.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        self.clock_gate = "clock_gating_integrated_cell" in body
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[match.start():group_end(body, match.end() - 1)]
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "input":
                self.inputs.append(match.group(1))
            elif direction == "output":
                self.outputs.append(match.group(1))
                if function and not self.sequential and not self.clock_gate:
                    self.functions[match.group(1)] = to_python(function.group(1))
                    self.terms[match.group(1)] = to_smt(function.group(1))

    @property
    def logic(self):
        return not self.sequential and not self.clock_gate and len(self.functions) == len(self.outputs) > 0


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, text[match.start():group_end(text, match.end() - 1)])
    return cells


# ----------------------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_modules(text):
    """Each module's text between its port list and endmodule"""
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
        modules[found.group(1)] = found.group(2)
    return modules


class Netlist:
    """The top module vrd, with the instances of other modules of the same
    file (the revision byte's ties) taken in as flat cells"""

    def __init__(self, path=None, text=None):
        if text is None:
            with open(path) as file:
                text = file.read()
        modules = read_modules(text)
        if "vrd" not in modules:
            raise ValueError(f"{path}: no module vrd")
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.read(modules["vrd"], modules, path)

    def read(self, body, modules, path, prefix="", ports=None):
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind, bus, high, low, name = declaration.groups()
                if kind == "wire" or prefix:
                    continue
                name = net_name(name)
                bits = [name] if not bus else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins = instance.groups()
            if master in modules:
                self.inline(net_name(name), master, pins, modules, path)
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins):
                if net.strip():
                    net = net_name(net)
                    if ports is not None:
                        net = ports.get(net, f"{prefix}/{net}")
                    connections[pin] = net
            self.instances[f"{prefix}/{net_name(name)}" if prefix else net_name(name)] = (master, connections)

    def inline(self, name, master, pins, modules, path):
        body = modules[master]
        ports = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*\{?([^()]*?)\}?\s*\)", pins, re.S):
            words = [net_name(word) for word in re.findall(r"\\\S+|[\w$]+(?:\s*\[\d+\])?", nets)]
            bus = re.search(r"output\s*\[(\d+):(\d+)\]\s*%s\b" % pin, body)
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                bits = [f"{pin}[{index}]" for index in range(high, low - 1, -1)]
                if len(bits) != len(words):
                    raise ValueError(f"{path}: {name}.{pin} has {len(words)} nets for {len(bits)} bits")
                ports.update(zip(bits, [word.replace(" ", "") for word in words]))
            elif len(words) == 1:
                ports[pin] = words[0]
        self.read(body, modules, path, prefix=name, ports=ports)

    def index(self, cells):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is None or pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("port", port))


# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

def random_word(*key):
    seed = hashlib.sha256("/".join(key).encode()).digest()
    words = []
    for index in range(PATTERNS // 256):
        words.append(hashlib.sha256(seed + index.to_bytes(4, "little")).digest())
    return int.from_bytes(b"".join(words), "little") & MASK


def simulate(netlist, cells):
    """Value of every net over the patterns. Registers, latches, clock gates,
    macros and ports are free variables named alike in both netlists."""
    values = {}
    for net in netlist.drivers:
        driver, pin = netlist.drivers[net]
        if driver == "port":
            values[net] = random_word("port", net)
            continue
        master = netlist.instances[driver][0]
        cell = cells.get(master)
        if cell is None or not cell.logic:
            values[net] = random_word("state", driver, pin)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.drivers:
                values[top] = 0
                stack.pop()
                continue
            driver, pin = netlist.drivers[top]
            master, connections = netlist.instances[driver]
            cell = cells[master]
            pending = [connections[p] for p in cell.inputs if p in connections and connections[p] not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: values.get(connections.get(p), 0) for p in cell.inputs}
            inputs["MASK"] = MASK
            for output in cell.outputs:
                if output in connections:
                    values[connections[output]] = eval(cell.functions[output], {"MASK": MASK}, {"v": inputs})
            stack.pop()

    for net in list(netlist.drivers):
        evaluate(net)
    return values


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > PATTERNS - RARE


def tcl(value):
    """A Tcl word or list for the layout script, which reads the patch."""
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, dict):
        return tcl([word for pair in value.items() for word in pair])
    return "{" + str(value) + "}"


# ----------------------------------------------------------------------------
#  Proofs
# ----------------------------------------------------------------------------

class Prover:
    """Pairs of nets, one of each netlist, proved equal or unequal by the
    SMT solver over the same free variables as the simulation."""

    def __init__(self, designs, cells, folder):
        self.designs = designs
        self.cells = cells
        self.folder = folder

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_").replace("\\", "") + "|"

    def write(self, side, design, nets, lines, declared):
        done = set()
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                driver = design.drivers.get(net)
                if driver is None:
                    lines.append(f"(define-fun {self.symbol(side, net)} () Bool false)")
                    done.add(net)
                    stack.pop()
                    continue
                name, pin = driver
                master = design.instances[name][0] if name != "port" else None
                cell = self.cells.get(master)
                if name == "port" or cell is None or not cell.logic:
                    key = "|var:" + ("port/" + net if name == "port" else name + "/" + pin).replace("|", "_").replace("\\", "") + "|"
                    if key not in declared:
                        declared.add(key)
                        lines.append(f"(declare-const {key} Bool)")
                    lines.append(f"(define-fun {self.symbol(side, net)} () Bool {key})")
                    done.add(net)
                    stack.pop()
                    continue
                connections = design.instances[name][1]
                pending = [connections[p] for p in cell.inputs if p in connections and connections[p] not in done]
                if pending:
                    stack.extend(pending)
                    continue
                term = cell.terms[pin]
                for input_pin in cell.inputs:
                    value = self.symbol(side, connections[input_pin]) if input_pin in connections else "false"
                    term = term.replace("{" + input_pin + "}", value)
                lines.append(f"(define-fun {self.symbol(side, net)} () Bool {term})")
                done.add(net)
                stack.pop()

    def equal(self, pairs, tag):
        """{(old, new): True when proved equal, False when a difference exists}."""
        if not pairs:
            return {}
        lines, declared = [f"(set-option :timeout {1000 * SOLVER_SECONDS})"], set()
        self.write("old", self.designs[0], sorted({a for a, _ in pairs}), lines, declared)
        self.write("new", self.designs[1], sorted({b for _, b in pairs}), lines, declared)
        for old, new in pairs:
            lines.append("(push 1)")
            lines.append(f"(assert (xor {self.symbol('old', old)} {self.symbol('new', new)}))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        path = f"{self.folder}/{tag}.smt2"
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or set(answers) - {"sat", "unsat", "unknown"}:
            raise SystemExit(f"eco cones: the solver answered {len(answers)} of {len(pairs)} queries of {path}: "
                             f"{result.stdout[-200:]} {result.stderr[-200:]}")
        self.undecided = getattr(self, "undecided", 0) + answers.count("unknown")
        return {pair: answer == "unsat" for pair, answer in zip(pairs, answers)}


# ----------------------------------------------------------------------------
#  Placement of the frozen block
# ----------------------------------------------------------------------------

def read_places(def_path):
    places = {}
    scale = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen block")
    parser.add_argument("--frozen-def", required=True, help="placed DEF of the frozen block")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for the scan twins")
    parser.add_argument("--chains", required=True, help="scan chains of the frozen block")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--keep-old", default="", help="fault: registers, by the start of their names, whose old cones stay")
    parser.add_argument("--units", nargs="+", default=list(PATCHED), help="instances whose RTL the patch changes")
    parser.add_argument("--revision", help="revision byte of the new RTL, set by moving revision ties")
    args = parser.parse_args()
    patched_units = tuple(unit.rstrip(".") + "." for unit in args.units)

    # Revision bits move to their opposite ties, so that the comparison
    # below sees the new byte. The unused spares are taken off the start
    # netlist by the filter that the equivalence proof uses.
    with open(args.frozen) as file:
        text = file.read()
    revision_moves = []
    if args.revision is not None:
        byte = int(args.revision, 0)
        for bit in range(8):
            found = re.search(r"^\s*(TIE(HI|LO)\w+)\s+(\\\S+|\S+)\s*\(\s*\.([HL])\(revision_bit_%d\)\s*\)\s*;" % bit, text, re.M)
            if not found:
                raise SystemExit(f"eco cones: no tie cell drives revision_bit_{bit}")
            value = 1 if found.group(2) == "HI" else 0
            if value == (byte >> bit) & 1:
                continue
            opposite = f"spare_revision_{bit}_tie{'hi' if value == 0 else 'lo'}"
            spare = re.search(r"^(\s*TIE\w+\s+%s\s*)\(\s*\)\s*;" % opposite, text, re.M)
            if not spare:
                raise SystemExit(f"eco cones: {opposite} is missing or its output is not open")
            pin = "H" if value == 0 else "L"
            text = text[:found.start(0)] + found.group(0).replace(f".{found.group(4)}(revision_bit_{bit})", f".{found.group(4)}()") + text[found.end(0):]
            text = re.sub(r"^(\s*TIE\w+\s+%s\s*)\(\s*\)\s*;" % opposite, lambda m: f"{m.group(1)}(.{pin}(revision_bit_{bit}));", text, count=1, flags=re.M)
            revision_moves.append({"bit": bit, "from": net_name(found.group(3)), "to": opposite, "pin": pin,
                                   "net": f"revision_bit_{bit}"})
    try:
        text, spare_lines = spare_cells.filtered(text, args.liberty, {move["to"]: None for move in revision_moves})
    except spare_cells.Refused as error:
        raise SystemExit(f"eco cones: spare filter: {error}")

    frozen, new = Netlist(args.frozen, text), Netlist(args.new)
    masters = {master for design in (frozen, new) for master, _ in design.instances.values()}
    cells = read_liberty(args.liberty, masters)
    frozen.index(cells)
    new.index(cells)
    old_values = simulate(frozen, cells)
    new_values = simulate(new, cells)
    places = read_places(args.frozen_def)
    lines = []

    def is_state(design, name):
        master = design.instances[name][0]
        return master not in cells or not cells[master].logic

    def is_register(design, name):
        master = design.instances[name][0]
        return master in cells and cells[master].sequential and "D" in cells[master].inputs

    # Frozen nets by value; ports' own nets only where nothing else carries it
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in frozen.drivers:
            by_value[value].append(net)
    constants = {0: [], MASK: []}
    for net, (driver, pin) in frozen.drivers.items():
        if driver != "port" and frozen.instances[driver][0].startswith(("TIEHI", "TIELO")):
            constants[old_values[net]].append(net)

    # ------------------------------------------------------------------------
    #  Changed registers
    # ------------------------------------------------------------------------

    # A register whose next state differs in simulation has changed; one
    # that agrees on every pattern is changed only if the solver finds a
    # difference
    prover = Prover((frozen, new), cells, args.work)
    prover.undecided = 0
    changed, added, agreeing, outside = [], [], {}, 0
    for name, (master, connections) in sorted(new.instances.items()):
        if not is_register(new, name):
            continue
        if name not in frozen.instances:
            added.append(name)
            changed.append(name)
            continue
        old_d = frozen.instances[name][1].get("D")
        if new_values.get(connections.get("D")) != old_values.get(old_d):
            changed.append(name)
        elif name.startswith(patched_units):
            agreeing[(old_d, connections["D"])] = agreeing.get((old_d, connections["D"]), []) + [name]
        else:
            outside += 1
    proved = prover.equal(sorted(agreeing), "registers")
    for pair, names in agreeing.items():
        if not proved[pair]:
            changed.extend(names)
    changed.sort()
    lines.append(f"registers proved unchanged   {sum(len(agreeing[pair]) for pair in agreeing if proved[pair])}")
    lines.append(f"registers outside the units  {outside} (agree in simulation, proved by the final equivalence)")
    for name in frozen.instances:
        if is_register(frozen, name) and name not in new.instances and not frozen.instances[name][0].startswith("DLL"):
            raise SystemExit(f"eco cones: register {name} of the frozen block is gone from the new netlist")

    # Other ends that must not change: clock gate enables, macro inputs and
    # outputs. A change there would need more than cones of registers.
    others = []
    for name, (master, connections) in new.instances.items():
        if name in frozen.instances and (master not in cells or cells[master].clock_gate):
            old_connections = frozen.instances[name][1]
            for pin, net in connections.items():
                cell = cells.get(master)
                if cell and pin in cell.outputs or pin in ("CLK", "clk"):
                    continue
                if pin in old_connections and new_values.get(net) != old_values.get(old_connections[pin]):
                    others.append(f"{name}/{pin}")
    # Scan outputs are tied low in the RTL and carry the chains' tails here
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if new_values.get(port) != old_values.get(port):
            source = new.drivers.get(port)
            if not (source and source[0] != "port" and is_register(new, source[0]) and source[0] in changed):
                others.append(port)
    if others:
        raise SystemExit(f"eco cones: ends other than registers changed: {others[:10]}")
    ends = []
    for name, (master, connections) in new.instances.items():
        if name in frozen.instances and name.startswith(patched_units) and (master not in cells or cells[master].clock_gate):
            for pin, net in connections.items():
                cell = cells.get(master)
                if cell and pin in cell.outputs or pin in ("CLK", "clk") or pin not in frozen.instances[name][1]:
                    continue
                ends.append((frozen.instances[name][1][pin], net))
    ends += [(port, port) for port in new.outputs if port.startswith("ring_") and port in frozen.drivers
             and not (new.drivers[port][0] in changed)]
    others = [pair for pair, same in prover.equal(sorted(set(ends)), "ends").items() if not same]
    if others:
        raise SystemExit(f"eco cones: ends other than registers changed: {others[:10]}")
    lines.append(f"other ends proved unchanged  {len(set(ends))}")

    # ------------------------------------------------------------------------
    #  Cones
    # ------------------------------------------------------------------------

    def place_of(name):
        if name in places:
            return places[name]
        return None

    # New flops sit beside a frozen flop on the same clock net, chosen by
    # the longest common name
    neighbor = {}
    for name in added:
        clock = new.instances[name][1]["CLK"]
        mates = [other for other, _ in new.loads[clock] if other in frozen.instances and is_register(frozen, other)]
        if not mates:
            raise SystemExit(f"eco cones: new register {name} shares its clock with no frozen register")

        def common(other):
            length = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                length += 1
            return (-length, other)
        neighbor[name] = min(mates, key=common)

    def target_place(register):
        return place_of(neighbor.get(register, register))

    resolved = {}
    copied = {}
    cuts = {}
    order = []

    def choose(net, register):
        value = new_values[net]
        driver = new.drivers.get(net)
        if driver and driver[0] != "port" and is_state(new, driver[0]):
            if driver[0] in added:
                return None
            if driver[0] not in frozen.instances:
                raise SystemExit(f"eco cones: {driver[0]} is in the new netlist alone")
            candidates = by_value.get(value, [])
            if not candidates:
                raise SystemExit(f"eco cones: no frozen net carries {net}, an output of {driver[0]}")
        elif value in constants and driver and new.instances[driver[0]][0].startswith(("TIEHI", "TIELO")):
            candidates = constants[value]
        elif rare(value) or net in barred:
            return None
        else:
            candidates = by_value.get(value, [])
        if not candidates:
            return None
        candidates = [c for c in candidates if (c, net) not in refuted]
        if not candidates:
            return None
        inner = [c for c in candidates if frozen.drivers[c][0] != "port"] or candidates
        here = target_place(register)

        def distance(candidate):
            source = frozen.drivers[candidate][0]
            there = place_of(source) if source != "port" else None
            if here is None or there is None:
                return (1e9, candidate)
            return (abs(here[0] - there[0]) + abs(here[1] - there[1]), candidate)
        return min(inner, key=distance)

    def resolve(net, register):
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in resolved:
                stack.pop()
                continue
            cut = choose(top, register)
            if cut is not None:
                resolved[top] = ["frozen", cut]
                cuts[top] = cut
                stack.pop()
                continue
            driver, pin = new.drivers[top]
            if driver in added:
                resolved[top] = ["new", top]
                stack.pop()
                continue
            master, connections = new.instances[driver]
            pending = [n for p, n in connections.items() if p in cells[master].inputs and n not in resolved]
            if pending:
                stack.extend(pending)
                continue
            if driver not in copied:
                copied[driver] = register
                order.append(driver)
            for output in cells[master].outputs:
                if output in connections:
                    resolved[connections[output]] = ["new", connections[output]]
            stack.pop()
        return resolved[net]

    # Every cut is proved. A refuted one is barred, and the cones are drawn
    # again until all their cuts hold.
    # A net refuted twice carries a rare term that its signature hides (a
    # read decode ORed with a reset, say), so it is never cut again and its
    # driver is copied
    refuted = set()
    barred = set()
    rounds = 0
    while True:
        rounds += 1
        resolved.clear()
        copied.clear()
        cuts.clear()
        order.clear()
        for register in changed:
            if not (args.keep_old and register.startswith(args.keep_old)):
                resolve(new.instances[register][1]["D"], register)
        pairs = sorted({(cut, net) for net, cut in cuts.items()})
        wrong = [pair for pair, same in prover.equal(pairs, f"cuts_{rounds}").items() if not same]
        if not wrong:
            break
        refuted.update(wrong)
        for _, net in wrong:
            if sum(1 for _, other in refuted if other == net) >= 2:
                barred.add(net)
        if rounds == 10:
            raise SystemExit(f"eco cones: cuts still refuted after {rounds} rounds: {wrong[:5]}")
    lines.append(f"solver pairs undecided       {prover.undecided}")
    lines.append(f"cuts proved, rounds          {len(cuts)}, {rounds} ({len(refuted)} refuted, {len(barred)} nets barred)")

    rewire = []
    for register in changed:
        if args.keep_old and register.startswith(args.keep_old):
            continue
        d_net = new.instances[register][1]["D"]
        source = resolve(d_net, register)
        if register not in added:
            old_d = frozen.instances[register][1]["D"]
            if source == ["frozen", old_d]:
                continue
            rewire.append({"inst": register, "pin": "D", "net": source})

    # ------------------------------------------------------------------------
    #  New flops, scan twins of the new netlist's
    # ------------------------------------------------------------------------

    swap = {}
    with open(args.settings) as file:
        words = re.search(r"set scan_swap \{([^}]*)\}", file.read()).group(1).split()
    for plain, scan in zip(words[0::2], words[1::2]):
        swap[plain] = scan

    chain_of = {}
    with open(args.chains) as file:
        next(file)
        for line in file:
            chain, position, instance, domain = line.rstrip("\n").split("\t")
            chain_of[instance.replace("\\", "")] = (int(chain), int(position), domain)

    flops = []
    for name in added:
        master, connections = new.instances[name]
        if master not in swap:
            raise SystemExit(f"eco cones: no scan twin for {master}")
        pins = {"D": resolve(connections["D"], name)}
        for pin, net in connections.items():
            if pin in cells[master].outputs:
                pins[pin] = ["new", net]
        mate = neighbor[name]
        if mate not in chain_of:
            raise SystemExit(f"eco cones: {mate} is in no scan chain")
        flops.append({"name": name, "master": swap[master], "pins": pins, "neighbor": mate,
                      "chain": chain_of[mate][0], "domain": chain_of[mate][2]})

    # ------------------------------------------------------------------------
    #  Copied gates
    # ------------------------------------------------------------------------

    additions = []
    for name in order:
        master, connections = new.instances[name]
        pins = {}
        for pin, net in connections.items():
            if pin in cells[master].inputs:
                pins[pin] = resolved[net]
            else:
                pins[pin] = ["new", net]
        additions.append({"name": name, "master": master, "pins": pins, "near": target_place(copied[name])})

    # ------------------------------------------------------------------------
    #  Gates of the frozen block that nothing reads any more
    # ------------------------------------------------------------------------

    loads = {net: len(items) for net, items in frozen.loads.items()}
    for entry in rewire:
        old_d = frozen.instances[entry["inst"]][1]["D"]
        loads[old_d] -= 1
    for net in cuts.values():
        loads[net] = loads.get(net, 0) + 1
    removed = []
    candidates = [frozen.drivers[entry_net][0] for entry_net in
                  [frozen.instances[entry["inst"]][1]["D"] for entry in rewire]]
    while candidates:
        name = candidates.pop()
        if name == "port" or name in removed:
            continue
        master, connections = frozen.instances[name]
        cell = cells.get(master)
        if cell is None or not cell.logic:
            continue
        if any(loads.get(net, 0) > 0 for pin, net in connections.items() if pin in cell.outputs):
            continue
        removed.append(name)
        for pin, net in connections.items():
            if pin in cell.inputs:
                loads[net] -= 1
                if loads[net] == 0 and net in frozen.drivers:
                    candidates.append(frozen.drivers[net][0])

    patch = {"add": additions, "flops": flops, "rewire": rewire, "remove": sorted(removed),
             "changed": changed, "cuts": {net: cut for net, cut in sorted(cuts.items())},
             "revision": revision_moves}
    with open(args.patch, "w") as file:
        json.dump(patch, file, indent=1)
    with open(args.patch.replace(".json", ".tcl"), "w") as file:
        file.write("# Generated by eco_cones.py from the frozen and the new netlist\n")
        file.write("set patch_add " + tcl([[c["name"], c["master"], c["near"], c["pins"]] for c in additions]) + "\n")
        file.write("set patch_flops " + tcl([[f["name"], f["master"], f["neighbor"], f["domain"], f["pins"]] for f in flops]) + "\n")
        file.write("set patch_rewire " + tcl([[r["inst"], r["pin"], r["net"]] for r in rewire]) + "\n")
        file.write("set patch_remove " + tcl(sorted(removed)) + "\n")

    lines.append(f"patterns simulated           {PATTERNS}")
    lines.append(f"registers changed            {len(changed)}")
    lines.append(f"  of them new flops          {len(added)}")
    lines.append(f"  rewired frozen registers   {len(rewire)}")
    lines.append(f"cells copied from the cones  {len(additions)}")
    lines.append(f"nets cut at frozen nets      {len(cuts)}")
    lines.append(f"frozen cells removed         {len(removed)}")
    lines.append(f"revision bits moved          {len(revision_moves)}")
    if args.keep_old:
        lines.append(f"old cone kept for            {args.keep_old}")
    lines.append("")
    lines.append("changed registers")
    for name in changed:
        lines.append(f"  {name}{'  (new)' if name in added else ''}")
    lines.append("new flops and their neighbors")
    for flop in flops:
        lines.append(f"  {flop['name']}  {flop['master']}  beside {flop['neighbor']}  chain {flop['chain']}")
    lines.append("copied cells by master")
    counts = defaultdict(int)
    for entry in additions:
        counts[entry["master"]] += 1
    for master in sorted(counts):
        lines.append(f"  {counts[master]:5d}  {master}")
    lines.append("revision bits moved to their opposite ties")
    for move in revision_moves:
        lines.append(f"  bit {move['bit']}  {move['from']} to {move['to']}")
    lines.append("spare filter on the start netlist")
    lines += [f"  {line}" for line in spare_lines]
    lines.append("removed frozen cells")
    for name in sorted(removed):
        lines.append(f"  {name}  {frozen.instances[name][0]}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("")]))


if __name__ == "__main__":
    main()
