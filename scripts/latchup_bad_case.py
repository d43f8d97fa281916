# python3 scripts/latchup_bad_case.py OUT.gds [--across-tile]
#
# The bad input of the latch-up check (scripts/drc_latchup.py): a small GDS whose top cell `lvd`
# holds one PMOS with a butted NWell tie that runs 17 um beyond the last contact of its P+ side and
# has no contact of its own, which breaks LU.c (at most 6 um). The same drawing turned over, an
# NMOS in the substrate with a butted substrate tie, breaks LU.c1. Layers are the kit's GDS
# numbers: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, Metal1 8/0, pSD 14/0, NWell 31/0.
#
# With --across-tile both drawings lie across a tile line of the check. Marks on every layer at
# x = 0 and x = 400 um make each layer 400 um wide; KLayout cuts such an extent, with the check's
# borders, into two tiles of 250 um centred on it (its debug output, klayout -d 31, reads
# "tile 1/2" and "tile 2/2" for the tiled steps), so a tile line runs at x = 200 um. Each drawing
# is moved 180 um east, so that the line crosses the part of its butted tie that breaks the rule,
# with the contacts in the west tile.

import sys

import klayout.db as kdb

out = sys.argv[1]
across = sys.argv[2:] == ["--across-tile"]
if sys.argv[2:] not in ([], ["--across-tile"]):
    sys.exit("usage: latchup_bad_case.py OUT.gds [--across-tile]")
dx = 180.0 if across else 0.0
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("lvd")
layer = {name: layout.layer(num, 0) for name, num in
         (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("nSD", 7), ("Metal1", 8), ("pSD", 14), ("NWell", 31))}


def box(name, x1, y1, x2, y2, dy=0.0):
    top.shapes(layer[name]).insert(kdb.DBox(x1 + dx, y1 + dy, x2 + dx, y2 + dy))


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

if across:
    for row, name in enumerate(sorted(layer)):
        y = 40.0 + 3.0 * row
        top.shapes(layer[name]).insert(kdb.DBox(0.0, y, 1.0, y + 1.0))
        top.shapes(layer[name]).insert(kdb.DBox(399.0, y, 400.0, y + 1.0))

layout.write(out)
print(f"latchup_bad_case: {out} written, top cell lvd{', across the tile line at x = 200 um' if across else ''}")
