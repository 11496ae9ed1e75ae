#!/usr/bin/env python3
# ============================================================================
#  cell_count.py    Cells by class at every stage of the flow
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("1_synth", "Synthesis"),
    ("6_place", "Global placement"),
    ("7_scan_stitch", "Scan stitching"),
    ("8_detail_place", "Detailed placement"),
    ("9_cts", "Clock tree"),
    ("10_groute", "Global route"),
    ("11_route", "Detailed route"),
    ("13_eco", "ECO, final"),
]

HOLD_CELL = re.compile(r"^HB\dxp67_")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^(INV|CKINV)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")

# Rows of the table, in order. Buffers and inverters are given by the step
# that added them, hold cells by the first pin that they delay.
ROWS = [
    "Function logic",
    "Flops",
    "Lockup latches",
    "Clock gates",
    "Tie cells",
    "Clock tree",
    "Port buffers",
    "Buffers, design repair",
    "Inverters, design repair",
    "Buffers, setup repair",
    "Inverters, setup repair",
    "Logic, setup repair",
    "Buffers and inverters, other",
    "Hold cells to scan inputs",
    "Hold cells to flop data",
    "Hold cells to macro pins",
    "Hold cells to output ports",
    "Hold cells to logic inputs",
    "Spare cells",
    "Placed cells",
    "Hold cells",
    "Cell area (um2)",
    "Spare cell area (um2)",
    "Taps",
    "Fill",
]


