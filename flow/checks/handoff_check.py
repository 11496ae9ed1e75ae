#!/usr/bin/env python3
# ============================================================================
#  handoff_check.py    Hand-off views read and timed as the top would
# ============================================================================

import argparse
import collections
import gzip
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent

# A view may be this much looser than the block (ps): the rounding of its
# tables. It may be tighter by more, since each arc takes the worst of every
# path from its port; the ring ports came out up to 12.5 ps tighter, for a
# cause not traced.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 15.0

# One hand-off SDC serves every corner, while sign-off reads the project's
# constraints one corner a session and picks each reference pin afresh
SDC_SLACK_PS = 2.0

SLEWS_PS = (0, 40)

VIEWS = ["vrd.gds", "vrd.lef", "vrd.v", "margins.rst", "MANIFEST.txt",
         "tech/tech.tcl", "tech/rc.tcl", "tech/dont_use.txt", "tech/cells.tcl"]

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def verdict(self, name, faults, detail):
        word = "FAIL" if faults else "PASS"
        if faults:
            self.failed += 1
        else:
            self.passed += 1
        self.add(f"{word} {name:<22} {detail}")
        for fault in faults[:8]:
            self.add(f"     {fault}")
        if len(faults) > 8:
            self.add(f"     and {len(faults) - 8} more")

    def add(self, line):
        self.lines.append(line)
        print(line, flush=True)


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

def tech_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+)\s*:=\s*(.*)$", line)
        if found:
            values[found.group(1)] = found.group(2).split()
    return values


def netlist_ports(path):
    """Port bits of module vrd with their directions."""
    header = []
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and header:
                break
            header.append(line)
    bits = {}
    for direction, first, last, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", "".join(header), re.M):
        if first:
            low, high = sorted((int(first), int(last)))
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    if not bits:
        raise Failure(f"{path}: no ports of module vrd")
    return bits


