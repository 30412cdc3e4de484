# A GDS with two 6 um TopMetal2 lines 3 um apart over a 100 um run, which the kit's rule TM2.bR forbids.
# klayout -b -r tests/faults/wide_topmetal2.py -rd output=FILE
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kasos_efc")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 9.0, 100.0, 15.0))
layout.write(output)
