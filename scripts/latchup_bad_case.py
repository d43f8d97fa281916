# python3 scripts/latchup_bad_case.py OUT.gds
#
# The bad input of the latch-up check (scripts/drc_latchup.py): a small GDS whose top cell `lvd`
# holds one PMOS with a butted NWell tie that runs 17 um beyond the last contact of its P+ side and
# has no contact of its own, which breaks LU.c (at most 6 um). The same drawing turned over, an
# NMOS in the substrate with a butted substrate tie, breaks LU.c1. Layers are the kit's GDS
# numbers: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, pSD 14/0, NWell 31/0.

import sys

import klayout.db as kdb

out = sys.argv[1]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("lvd")
layer = {name: layout.layer(num, 0) for name, num in
         (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("nSD", 7), ("pSD", 14), ("NWell", 31))}


def box(name, x1, y1, x2, y2, dy=0.0):
    top.shapes(layer[name]).insert(kdb.DBox(x1, y1 + dy, x2, y2 + dy))


# LU.c: a PMOS in an NWell (x 2 to 8, P+) and its butted NWell tie (x 8 to 25, N+), no tie contact
box("NWell", 0.0, 0.0, 30.0, 8.0)
box("Activ", 2.0, 2.0, 25.0, 5.0)
box("pSD", 1.5, 1.5, 8.0, 5.5)
box("nSD", 8.0, 1.5, 25.5, 5.5)
box("GatPoly", 4.0, 1.0, 4.5, 6.0)
box("Cont", 2.5, 3.0, 2.66, 3.16)
box("Cont", 6.0, 3.0, 6.16, 3.16)

# LU.c1: an NMOS in the substrate (x 2 to 8, N+) and its butted substrate tie (x 8 to 25, P+)
dy = 20.0
box("Activ", 2.0, 2.0, 25.0, 5.0, dy)
box("nSD", 1.5, 1.5, 8.0, 5.5, dy)
box("pSD", 8.0, 1.5, 25.5, 5.5, dy)
box("GatPoly", 4.0, 1.0, 4.5, 6.0, dy)
box("Cont", 2.5, 3.0, 2.66, 3.16, dy)
box("Cont", 6.0, 3.0, 6.16, 3.16, dy)

layout.write(out)
print(f"latchup_bad_case: {out} written, top cell lvd")