def statements(path):
    """SDC statements with continuation lines joined and comments left out."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#"):
            found.append(line)
    return found


def tcl_set(name, value):
    if isinstance(value, (list, tuple)):
        value = "{" + " ".join(str(item) for item in value) + "}"
    elif value == "":
        value = "{}"
    else:
        value = "{" + str(value) + "}"
    return f"set {name} {value}\n"


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


# ----------------------------------------------------------------------------
#  Sessions
# ----------------------------------------------------------------------------

class Sessions:
    def __init__(self, work, threads):
        self.work = work
        self.threads = threads

    def run(self, name, command, settings):
        """Runs one tool session; its log, or Failure if it did not finish."""
        tool = command[0]
        if shutil.which(tool) is None:
            raise Failure(f"{name}: {tool} is not on PATH")
        session = self.work / f"{name}.session.tcl"
        session.write_text("".join(tcl_set(key, value) for key, value in settings.items()))
        log = self.work / f"{name}.log"
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env={**os.environ, "VRD_CHECK_SESSION": str(session)})
        text = log.read_text()
        if result.returncode != 0 or re.search(r"^Error\b|\[ERROR", text, re.M) or "@@ done" not in text:
            tail = " | ".join(text.strip().splitlines()[-3:])
            raise Failure(f"{name}: {tool} stopped (exit {result.returncode}), see {log}: {tail}")
        return text

    def sta(self, name, script, settings, tool="sta"):
        settings = {"threads": self.threads, "lefs": [], **settings}
        command = [tool, "-no_init", "-no_splash", "-threads", str(self.threads), "-exit", str(CHECKS / script)]
        return self.run(name, command, settings)


def complaints(log, step):
    """Warnings and errors that a session printed while it ran one step."""
    found = re.search(rf"^@@ begin {step}$(.*?)^@@ end {step}$", log, re.M | re.S)
    if not found:
        raise Failure(f"no {step} in the session's log")
    return [line.strip() for line in found.group(1).splitlines()
            if re.search(r"warning|error", line, re.I)]


# ----------------------------------------------------------------------------
#  Files, parasitics, LEF and GDS
# ----------------------------------------------------------------------------

def check_files(report, handoff, corners, modes):
    expected = VIEWS + [f"vrd.{corner}.spef" for corner in corners] \
        + [f"vrd_{corner}.lib" for corner in corners] + [f"vrd_{mode}.sdc" for mode in modes]
    missing = [name for name in expected if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    report.verdict("views", [f"{name} missing or empty" for name in missing],
                   f"{len(expected) - len(missing)} of {len(expected)} files present in {handoff}")
    if missing:
        raise Failure("views missing")


def spef_digest(path):
    digest = hashlib.md5()
    design = None
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*DATE"):
                continue
            if line.startswith(b"*DESIGN "):
                design = line.split(b'"')[1].decode()
            digest.update(line)
    return digest.hexdigest(), design


def check_spef(report, handoff, corners):
    digests = {corner: spef_digest(handoff / f"vrd.{corner}.spef") for corner in corners}
    faults = [f"vrd.{corner}.spef names design {design!r}" for corner, (_, design) in digests.items() if design != "vrd"]
    if len({digest for digest, _ in digests.values()}) != 1:
        faults.append("the corners' SPEF files differ beyond their dates: " +
                      ", ".join(f"{corner} {digest[:8]}" for corner, (digest, _) in digests.items()))
    report.verdict("spef_corners", faults,
                   f"{'/'.join(corners)} hold one extraction, equal but for the date line")


def check_lef(report, sessions, tech, handoff, ports):
    log = sessions.run("lef", ["openroad", "-no_init", "-no_splash", "-threads", str(sessions.threads),
                               "-exit", str(CHECKS / "handoff_lef.tcl")],
                       {"tech_lef": tech["TECH_LEF"][0], "block_lef": handoff / "vrd.lef",
                        "out": sessions.work / "lef"})
    faults = [f"read_lef: {line}" for line in complaints(log, "read_lef")]
    lines = (sessions.work / "lef.pins.tsv").read_text().splitlines()
    _, kind, width, height = lines[0].split("\t")
    if kind != "BLOCK":
        faults.append(f"macro vrd is of class {kind}, not BLOCK")
    pins = {}
    for line in lines[1:]:
        name, direction, use, layers, shapes = line.split("\t")
        pins[name] = (direction, use, layers, int(shapes))
    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} has no pin in the LEF")
    for name in sorted(set(pins) - set(ports) - set(supplies)):
        faults.append(f"LEF pin {name} is no port of the netlist")
    for name, (direction, use, layers, shapes) in sorted(pins.items()):
        if shapes == 0:
            faults.append(f"pin {name} has no shape")
        if name in supplies and use != supplies[name]:
            faults.append(f"pin {name} is of use {use}")
        if name in ports and direction.lower() != ports[name]:
            faults.append(f"pin {name} is {direction.lower()}, the netlist has {ports[name]}")
    signal_layers = sorted({layer for name, (_, use, layers, _) in pins.items() if name not in supplies
                            for layer in layers.split(",") if layer})
    supply_layers = sorted({layer for name in supplies if name in pins for layer in pins[name][2].split(",")})
    report.verdict("lef", faults,
                   f"vrd {float(width):.3f} x {float(height):.3f} um, {len(pins) - 2} signal pins on "
                   f"{','.join(signal_layers)}, supplies on {','.join(supply_layers)}")
    return float(width), float(height)


def check_gds(report, sessions, tech, handoff, outline):
    out = sessions.work / "gds.json"
    if shutil.which("klayout") is None:
        raise Failure("klayout is not on PATH")
    log = sessions.work / "gds.log"
    with open(log, "w") as text:
        result = subprocess.run(["klayout", "-zz", "-r", str(CHECKS / "handoff_gds.py"),
                                 "-rd", f"gds_file={handoff / 'vrd.gds'}", "-rd", f"out_file={out}"],
                                stdout=text, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise Failure(f"gds: klayout stopped (exit {result.returncode}), see {log}")
    layout = json.loads(out.read_text())
    faults = []
    if layout["top_cells"] != ["vrd"]:
        faults.append(f"top cells {layout['top_cells']}, expected vrd alone")
    left, bottom, right, top = layout["box"]
    width, height = outline
    if left < -0.001 or bottom < -0.001 or right > width + 0.001 or top > height + 0.001:
        faults.append(f"drawing ({left:.3f} {bottom:.3f}) to ({right:.3f} {top:.3f}) leaves the LEF outline")
    macros = sorted(Path(lef).stem for lef in tech["MACRO_LEFS"])
    empty = [name for name in layout["empty_cells"] if not name.upper().startswith("VIA")]
    for name in sorted(set(empty) - set(macros)):
        faults.append(f"cell {name} is empty")
    report.verdict("gds", faults,
                   f"top cell vrd, drawing ({left:.3f} {bottom:.3f}) to ({right:.3f} {top:.3f}) um; "
                   f"empty macro cells, as the kit has no drawing: {', '.join(sorted(set(empty) & set(macros)))}")


# ----------------------------------------------------------------------------
#  Constraints of each mode
# ----------------------------------------------------------------------------

def check_sdc_text(report, handoff, mode, ports):
    path = handoff / f"vrd_{mode}.sdc"
    faults = []
    clocks, held, inputs, outputs = set(), set(), collections.defaultdict(set), collections.defaultdict(set)
    for number_, line in enumerate(statements(path), 1):
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"statement {number_}: {command} is no SDC command: {line[:80]}")
            continue
        # Object names stand in braces and may hold any character
        bare = re.sub(r"\{[^}]*\}", "{}", line)
        if "$" in bare or re.search(r"\bexpr\b|\bsource\b|\bproc\b", bare):
            faults.append(f"statement {number_}: Tcl left in: {line[:80]}")
        for query in re.findall(r"\[(\S+)", bare):
            if query not in SDC_QUERIES:
                faults.append(f"statement {number_}: call of {query}: {line[:80]}")
        names = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        if command == "create_clock":
            clocks.update(names)
        elif command == "set_case_analysis":
            held.update(names)
        elif command in ("set_input_delay", "set_output_delay"):
            value = line.split()[1]
            if number(value) is None:
                faults.append(f"statement {number_}: budget {value!r} is no number: {line[:80]}")
            side = "max" if " -max" in line else "min" if " -min" in line else "both"
            target = inputs if command == "set_input_delay" else outputs
            for name in names:
                target[name].update({"max", "min"} if side == "both" else {side})
    for name, direction in sorted(ports.items()):
        if direction == "input" and name not in clocks and name not in held and inputs[name] != {"max", "min"}:
            faults.append(f"input {name} has no max and min input delay")
        if direction == "output" and outputs[name] != {"max", "min"}:
            faults.append(f"output {name} has no max and min output delay")
    report.verdict(f"sdc_{mode}_alone", faults,
                   f"{len(statements(path))} statements, no Tcl, every budget a number; clocks "
                   f"{', '.join(sorted(clocks))}, held {', '.join(sorted(held)) or 'none'}")


def normal_statements(path):
    """Statements as the timer wrote them, numbers rounded, reference pins left out."""
    found = []
    for line in statements(path):
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        line = re.sub(r"^set_driving_cell -library \S+ ", "set_driving_cell ", line)
        line = re.sub(r"(?<![\w.\[])-?\d+\.\d+", lambda found: f"{float(found.group(0)):.2f}", line)
        found.append(line)
    return collections.Counter(found)


def reference_pins(path):
    pins = collections.Counter(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", Path(path).read_text()))
    return ", ".join(sorted(pins)) or "none"


def endpoint_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, setup, hold = line.split("\t")
        slacks[name] = (number(setup), number(hold))
    return slacks


def check_mode(report, sessions, tech, handoff, constraints, mode, corners):
    # The hand-off SDC as the top reads it, in sta; the project's constraints
    # as sign-off reads them, in openroad with the LEFs. Each corner has a
    # session of its own.
    work = sessions.work
    lefs = tech["TECH_LEF"] + tech["CELL_LEFS"] + tech["MACRO_LEFS"]
    logs = {}
    for corner in corners:
        common = {"libs": tech[f"LIBS_{corner}"] + tech["MACRO_LIBS"], "netlist": handoff / "vrd.v",
                  "spef": handoff / f"vrd.{corner}.spef"}
        logs[corner] = sessions.sta(f"{mode}.{corner}.handoff", "handoff_modes.tcl",
                                    {**common, "sdc": handoff / f"vrd_{mode}.sdc",
                                     "out": work / f"{mode}.{corner}.handoff"})
        sessions.sta(f"{mode}.{corner}.project", "handoff_modes.tcl",
                     {**common, "lefs": lefs, "sdc": constraints / f"{mode}.sdc",
                      "out": work / f"{mode}.{corner}.project"}, tool="openroad")
    first = corners[0]

    # Read on the netlist, as the top would
    faults = [f"read_sdc: {line}" for line in complaints(logs[first], "read_sdc")]
    faults += [f"matches nothing: {query}" for query in (work / f"{mode}.{first}.handoff.queries.txt").read_text().splitlines()]
    report.verdict(f"sdc_{mode}_reads", faults, f"read on vrd.v with the {first} libraries: no warning, no unmatched object")

    # The same constraints as the project's, but for the reference pins
    handed = normal_statements(work / f"{mode}.{first}.handoff.written.sdc")
    project = normal_statements(work / f"{mode}.{first}.project.written.sdc")
    faults = [f"only in the hand-off: {line[:100]}" for line in (handed - project).elements()]
    faults += [f"missing from the hand-off: {line[:100]}" for line in (project - handed).elements()]
    exceptions = sum(count for line, count in handed.items()
                     if line.split()[0] in ("set_max_delay", "set_min_delay", "set_false_path",
                                            "set_multicycle_path", "set_disable_timing", "set_case_analysis"))
    picked = "; ".join(f"{corner} {reference_pins(work / f'{mode}.{corner}.project.written.sdc')}" for corner in corners)
    report.verdict(f"sdc_{mode}_same", faults,
                   f"{sum(handed.values())} statements equal to those of {mode}.sdc as the timer holds them, "
                   f"{exceptions} of them exceptions and case analysis; reference pins "
                   f"{reference_pins(handoff / f'vrd_{mode}.sdc')} against {picked}")

    # Every endpoint timed alike at every corner
    faults = []
    worst = {}
    for corner in corners:
        handed = endpoint_slacks(work / f"{mode}.{corner}.handoff.endpoints.tsv")
        project = endpoint_slacks(work / f"{mode}.{corner}.project.endpoints.tsv")
        worst[corner] = [0.0, 0.0]
        # The timer lists some untimed pins as endpoints in one session only
        for name in sorted(set(handed) | set(project)):
            for side in (0, 1):
                first_slack = handed[name][side] if name in handed else None
                second_slack = project[name][side] if name in project else None
                if (first_slack is None) != (second_slack is None):
                    faults.append(f"{corner} {name}: {'setup' if side == 0 else 'hold'} timed by one file only")
                elif first_slack is not None:
                    gap = abs(first_slack - second_slack)
                    worst[corner][side] = max(worst[corner][side], gap)
                    if gap > SDC_SLACK_PS:
                        faults.append(f"{corner} {name}: {'setup' if side == 0 else 'hold'} slack "
                                      f"{first_slack:.2f} against {second_slack:.2f} ps")
    figures = ", ".join(f"{corner} {setup:.2f} and {hold:.2f}" for corner, (setup, hold) in worst.items())
    report.verdict(f"sdc_{mode}_slack", faults,
                   f"{len(handed)} endpoints at each corner, setup and hold within {figures} ps of the "
                   f"project's constraints (limit {SDC_SLACK_PS:.1f})")


# ----------------------------------------------------------------------------
#  Liberty views against the routed netlist
# ----------------------------------------------------------------------------

def library_header(text):
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        values[key] = float(found.group(1)) if found else None
    return values


def wrapper(path, netlist):
    """A top with the block's ports, each wired straight to the view."""
    header = Path(netlist).read_text()[:200000]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module vrd_top ({', '.join(names)});"]
    lines += [f" {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f" vrd u_vrd ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def port_figures(path):
    """{slew: {port: (direction, setup, hold, max rise, max fall, min rise, min fall)}}"""
    figures = collections.defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        figures[int(float(fields[0]))][fields[1]] = (fields[2],) + tuple(number(value) for value in fields[3:])
    return figures


def view_constraints(handoff_sdc, path):
    """The hand-off SDC as the views were written: no drivers. Bounds that
    leave the clock latency out have no Liberty form, so the paths they
    bound are timed as ordinary paths on both sides."""
    kept, left_out = [], []
    for line in statements(handoff_sdc):
        if line.startswith("set_driving_cell") or (line.startswith("set_max_delay") and "-ignore_clock_latency" in line):
            left_out.append(line)
        else:
            kept.append(line)
    Path(path).write_text("\n".join(kept) + "\n")
    return kept, left_out


def model_constraints(kept, path):
    """Clocks, loads, derates and exceptions as the flat session had them;
    the clock of each input."""
    lines, clock_of = [], {}
    for line in kept:
        command = line.split()[0]
        if command == "set_input_delay":
            found = re.search(r"-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]*)\}\]$", line)
            clock_of[found.group(2)] = found.group(1)
        elif command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                         "set_false_path", "set_max_delay", "set_case_analysis") or \
                (command == "set_timing_derate" and "get_lib_cells" not in line):
            lines.append(line)
    Path(path).write_text("\n".join(lines) + "\n")
    return clock_of


