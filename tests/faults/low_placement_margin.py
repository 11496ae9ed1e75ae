# ============================================================================
#  low_placement_margin.py    A deliberate test bug, a margin set too low
# ============================================================================

# The detailed-placement margin in the flow's settings is set to 1 ps, far
# below the optimism that the stage shows against extraction. The margin
# test must fail on it.

import re
from pathlib import Path

settings = Path("flow/settings.tcl")
text, count = re.subn(r"(set setup_margin\(detail_place\)\s+)\S+", r"\g<1>1", settings.read_text())
if count != 1:
    raise SystemExit("low_placement_margin: no detailed-placement margin in flow/settings.tcl")
settings.write_text(text)
