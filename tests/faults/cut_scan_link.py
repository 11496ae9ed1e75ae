# ============================================================================
#  cut_scan_link.py    A deliberate test bug, one scan link cut
# ============================================================================

# The scan input of the middle flop of chain 5 is tied low in the routed
# netlist, so that the rest of the chain shifts zeros. The scan shift
# simulation must fail on it.

import re
import sys

# The speed grade's build, vrd unless the first argument names another
GRADE = sys.argv[1] if len(sys.argv) > 1 else "vrd"
CHAIN = 5
NETLIST = f"build/{GRADE}/final/vrd.v"
CHAINS = f"build/{GRADE}/reports/scan_chains.tsv"

with open(CHAINS) as file:
    rows = [line.rstrip("\n").split("\t") for line in file][1:]
flops = [row[2] for row in rows if int(row[0]) == CHAIN]
if len(flops) < 2:
    sys.exit(f"chain {CHAIN} has {len(flops)} flops")
position = len(flops) // 2
name = flops[position].replace("\\", "")

with open(NETLIST) as file:
    text = file.read()

# The instance's connections, up to the closing parenthesis of its list
instance = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"no instance {name} in {NETLIST}")
connections, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance.group(1))
if count != 1:
    sys.exit(f"{name} has {count} scan inputs")

with open(NETLIST, "w") as file:
    file.write(text[:instance.start(1)] + connections + text[instance.end(1):])
print(f"fault: scan input of {name}, chain {CHAIN} position {position}, tied low")
