# ============================================================================
#  low_route_hold_margin.py    A deliberate test bug, a hold margin too low
# ============================================================================

# The global-route hold margin in the speed grade's settings is set to 2 ps,
# under the optimism that the stage's hold shows against extraction. The
# margin test must fail on it.

import re
import sys
from pathlib import Path

# The margins stand in the speed grade's settings, vrd unless the first
# argument names another grade
grade = sys.argv[1] if len(sys.argv) > 1 else "vrd"
settings = Path(f"flow/grades/{grade}.tcl")
text, count = re.subn(r"(set hold_margin\(groute\)\s+)\S+", r"\g<1>2", settings.read_text())
if count != 1:
    raise SystemExit(f"low_route_hold_margin: no global-route hold margin in {settings}")
settings.write_text(text)
