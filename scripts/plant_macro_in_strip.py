# openroad -python -no_init scripts/plant_macro_in_strip.py CONFIG OUTLINE PLACED.odb BAD.odb
#
# The bad input of the floorplan check: a copy of the placed database with u_met_ram[4] moved into
# the strip that the reduced outline gives up, which scripts/check_floorplan.py must reject.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import read_settings  # noqa: E402

config, outline, placed, bad = sys.argv[1:5]
settings = read_settings([config, outline])
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core_x = round(float(settings["CORE_AREA"].split()[0]) * dbu)
strip_x1, strip_x2 = [core_x + round(float(v) * dbu) for v in settings["LVD_STRIP"].split()]
memory = next((inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_met_ram[4]" in inst.getName().replace("\\", "")), None)
if memory is None:
    sys.exit("plant_macro_in_strip: no u_met_ram[4] in the database")
box = memory.getBBox()
memory.setPlacementStatus("PLACED")
memory.setLocation(memory.getLocation()[0] + (strip_x1 + strip_x2) // 2 - box.xMin(), memory.getLocation()[1])
memory.setPlacementStatus("FIRM")
odb.write_db(db, bad)
print(f"plant_macro_in_strip: {memory.getName()} moved to x = {memory.getBBox().xMin() / dbu} um, inside the strip "
      f"x {strip_x1 / dbu} to {strip_x2 / dbu} um, in {bad}")