def model_delays(clock_of, figures, path):
    """Each input's delay set to the arrival that the flat session saw."""
    lines = []
    for port, clock in sorted(clock_of.items()):
        latest = [value for value in figures[port][3:5] if value is not None]
        earliest = [value for value in figures[port][5:7] if value is not None]
        if latest:
            lines.append(f"set_input_delay {max(latest):.4f} -max -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
        if earliest:
            lines.append(f"set_input_delay {min(earliest):.4f} -min -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def compare_ports(flat, model, skipped):
    """Optimism (view looser than the block) of every compared figure, in ps."""
    compared, faults = [], []
    quantities = {"input": (("setup", 1, 1), ("hold", 2, 1)),
                  "output": (("max rise", 3, -1), ("max fall", 4, -1), ("min rise", 5, 1), ("min fall", 6, 1))}
    for slew in sorted(flat):
        for port, figures in sorted(flat[slew].items()):
            if port in skipped:
                continue
            if port not in model.get(slew, {}):
                faults.append(f"port {port} has no pin in the view")
                continue
            for name, index, sign in quantities[figures[0]]:
                block, view = figures[index], model[slew][port][index]
                if (block is None) != (view is None):
                    faults.append(f"{port} {name} at {slew} ps: {'only the block' if view is None else 'only the view'} has an arc")
                elif block is not None:
                    compared.append((sign * (view - block), port, name, slew, block, view))
    return compared, faults


def check_views(report, sessions, tech, handoff, corner, ports, kept):
    work = sessions.work
    slews = list(SLEWS_PS)

    # The block: routed netlist, the corner's SPEF, the constraints of the views
    log = sessions.sta(f"flat_{corner}", "handoff_ports.tcl",
                       {"view": "", "libs": tech[f"LIBS_{corner}"] + tech["MACRO_LIBS"],
                        "netlist": handoff / "vrd.v", "spef": handoff / f"vrd.{corner}.spef",
                        "sdc": work / "views.sdc", "slews": slews, "out": work / f"flat_{corner}"})
    faults = [f"read_spef: {line}" for line in complaints(log, "read_spef")]
    floating = 0
    open_pins = 0
    for line in (work / f"flat_{corner}.unannotated.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or not re.fullmatch(r"-?\d+", fields[1]) or int(fields[1]) < -1:
            faults.append(f"unparsed line of the unannotated drivers: {line!r}")
            continue
        pin, others = fields[0], int(fields[1])
        if others > 0:
            faults.append(f"driver {pin} has {others} loads and no parasitics")
        elif others == 0:
            floating += 1
        else:
            open_pins += 1
    report.verdict(f"spef_{corner}", faults,
                   f"vrd.v and vrd.{corner}.spef: every loaded net annotated; {floating} drivers of "
                   f"one-pin nets and {open_pins} output pins on no net have none, as nothing is wired to them")
    flat = port_figures(work / f"flat_{corner}.ports.tsv")

    # The view in a wrapper, with the same clocks and the block's arrivals
    wrapper(work / "wrapper.v", handoff / "vrd.v")
    clock_of = model_constraints(kept, work / f"model_{corner}.sdc")
    script = work / f"model_{corner}.delays.tcl"
    with open(script, "w") as delays:
        for slew in slews:
            model_delays(clock_of, flat[slew], work / f"model_{corner}.{slew}.tcl")
            delays.write(f"set port_delays({slew}) {{{work / f'model_{corner}.{slew}.tcl'}}}\n")
    log = sessions.sta(f"model_{corner}", "handoff_ports.tcl",
                       {"view": handoff / f"vrd_{corner}.lib", "wrapper": work / "wrapper.v",
                        "sdc": work / f"model_{corner}.sdc", "delays": script,
                        "slews": slews, "out": work / f"model_{corner}"})
    model = port_figures(work / f"model_{corner}.ports.tsv")

    # The view reads cleanly, at its own corner, with the block's ports
    text = (handoff / f"vrd_{corner}.lib").read_text()
    faults = [f"read_liberty: {line}" for line in complaints(log, "read_liberty")]
    if not re.search(rf"^\s*library\s*\(\s*vrd_{corner}\s*\)", text, re.M):
        faults.append(f"library is not named vrd_{corner}")
    kit = [lib for lib in tech[f"LIBS_{corner}"] if "_SEQ_" in lib][0]
    opener = gzip.open if kit.endswith(".gz") else open
    with opener(kit, "rt") as source:
        expected = library_header(source.read(50000))
    found = library_header(text[:50000])
    if found != expected:
        faults.append(f"conditions {found} differ from the kit's {corner} library {expected}")
    pins = {}
    for line in (work / f"model_{corner}.pins.tsv").read_text().splitlines():
        name, direction = line.split("\t")
        if "[" in name or name in ports:
            pins[name] = direction
    faults += [f"port {name} has no pin in the view" for name in sorted(set(ports) - set(pins))]
    faults += [f"pin {name} of the view is no port" for name in sorted(set(pins) - set(ports))]
    report.verdict(f"liberty_{corner}", faults,
                   f"vrd_{corner}.lib read with no warning, {len(pins)} pins, "
                   f"{expected['nom_voltage']} V and {expected['nom_temperature']:.0f} C as the kit's {corner} cells")

    # Port timing of the view against the block's own
    clocks = {name for line in kept if line.startswith("create_clock") for name in re.findall(r"\[get_ports \{([^}]*)\}\]", line)}
    held = {name for line in kept if line.startswith("set_case_analysis") for name in re.findall(r"\[get_ports \{([^}]*)\}\]", line)}
    compared, faults = compare_ports(flat, model, clocks | held)
    loose = [item for item in compared if item[0] > OPTIMISM_PS]
    tight = [item for item in compared if -item[0] > PESSIMISM_PS]
    faults += [f"{port} {name} at {slew} ps: view {view:.2f}, block {block:.2f} ({'looser' if gap > 0 else 'tighter'} by {abs(gap):.2f} ps)"
               for gap, port, name, slew, block, view in sorted(loose + tight, key=lambda item: -abs(item[0]))]
    if not compared:
        faults.append("no port figure compared")
    loosest = max(compared, default=(0.0, "-", "-", 0, 0, 0))
    tightest = min(compared, default=(0.0, "-", "-", 0, 0, 0))
    over = sorted({item[1] for item in compared if -item[0] > OPTIMISM_PS})
    report.verdict(f"ports_{corner}", faults,
                   f"{len(compared)} figures at input slews {' and '.join(str(slew) for slew in slews)} ps: "
                   f"view looser by at most {max(loosest[0], 0.0):.2f} ps ({loosest[1]} {loosest[2]}), "
                   f"tighter by at most {max(-tightest[0], 0.0):.2f} ps ({tightest[1]} {tightest[2]}); "
                   f"limits {OPTIMISM_PS:.0f} and {PESSIMISM_PS:.0f} ps")
    if over:
        report.add(f"     tighter by over {OPTIMISM_PS:.0f} ps: {', '.join(over[:12])}{' and more' if len(over) > 12 else ''}")


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

NOT_CHECKED = """Not checked here:
- The Liberty views hold the func mode only. The shift mode is checked as an
  SDC on the netlist, not as a view.
- The bounds set with set_max_delay -ignore_clock_latency (the resets, and the
  crossings between clk and ring_clk) have no Liberty form. The SDC checks
  cover them; in the port comparison their paths are timed as ordinary paths
  on both sides.
- Why some ring-domain ports' views are a few ps tighter than the block was
  not traced; the comparison only bounds it.
- LEF pin shapes against the GDS, antenna data, and the Liberty's power and
  leakage. DRC and LVS of the GDS are the sign-off command's.
- The SPEF's values are not extracted again; the three files are shown to be
  one extraction."""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--tech-mk", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--only", nargs="+", choices=["files", "spef", "lef", "gds", "sdc", "views"])
    arguments = parser.parse_args()

    parts = arguments.only or ["files", "spef", "lef", "gds", "sdc", "views"]
    report = Report()
    report.add(f"Hand-off check of {arguments.handoff}: {', '.join(parts)}; corners "
               f"{' '.join(arguments.corners)}, modes {' '.join(arguments.modes)}")
    report.add("")
    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    arguments.work.mkdir(parents=True)
    sessions = Sessions(arguments.work, arguments.threads)
    try:
        tech = tech_values(arguments.tech_mk)
        handoff = arguments.handoff
        if "files" in parts:
            check_files(report, handoff, arguments.corners, arguments.modes)
        ports = netlist_ports(handoff / "vrd.v")
        if "spef" in parts:
            check_spef(report, handoff, arguments.corners)
        outline = None
        if "lef" in parts:
            outline = check_lef(report, sessions, tech, handoff, ports)
        if "gds" in parts:
            if outline is None:
                raise Failure("the GDS is judged against the LEF outline: run the lef part too")
            check_gds(report, sessions, tech, handoff, outline)
        if "sdc" in parts:
            for mode in arguments.modes:
                check_sdc_text(report, handoff, mode, ports)
                check_mode(report, sessions, tech, handoff, arguments.constraints, mode, arguments.corners)
        if "views" in parts:
            kept, left_out = view_constraints(handoff / "vrd_func.sdc", arguments.work / "views.sdc")
            drivers = sum(line.startswith("set_driving_cell") for line in left_out)
            report.add(f"     views compared on vrd_func.sdc less its {drivers} port drivers and "
                       f"{len(left_out) - drivers} bounds that leave the clock latency out")
            for corner in arguments.corners:
                check_views(report, sessions, tech, handoff, corner, ports, kept)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        report.verdict("check", [str(error)], "stopped before its end")

    report.add("")
    report.add(NOT_CHECKED)
    report.add("")
    report.add(f"{report.passed} passed, {report.failed} failed")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
