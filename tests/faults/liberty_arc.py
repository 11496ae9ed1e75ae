#!/usr/bin/env python3
# ============================================================================
#  liberty_arc.py    Deliberate test bug: one Liberty arc made too loose
# ============================================================================
#
# python3 tests/faults/liberty_arc.py HANDOFF_DIR FAULT_DIR REPORT -- CHECK_ARGS
#
# Copies the hand-off folder with the SS view's setup constraint of
# bitmap_valid lowered by 40 ps, runs the hand-off check on the copy and
# passes only if the check fails on that arc.

import re
import subprocess
import sys
from pathlib import Path

PORT = "bitmap_valid"
SHIFT_PS = 40.0


def loosen(text):
    """Lowers every value of the port's setup_rising tables."""
    start = text.index(f'pin("{PORT}")')
    group = text.index("timing_type : setup_rising;", start)
    end = text.index("\n      }\n", group)

    def lower(found):
        values = [f"{float(value) - SHIFT_PS:.2f}" for value in found.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    block = re.sub(r'"([-\d.,]+)"', lower, text[group:end])
    return text[:group] + block + text[end:]


def main():
    handoff, fault, report = (Path(argument) for argument in sys.argv[1:4])
    check = sys.argv[sys.argv.index("--") + 1:]
    fault.mkdir(parents=True, exist_ok=True)
    for view in handoff.iterdir():
        target = fault / view.name
        if target.is_symlink() or target.is_file():
            target.unlink()
        if view.name == "vrd_SS.lib":
            target.write_text(loosen(view.read_text()))
        else:
            target.symlink_to(view.resolve())

    result = subprocess.run(check + ["--handoff", str(fault), "--report", str(report)])
    text = report.read_text() if report.is_file() else ""
    caught = result.returncode == 1 and re.search(rf"^FAIL ports_SS.*\n(?:     .*\n)*?     {re.escape(PORT)} setup", text, re.M)
    print(f"planted fault: {PORT} setup lowered by {SHIFT_PS:.0f} ps in vrd_SS.lib; "
          f"check exit {result.returncode}, {'caught' if caught else 'NOT caught'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
