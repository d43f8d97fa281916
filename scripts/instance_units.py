"""Unit of each instance of a routed lvd database, for the power breakdown.

openroad -python -no_init scripts/instance_units.py DATABASE.odb UNITS.tsv

Registers, clock gates and memories keep their RTL names, whose first part is the unit (u_walk,
u_met_ram and so on). Clock buffers are named after the clock net that they drive. Synthesis
flattened the logic, so every other cell gets the unit of the nearest named cell that it drives,
found by a breadth-first search backward from the named cells.
"""

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def unit_of_name(name):
    name = name.replace("\\", "")
    clock = re.match(r"clkbuf_.*?((?:clonenet_\d+_)?(u_\S+|ring_clk|clk_regs|clk))$", name)
    if clock:
        net = clock.group(2)
        if net in ("clk", "clk_regs"):
            return "clock root"
        if net == "ring_clk":
            return "u_ring"
        return re.sub(r"\[\d+\]", "", net.split(".")[0])
    if name.startswith("u_"):
        return re.sub(r"\[\d+\]", "", name.split(".")[0])
    return None


units = {}
queue = collections.deque()
for inst in block.getInsts():
    unit = unit_of_name(inst.getName())
    if unit:
        units[inst.getName()] = unit
        queue.append(inst)

while queue:
    inst = queue.popleft()
    unit = units[inst.getName()]
    for term in inst.getITerms():
        if not term.isInputSignal():
            continue
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if source.getName() not in units:
                units[source.getName()] = unit
                queue.append(source)

missing = 0
with open(sys.argv[2], "w") as table:
    table.write("instance\tunit\n")
    for inst in block.getInsts():
        name = inst.getName()
        unit = units.get(name)
        if unit is None:
            missing += 1
            unit = "none"
        table.write(f"{name.replace(chr(92), '')}\t{unit}\n")
print(f"instance_units: {len(units)} of {len(units) + missing} instances placed in a unit")
