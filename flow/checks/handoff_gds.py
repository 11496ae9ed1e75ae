# ============================================================================
#  handoff_gds.py    Top cell, outline and empty cells of the block's GDS
# ============================================================================
#
# klayout -zz -r handoff_gds.py -rd gds_file=G -rd out_file=O

import json

import pya

layout = pya.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if top_cells else pya.DBox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

with open(out_file, "w") as out:
    json.dump({"top_cells": top_cells,
               "box": [box.left, box.bottom, box.right, box.top],
               "dbu": layout.dbu,
               "empty_cells": empty}, out)
