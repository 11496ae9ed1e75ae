# ============================================================================
#  merge_gds.py    Routed DEF streamed to GDS with the kit's cells
# ============================================================================
#
# klayout -zz -r merge_gds.py -rd def_file=D -rd gds_file=G -rd tech_mk=M -rd top=T

import re
import sys

import pya


def tech_values(path):
    values = {}
    for line in open(path):
        found = re.match(r"^(\w+)\s*:=\s*(.*)$", line)
        if found:
            values[found.group(1)] = found.group(2).split()
    return values


tech = tech_values(tech_mk)

technology = pya.Technology()
technology.load(tech["KLAYOUT_TECH"][0])
options = technology.load_layout_options
# The .lyt names its LEF relative to the DEF, so the views are given in full
options.lefdef_config.lef_files = tech["TECH_LEF"] + tech["CELL_LEFS"] + tech["MACRO_LEFS"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")

# The LEF abstracts of the cells are emptied and the kit's drawn cells read
# over them. Vias are kept, since the DEF is their only source.
kept = {top_cell.cell_index()}
for cell in layout.each_cell():
    if cell.cell_index() not in kept and not cell.name.startswith("VIA") and not cell.name.endswith("_VIA"):
        cell.clear()
for gds in tech["CELL_GDS"]:
    layout.read(gds)

# Cells that stay empty are the macros, whose kit has no drawing
missing = set()
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.add(cell.name)
print(f"merge_gds: empty cells {sorted(missing)}")
unexpected = [name for name in missing if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"merge_gds: cells without a drawing {unexpected[:5]}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
