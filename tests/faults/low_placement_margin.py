# ============================================================================
#  low_placement_margin.py    A deliberate test bug, a margin set too low
# ============================================================================

# The detailed-placement margin in the speed grade's settings is set to 1 ps, far
# below the optimism that the stage shows against extraction. The margin
# test must fail on it.

import re
import sys
from pathlib import Path

# The margins stand in the speed grade's settings, vrd unless the first
# argument names another grade
grade = sys.argv[1] if len(sys.argv) > 1 else "vrd"
settings = Path(f"flow/grades/{grade}.tcl")
text, count = re.subn(r"(set setup_margin\(detail_place\)\s+)\S+", r"\g<1>1", settings.read_text())
if count != 1:
    raise SystemExit(f"low_placement_margin: no detailed-placement margin in {settings}")
settings.write_text(text)
