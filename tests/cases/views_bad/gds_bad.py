# ------------------------------------------------------------------
# gds_bad.py -- GDS that falls short of gds.def
# ------------------------------------------------------------------
# The outline is smaller than the die, one buffer and the fill cell
# are missing, and only M1 is drawn.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("anemone_pmi")
buffer = layout.create_cell("BUFx2_ASAP7_75t_R")
ram = layout.create_cell("fakeram7_128x64")
metal1 = layout.layer(19, 0)
buffer.shapes(metal1).insert(db.DBox(0, 0, 0.324, 0.27))
top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(1.0, 1.08)))
top.insert(db.DCellInstArray(ram.cell_index(), db.DTrans(10.0, 0.0)))
top.shapes(metal1).insert(db.DBox(0, 0, 30.0, 10.0))
layout.write(sys.argv[1])
