"""Compare the signal pins of the reduced outline's DEF with the full outline's.

python3 scripts/compare_pins.py --site-lef STDCELL.lef CONFIG FULL_OUTLINE REDUCED_OUTLINE FULL.def REDUCED.def

Every signal pin of the north, west and east edges keeps its layer, shape, place and orientation.
The symbol pins (sym_*) on the notch's east edge keep layer, shape, orientation, height and order,
and move east by exactly the distance between the two notches' east edges, which the outlines'
settings give (rounded out to whole sites, as the flow rounds them). Both DEFs must hold the same
pins. The supply pins (VDD, VSS) are TopMetal1 straps that the reduced outline cuts at its notch;
they are counted and not compared.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import core_site, notch_corner, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--site-lef", required=True)
parser.add_argument("--moved", default="sym_*", help="pins that move with the notch's east edge")
parser.add_argument("config")
parser.add_argument("full_outline")
parser.add_argument("reduced_outline")
parser.add_argument("full_def")
parser.add_argument("reduced_def")
args = parser.parse_args()

failures = []


def check(ok, text):
    print(f"{'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def read_pins(path):
    """name -> dict(use, shapes, place); DEF units are read from the file."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;\s*$(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"compare_pins: no UNITS or PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"compare_pins: unread pin entry in {path}: {entry.strip()[:80]}")
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = sorted(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pins[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
            "place": (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    return int(units.group(1)), pins


dbu, full = read_pins(args.full_def)
reduced_dbu, reduced = read_pins(args.reduced_def)
check(dbu == reduced_dbu, f"both DEFs use {dbu} units a micron ({reduced_dbu})")

site = core_site(args.site_lef, dbu)
if site is None:
    sys.exit(f"compare_pins: no SITE CoreSite in {args.site_lef}")
site_width, row_height = site
full_notch = notch_corner(read_settings([args.config, args.full_outline]), dbu, site_width, row_height)
reduced_notch = notch_corner(read_settings([args.config, args.reduced_outline]), dbu, site_width, row_height)
shift = reduced_notch[0] - full_notch[0]
print(f"notch east edge {full_notch[0] / dbu} um (full), {reduced_notch[0] / dbu} um (reduced): moved pins shift {shift / dbu} um")
check(shift > 0 and reduced_notch[1] == full_notch[1], "the reduced notch is wider and as high")

check(set(full) == set(reduced), f"the same {len(full)} pins in both ({sorted(set(full) ^ set(reduced))[:4]} differ)")
supplies = [name for name, pin in full.items() if pin["use"] in ("POWER", "GROUND")]
print(f"note: supply pins {', '.join(sorted(supplies))} not compared "
      f"({sum(len(full[n]['shapes']) for n in supplies)} shapes full, "
      f"{sum(len(reduced[n]['shapes']) for n in supplies if n in reduced)} reduced)")

moved = []
for name in sorted(set(full) & set(reduced)):
    a, b = full[name], reduced[name]
    if a["use"] in ("POWER", "GROUND"):
        continue
    if a["place"] is None or b["place"] is None:
        check(False, f"{name} is placed in both")
        continue
    if fnmatch.fnmatch(name, args.moved):
        moved.append((a["place"][2], name))
        ok = a["shapes"] == b["shapes"] and a["place"][3] == b["place"][3] and a["place"][2] == b["place"][2] \
            and b["place"][1] - a["place"][1] == shift
        check(ok, f"{name} moves {shift / dbu} um east with its shape, layer and height "
                  f"({a['place'][1] / dbu}, {a['place'][2] / dbu} to {b['place'][1] / dbu}, {b['place'][2] / dbu})")
    else:
        check(a == b, f"{name} keeps layer, shape and place ({a['place'][1] / dbu}, {a['place'][2] / dbu}"
                      f"{'' if a == b else ' to ' + str(b['place'][1] / dbu) + ', ' + str(b['place'][2] / dbu)})")
check(len(moved) > 0, f"{len(moved)} pins match {args.moved}")

print(f"compare_pins: {'FAIL' if failures else 'pass'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
