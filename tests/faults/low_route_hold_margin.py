# ============================================================================
#  low_route_hold_margin.py    A deliberate test bug, a hold margin too low
# ============================================================================

# The global-route hold margin in the flow's settings is set to 2 ps,
# under the optimism that the stage's hold shows against extraction. The
# margin test must fail on it.

import re
from pathlib import Path

settings = Path("flow/settings.tcl")
text, count = re.subn(r"(set hold_margin\(groute\)\s+)\S+", r"\g<1>2", settings.read_text())
if count != 1:
    raise SystemExit("low_route_hold_margin: no global-route hold margin in flow/settings.tcl")
settings.write_text(text)