class BadInput(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    if not sizes:
        raise BadInput("no cell sizes in the LEF files")
    return sizes


def read_verilog_cells(path):
    """Instances of a netlist, as name -> master. Cells of a kept module are
    named as the layout names them, after the module's instance and a slash."""
    text = path.read_text()
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        body = {}
        for cell in re.finditer(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w.\[\]$]+)\s*\(", found.group(2), re.M):
            master, name = cell.group(1), unescape(cell.group(2))
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            body[name] = master
        modules[found.group(1)] = body

    def flatten(module, prefix):
        cells = {}
        for name, master in modules[module].items():
            if master in modules:
                cells.update(flatten(master, f"{prefix}{name}/"))
            else:
                cells[prefix + name] = master
        return cells

    tops = set(modules) - {master for body in modules.values() for master in body.values()}
    if len(tops) != 1:
        raise BadInput(f"{path}: {len(tops)} top modules")
    cells = flatten(tops.pop(), "")
    if not cells:
        raise BadInput(f"{path}: no instances")
    return cells


def read_def(path, with_nets):
    """Instances as name -> master, and, if asked, each net's pins"""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets" if with_nets else None
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            if section == "components":
                words = text.split()
                cells[unescape(words[1])] = words[2]
            else:
                name = unescape(text.split()[1])
                head = text.split(" + ROUTED")[0].split(" + ")[0]
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not cells:
        raise BadInput(f"{path}: no components")
    return cells, nets


def read_added(path):
    """Instances that a step of the stage added, as name -> step"""
    steps = {}
    if path.is_file():
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 2:
                raise BadInput(f"{path}:{number}: expected an instance and a step, got {line!r}")
            steps[fields[0]] = fields[1]
    return steps


# Builds whose stages list no added cells are read by the step that each
# stage runs: placement repairs the design, later stages repair setup, and
# the design repair of the global route names its buffers for slew, load
# and wire length
DEFAULT_STEP = {
    "6_place": "design repair",
    "8_detail_place": "setup repair",
    "9_cts": "setup repair",
    "10_groute": "setup repair",
    "13_eco": "setup repair",
}


def default_step(stage, name):
    if name.startswith(("load_slew", "max_cap", "max_length", "wire")):
        return "design repair"
    return DEFAULT_STEP.get(stage)


def hold_target(name, cells, drivers, loads, macros):
    """Kind of the first pin behind a hold cell, following other hold cells"""
    seen = set()
    pending = [name]
    while pending:
        inst = pending.pop(0)
        if inst in seen:
            continue
        seen.add(inst)
        net = drivers.get(inst)
        if net is None:
            continue
        for load, pin in loads.get(net, []):
            if load == "PIN":
                return "Hold cells to output ports"
            master = cells.get(load, "")
            if HOLD_CELL.match(master):
                pending.append(load)
            elif FLOP.match(master) and pin == "SI":
                return "Hold cells to scan inputs"
            elif FLOP.match(master) or LATCH.match(master):
                return "Hold cells to flop data"
            elif master in macros:
                return "Hold cells to macro pins"
            elif BUFFER.match(master) and load.startswith(("output", "port_")):
                return "Hold cells to output ports"
            else:
                return "Hold cells to logic inputs"
    return "Hold cells to logic inputs"


def classify(cells, synthesized, added, macros, nets):
    counts = dict.fromkeys(ROWS, 0)
    drivers = {}
    loads = {}
    if nets is not None:
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                    drivers.setdefault(inst, net)
            loads[net] = [(inst, pin) for inst, pin in pins if inst == "PIN" or pin not in ("Y", "QN", "Q", "GCLK")]
    for name, master in cells.items():
        if master in macros:
            continue
        if TAP.match(master):
            counts["Taps"] += 1
            continue
        if FILL.match(master):
            counts["Fill"] += 1
            continue
        step = added.get(name)
        if name.startswith("spare_"):
            row = "Spare cells"
        elif HOLD_CELL.match(master):
            row = hold_target(name, cells, drivers, loads, macros) if nets is not None else "Hold cells to logic inputs"
        elif FLOP.match(master):
            row = "Flops"
        elif LATCH.match(master):
            row = "Lockup latches"
        elif CLOCK_GATE.match(master):
            row = "Clock gates"
        elif TIE_CELL.match(master):
            row = "Tie cells"
        elif name in synthesized:
            row = "Function logic"
        elif step == "clock tree" or name.startswith(("clkbuf_", "clkinv_", "clock_trunk_buffer_")):
            row = "Clock tree"
        elif step == "port buffers" or name.startswith(("input", "output", "port_buffer")):
            row = "Port buffers"
        elif step in ("design repair", "setup repair"):
            kind = "Buffers" if BUFFER.match(master) else "Inverters" if INVERTER.match(master) else "Logic"
            row = f"{kind}, {step}"
            if row == "Logic, design repair":
                row = "Buffers and inverters, other"
        else:
            row = "Buffers and inverters, other"
        counts[row] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--tech-mk", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        variables = {}
        for line in args.tech_mk.read_text().splitlines():
            found = re.match(r"(\w+)\s*:=\s*(.*)", line)
            if found:
                variables[found.group(1)] = found.group(2).split()
        sizes = read_sizes(variables["CELL_LEFS"])
        macros = set(read_sizes(variables["MACRO_LEFS"]))
        synthesized = read_verilog_cells(args.build / "synth" / "vrd.v")
        columns = []
        added = {}
        previous = set(synthesized)
        for stage, title in STAGES:
            if stage == "1_synth":
                cells, nets = synthesized, None
            else:
                path = args.build / f"{stage}.def"
                if not path.is_file():
                    raise BadInput(f"{path}: no such layout")
                cells, nets = read_def(path, with_nets=True)
            listed = args.build / "reports" / f"{stage}.added.tsv"
            if listed.is_file():
                added.update(read_added(listed))
            else:
                for name in set(cells) - previous:
                    step = default_step(stage, name)
                    if step:
                        added.setdefault(name, step)
            previous = set(cells)
            counts = classify(cells, synthesized, added, macros, nets)
            unknown = sorted({master for master in cells.values() if master not in sizes and master not in macros})
            if unknown:
                raise BadInput(f"{stage}: no size for {unknown[0]}")
            counts["Placed cells"] = sum(counts[row] for row in ROWS[:ROWS.index("Placed cells")])
            counts["Hold cells"] = sum(counts[row] for row in ROWS if row.startswith("Hold cells to"))
            counts["Cell area (um2)"] = sum(sizes[master] for master in cells.values()
                                            if master in sizes and not TAP.match(master) and not FILL.match(master))
            counts["Spare cell area (um2)"] = sum(sizes[master] for name, master in cells.items()
                                                  if name.startswith("spare_"))
            columns.append((title, counts))
    except (BadInput, KeyError, OSError) as fault:
        print(f"FAIL cell count: {fault}", file=sys.stderr)
        return 2

    # Stage columns, one row a class
    heads = ["Class"] + [title for title, _ in columns]
    rows = []
    for row in ROWS:
        values = [counts[row] for _, counts in columns]
        if row.endswith("(um2)"):
            rows.append([row] + [f"{value:,.1f}" for value in values])
        else:
            rows.append([row] + [f"{value:,}" for value in values])
    widths = [max(len(line[column]) for line in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join([cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])])

    text = "\n".join([rule, line(heads), rule] + [line(row) for row in rows] + [rule]) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
