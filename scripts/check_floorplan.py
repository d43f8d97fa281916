# openroad -python -no_init scripts/check_floorplan.py [--only GROUPS] [--lef FILE ...] [--outline FILE] [-v] CONFIG DATABASE

import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import notch_corner, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("config", help="flow/config.mk")
parser.add_argument("database", help=".odb, or .def with --lef")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--outline", help="the outline's settings (flow/outline_NAME.mk), read after CONFIG")
parser.add_argument("--limits", default="signoff/lvd.limits.toml")
parser.add_argument("--only", default="settings,notch,macros,pins,utilization,scan")
parser.add_argument("-v", "--verbose", action="store_true")
args = parser.parse_args()
groups = args.only.split(",")

failures = []
counts = {group: [0, 0] for group in groups}


def check(group, ok, text):
    if group not in groups:
        return
    counts[group][0] += 1
    if not ok:
        counts[group][1] += 1
        failures.append(text)
    if args.verbose or not ok:
        print(f"{'ok  ' if ok else 'FAIL'} {group}: {text}")


def note(group, text):
    if group in groups:
        print(f"note {group}: {text}")


# settings, as written in the flow's configuration
settings = read_settings([args.config] + ([args.outline] if args.outline else []))
for key in ("DIE_AREA", "CORE_AREA", "LVD_NOTCH", "LVD_STRIP"):
    check("settings", key in settings, f"{key} is set (give the outline's settings with --outline)")
limits = tomllib.load(open(args.limits, "rb"))
top_layer = limits["routing"]["top_layer"]
check("settings", settings.get("MAX_ROUTING_LAYER") == top_layer,
      f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the locked top layer is {top_layer}")
check("settings", settings.get("MIN_ROUTING_LAYER") == "Metal2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
check("settings", settings.get("CORNERS", "").split() == ["slow", "fast"], f"CORNERS is '{settings.get('CORNERS')}'")

db = odb.dbDatabase.create()
if args.database.endswith(".odb"):
    odb.read_db(db, args.database)
else:
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


# outline: die and core from the settings, the notch rounded out to whole sites and rows as the flow does
die = block.getDieArea()
die_setting = [round(float(v) * dbu) for v in settings["DIE_AREA"].split()]
core_x, core_y, core_right, core_top = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]
check("settings", [die.xMin(), die.yMin(), die.xMax(), die.yMax()] == die_setting, "the die is the DIE_AREA rectangle")
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "CoreSite")
notch_x, notch_y = notch_corner(settings, dbu, site.getWidth(), site.getHeight())
strip_x1, strip_x2 = [core_x + round(float(v) * dbu) for v in settings["LVD_STRIP"].split()]
notch = (die.xMin(), die.yMin(), notch_x, notch_y)
print(f"notch x < {um(notch_x)} um, y < {um(notch_y)} um; strip {um(strip_x1)} to {um(strip_x2)} um")

# notch: hard blockage, no rows, cells or grid, obstructions up to TopMetal1
hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
check("notch", any(b.xMin() <= notch[0] and b.yMin() <= notch[1] and b.xMax() >= notch[2] and b.yMax() >= notch[3] for b in hard),
      "a hard placement blockage covers the notch")
rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), *notch)]
check("notch", not rows, f"no row in the notch ({len(rows)} found)")
cells = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(i.getBBox(), *notch)]
check("notch", not cells, f"no cell in the notch ({len(cells)} found{': ' + cells[0] if cells else ''})")
grid = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *notch):
                grid.add(net.getName())
check("notch", not grid, f"no grid in the notch ({', '.join(sorted(grid)) or 'none'})")
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if o.getBBox().xMin() <= notch[0] and o.getBBox().yMin() <= notch[1]
              and o.getBBox().xMax() >= notch[2] and o.getBBox().yMax() >= notch[3]}
wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
check("notch", wanted <= obstructed and "TopMetal2" not in obstructed,
      f"routing obstructions cover the notch on Metal1 to TopMetal1 and not on TopMetal2 (found {', '.join(sorted(obstructed)) or 'none'})")
