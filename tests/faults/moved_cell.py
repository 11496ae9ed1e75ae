#!/usr/bin/env python3
# ============================================================================
#  moved_cell.py    Deliberate test bug: one logic cell moved a site
# ============================================================================
#
# python3 tests/faults/moved_cell.py DEF FAULT_DIR -- CHECK_ARGS
# python3 tests/faults/moved_cell.py DEF --in-place
#
# Copies the routed DEF with one named logic cell moved by one site in its
# row, runs the base-layer check on the copy and passes only if the check
# fails on that cell alone, naming its old and new place. With --in-place
# the DEF itself is changed, for sign-off's fault run in its copy of the
# project.

import re
import subprocess
import sys
from pathlib import Path

ROW = re.compile(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
PLACED = re.compile(r"^    - (u_\S+) (\S+_ASAP7_75t_\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE|ICG)")


def main():
    source = Path(sys.argv[1])
    in_place = sys.argv[2] == "--in-place"
    if not in_place:
        fault = Path(sys.argv[2])
        check = sys.argv[sys.argv.index("--") + 1:]
    text = source.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)

    # First logic cell by name of the netlist's own: PLACED, with an RTL
    # name and no SOURCE, which leaves out fill, taps, macros and spares
    cells = [found for found in PLACED.finditer(text, start, end)
             if not PHYSICAL.match(found.group(2))]
    if not cells:
        print("fault: no named logic cell in the DEF")
        return 1
    cell = min(cells, key=lambda found: found.group(1))
    name, master, x, y = cell.group(1), cell.group(2), int(cell.group(3)), int(cell.group(4))

    rows = [(row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5)))
            for row in ROW.finditer(text, 0, start)]
    row = next((row for row in rows if row[2] == y and row[1] <= x <= row[1] + (row[3] - 1) * row[4]), None)
    if row is None:
        print(f"fault: {name} at ({x} {y}) lies in no row")
        return 1
    row_name, row_x, _, _, site = row
    moved = x - site if x - site >= row_x else x + site

    line = cell.group(0)
    if in_place:
        source.write_text(text[:cell.start()] + line.replace(f"( {x} {y} )", f"( {moved} {y} )") + text[cell.end():])
        print(f"fault: {name} ({master}) moved from ({x} {y}) to ({moved} {y}) in {row_name}, one site of {site}")
        return 0
    fault.mkdir(parents=True, exist_ok=True)
    copy = fault / "vrd.def"
    copy.write_text(text[:cell.start()] + line.replace(f"( {x} {y} )", f"( {moved} {y} )") + text[cell.end():])
    print(f"fault: {name} ({master}) moved from ({x} {y}) to ({moved} {y}) in {row_name}, one site of {site}")

    report = fault / "base_digest.txt"
    result = subprocess.run(check + ["--def", str(copy), "--listing", str(fault / "vrd.listing"), "--report", str(report)])
    lines = report.read_text().splitlines() if report.is_file() else []

    # Only the cell's bucket may fail, and the differing lines must be the
    # cell's old and new place, one site apart
    failures = [line for line in lines if line.startswith("FAIL ") and not line.startswith("FAIL base layers differ")]
    removed = [line.split() for line in lines if line.startswith("  - ")]
    added = [line.split() for line in lines if line.startswith("  + ")]
    caught = (result.returncode == 1 and len(failures) == 1 and failures[0].startswith("FAIL bucket ")
              and len(removed) == 1 and len(added) == 1
              and removed[0][2] == added[0][2] == name
              and round(abs(float(added[0][5]) - float(removed[0][5])) * units, 6) == site
              and removed[0][3:5] + removed[0][6:] == added[0][3:5] + added[0][6:])
    print(f"planted fault: {name} moved by one site; check exit {result.returncode}, "
          f"{'caught' if caught else 'NOT caught'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