top_metal2 = [net.getName() for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
              if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2"]
check("notch", not top_metal2, "nothing on TopMetal2, which is the chip's")

# memories, found by name
memories = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    match = re.search(r"u_met_ram\\?\[(\d+)\\?\]", name)
    if match:
        memories[f"met{match.group(1)}"] = inst
    elif "u_sym_ram" in name:
        memories["sym"] = inst
    elif "u_cand_ram" in name:
        memories["cand"] = inst
check("macros", sorted(memories) == sorted([f"met{i}" for i in range(8)] + ["sym", "cand"]),
      f"ten memories found ({', '.join(sorted(memories))})")


def facing(inst):
    """Side of the placed macro on which its signal pins lie."""
    points = []
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(point)
                points.append(point)
    box = inst.getBBox()
    distance = {
        "south": max(p.y() for p in points) - box.yMin(),
        "north": box.yMax() - min(p.y() for p in points),
        "west": max(p.x() for p in points) - box.xMin(),
        "east": box.xMax() - min(p.x() for p in points),
    }
    return min(distance, key=distance.get)


tolerance = 20 * dbu
plan = {
    "met0": ("south", "west arm, on the north edge"), "met1": ("south", "west arm, on the north edge"),
    "met2": ("north", "west arm, on the notch's north edge"), "met3": ("north", "west arm, on the notch's north edge"),
    "met4": ("east", "south arm, upright"), "met5": ("west", "south arm, upright"),
    "met6": ("west", "south arm, upright, on the east edge"), "met7": ("west", "corner, upright, on the east edge"),
    "cand": ("south", "corner, on the north edge"), "sym": ("north", "corner"),
}
for key, (side, place) in plan.items():
    if key not in memories:
        continue
    inst = memories[key]
    box = inst.getBBox()
    label = f"{key} ({inst.getName()})"
    check("macros", inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{label} is fixed")
    check("macros", facing(inst) == side, f"{label} faces its pins {side} (they face {facing(inst)})")
    upright = box.yMax() - box.yMin() > box.xMax() - box.xMin()
    check("macros", upright == ("upright" in place), f"{label} lies {'upright' if 'upright' in place else 'landscape'}")
    inside = box.xMin() >= core_x and box.yMin() >= core_y and box.xMax() <= core_right and box.yMax() <= core_top
    check("macros", inside and not overlaps(box, *notch), f"{label} lies in the core and outside the notch")
    check("macros", not overlaps(box, strip_x1, die.yMin(), strip_x2, die.yMax()),
          f"{label} lies outside the strip x {um(strip_x1)} to {um(strip_x2)} um ({um(box.xMin())} to {um(box.xMax())})")
    if "west arm" in place:
        check("macros", box.xMax() <= notch_x and box.yMin() >= notch_y, f"{label} lies in the west arm")
    if "south arm" in place:
        check("macros", box.xMin() >= notch_x and box.yMax() <= notch_y, f"{label} lies in the south arm")
    if "corner" in place:
        check("macros", box.xMin() >= notch_x and box.yMin() >= notch_y, f"{label} lies in the corner quadrant")
    if "north edge" in place and "notch" not in place:
        check("macros", core_top - box.yMax() <= tolerance, f"{label} lies on the north edge")
    if "notch's north edge" in place:
        check("macros", abs(box.yMin() - notch_y) <= tolerance, f"{label} lies on the notch's north edge")
    if "east edge" in place:
        check("macros", core_right - box.xMax() <= tolerance, f"{label} lies on the east edge")
if {"met4", "met5", "met6"} <= memories.keys():
    facing_channel = um(memories["met5"].getBBox().xMin() - memories["met4"].getBBox().xMax())
    back_channel = um(memories["met6"].getBBox().xMin() - memories["met5"].getBBox().xMax())
    check("macros", abs(facing_channel - 200) <= 10 and abs(back_channel - 200) <= 10,
          f"south arm channels are 200 um ({facing_channel:.2f} and {back_channel:.2f})")
placed = [memories[key].getBBox() for key in sorted(memories)]
clashes = sum(overlaps(a, b.xMin(), b.yMin(), b.xMax(), b.yMax()) for i, a in enumerate(placed) for b in placed[i + 1:])
check("macros", clashes == 0, f"memories do not overlap ({clashes} pairs do)")

# pins by edge
edges = {
    "north": ["clk", "rst_n", "m_axis_*"],
    "west": ["ring_*", "scan_*"],
    "notch": ["sym_*"],
}
pin_layers = {"Metal2", "Metal3", "Metal4"}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = next(e for e, patterns in edges.items() if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns))
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        check("pins", False, f"{name} is placed")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if edge == "north":
        low = memories["met1"].getBBox().xMax() if "met1" in memories else die.xMin()
        high = memories["cand"].getBBox().xMin() if "cand" in memories else die.xMax()
        ok = box.yMax() == die.yMax() and low <= box.xMin() and box.xMax() <= high
        where = "on the north edge between u_met_ram[1] and u_cand_ram"
    elif edge == "west":
        low = memories["met2"].getBBox().yMax() if "met2" in memories else die.yMin()
        high = memories["met0"].getBBox().yMin() if "met0" in memories else die.yMax()
        ok = box.xMin() == die.xMin() and low <= box.yMin() and box.yMax() <= high
        where = "on the west edge in the mouth of the west channel"
    else:
        ok = box.xMin() == notch_x and (notch_y + die.yMin()) / 2 <= box.yMin() and box.yMax() <= notch_y
        where = "on the upper part of the notch's east edge"
    check("pins", ok and layer in pin_layers, f"{name} {where}, on {layer}")

# utilization over the L: cells without fill, decap and taps, plus macros, over the L's core area
core_area = (core_right - core_x) * (core_top - core_y)
l_area = core_area - (notch_x - core_x) * (notch_y - core_y)
cell_area = macro_area = 0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not re.match(r"sg13g2_(fill|decap)", master.getName()) and master.getType() != "CORE_WELLTAP":
        cell_area += area
        cell_count += 1
utilization = 100.0 * (cell_area + macro_area) / l_area
target = float(settings.get("LVD_UTILIZATION_TARGET", "42"))
note("utilization", f"{utilization:.1f}% over the L ({cell_count} cells, {um(um(cell_area)):.0f} um2 of cells, "
     f"{um(um(macro_area)):.0f} um2 of macros, {um(um(l_area)):.0f} um2 of L core)")
# the outline is sized to the target at RTL freeze, against the cell area after the tree, repair
# and ECO; until then, and on a database before the tree, the figure is only reported
routed = os.path.basename(args.database).startswith(("5_", "6_"))
if settings.get("LVD_OUTLINE_FROZEN", "0") == "1" and routed:
    check("utilization", abs(utilization - target) <= 1.0, f"utilization {utilization:.1f}% is within 1 point of {target:.0f}%")
else:
    note("utilization", f"target {target:.0f}% on a routed database of a frozen outline (LVD_OUTLINE_FROZEN)")


# scan chains: from each scan_in pin through buffers to the flops' scan inputs, to a scan_out pin
def loads(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def through_buffers(net):
    """Nets reached from a net through buffers, inverters and delay cells."""
    reached = [net]
    for iterm in loads(net):
        inst = iterm.getInst()
        if re.match(r"sg13g2_(buf|inv|dlygate4sd[123]|dlyb)_", inst.getMaster().getName()):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            reached += through_buffers(output.getNet())
    return reached


def clock_port(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        iterm = inst.findITerm("CLK") if "lgcp" in name else (inputs[0] if len(inputs) == 1 else None)
        if iterm is None:
            return None


scan_flops = [i for i in block.getInsts() if i.findITerm("SCD") is not None]
chains = []
on_chain = set()
for index in range(5):
    bterm = block.findBTerm(f"scan_in[{index}]")
    nets = through_buffers(bterm.getNet()) if bterm is not None else []
    first = [t.getInst() for net in nets for t in loads(net) if t.getMTerm().getName() == "SCD"]
    chain = []
    ends = None
    while len(first) == 1 and first[0].getName() not in on_chain:
        flop = first[0]
        chain.append(flop)
        on_chain.add(flop.getName())
        nets = through_buffers(flop.findITerm("Q").getNet())
        outputs = [b.getName() for net in nets for b in net.getBTerms()]
        if f"scan_out[{index}]" in outputs:
            ends = flop
        first = [t.getInst() for net in nets for t in loads(net) if t.getMTerm().getName() == "SCD"]
    complete = ends is not None and ends == (chain[-1] if chain else None)
    clocks = {clock_port(f.findITerm("CLK")) for f in chain}
    chains.append((index, len(chain), complete, clocks))
    if complete:
        # the last flop must not be a synchronizer's first stage: its data must come from its own clock
        driver = chain[-1].findITerm("D").getNet().getFirstOutput()
        source = driver.getInst() if driver is not None else None
        foreign = source is not None and source.findITerm("CLK") is not None and clock_port(source.findITerm("CLK")) not in clocks
        check("scan", not foreign, f"chain {index} does not end on a synchronizer's first stage ({chain[-1].getName()})")
expected = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "ring_clk"}
for index, length, complete, clocks in chains:
    check("scan", complete and clocks == {expected[index]},
          f"chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}], clocked by {', '.join(sorted(map(str, clocks))) or 'nothing'}")
stitched = sum(1 for c in chains if c[2])
check("scan", stitched == 5, f"{stitched} of 5 chains stitched (4 in clk, 1 in ring_clk)")
check("scan", len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops are on a chain")

for group, (total, failed) in counts.items():
    print(f"{group}: {total} checks, {failed} failed")
print(f"check_floorplan: {'FAIL' if failures else 'pass'}", flush=True)
# openroad's interpreter reports SystemExit as an error and exits 0, so leave directly
os._exit(1 if failures else 0)
