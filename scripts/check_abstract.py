"""Check an abstract of lvd against its outline: the L and nothing in the notch or on TopMetal2.

python3 scripts/check_abstract.py --site-lef STDCELL.lef CONFIG OUTLINE ABSTRACT.lef

The notch comes from the flow's settings (CONFIG, then the outline's file), rounded out to whole
sites and rows as the flow rounds it; the site's size is read from STDCELL.lef. The check fails
when the macro's size is not the die's, a pin or obstruction shape overlaps the notch, any shape
lies on TopMetal2 (the chip's), the union of the obstructions leaves part of the L open on any
layer from Metal1 to TopMetal1, the OVERLAP outline is not exactly the L, a pin has no shape, or
the supplies VDD and VSS are missing. Obstruction polygons with an edge that is neither horizontal
nor vertical are not counted in the union.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import core_site, notch_corner, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--site-lef", required=True, help="the standard cells' LEF, for CoreSite's size")
parser.add_argument("config")
parser.add_argument("outline")
parser.add_argument("abstract")
args = parser.parse_args()

DBU = 1000
failures = []


def check(ok, text):
    print(f"{'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


site = core_site(args.site_lef, DBU)
if site is None:
    sys.exit(f"check_abstract: no SITE CoreSite in {args.site_lef}")
site_width, row_height = site
settings = read_settings([args.config, args.outline])
notch_x, notch_y = notch_corner(settings, DBU, site_width, row_height)
die = [round(float(v) * DBU) for v in settings["DIE_AREA"].split()]
print(f"outline: die {die[2] / DBU} x {die[3] / DBU} um, notch x < {notch_x / DBU}, y < {notch_y / DBU} um")

# the macro, read line by line: LAYER sets the layer of the shapes after it
text = re.sub(r"#[^\n]*", "", open(args.abstract).read())
macro = re.search(r"^MACRO\s+lvd\s*$(.*?)^END\s+lvd\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"check_abstract: no MACRO lvd in {args.abstract}")
body = macro.group(1)
size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
check(size is not None and [round(float(v) * DBU) for v in size.groups()] == [die[2] - die[0], die[3] - die[1]],
      f"the macro's SIZE {size.groups() if size else None} is the die's")

shapes = []      # (owner, layer, points)
pins = {}        # name -> [use, shape count]
owner, layer = None, None
plain = ("DIRECTION", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SIZE", "SHAPE", "PORT", "ANTENNAGATEAREA",
         "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA")
unread = []
for line in body.splitlines():
    words = line.replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "PIN":
        owner, layer = words[1], None
        pins[owner] = ["SIGNAL", 0]
    elif keyword == "OBS":
        owner, layer = "OBS", None
    elif keyword == "END":
        layer = None
    elif keyword == "LAYER":
        layer = words[1]
    elif keyword == "USE" and owner in pins:
        pins[owner][0] = words[1]
    elif keyword in ("RECT", "POLYGON") and owner is not None:
        numbers = [round(float(v) * DBU) for v in words[1:]]
        points = [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
        if keyword == "RECT":
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        shapes.append((owner, layer, points))
        if owner in pins:
            pins[owner][1] += 1
    elif keyword not in plain:
        unread.append(line.strip())
check(not unread, f"every line of the macro is read ({len(unread)} not{': ' + unread[0] if unread else ''})")


def inside_notch(points):
    """Whether a shape's box overlaps the notch's interior."""
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs) < notch_x and min(ys) < notch_y and max(xs) > die[0] and max(ys) > die[1]


drawn = [s for s in shapes if s[1] != "OVERLAP"]
in_notch = [f"{o} on {l}" for o, l, p in drawn if inside_notch(p)]
check(not in_notch, f"no pin or obstruction shape in the notch ({len(in_notch)} found{': ' + in_notch[0] if in_notch else ''})")
top = [f"{o}" for o, l, p in shapes if l == "TopMetal2"]
check(not top, f"no shape on TopMetal2 ({len(top)} found)")
check(drawn and all(s[1] is not None for s in drawn), "every shape has a layer")


def rectilinear(points):
    return all(a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1]))


def spans_at(points, x):
    """The y spans that a rectilinear shape covers at x, which is no vertex's x."""
    edges = zip(points, points[1:] + points[:1])
    ys = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) < x < max(a[0], b[0]))
    return list(zip(ys[0::2], ys[1::2]))


def open_parts(layer):
    """The rectangles of the L that no obstruction on the layer covers, strip by strip in x."""
    covers = [p for o, l, p in shapes if o == "OBS" and l == layer and rectilinear(p)]
    xs = sorted({die[0], die[2], notch_x} | {x for p in covers for x, y in p if die[0] < x < die[2]})
    parts = []
    for x1, x2 in zip(xs, xs[1:]):
        middle = (x1 + x2) / 2
        low = notch_y if middle < notch_x else die[1]
        for y1, y2 in sorted(span for p in covers for span in spans_at(p, middle)):
            if y1 > low:
                parts.append((x1, low, x2, min(y1, die[3])))
            low = max(low, y2)
            if low >= die[3]:
                break
        if low < die[3]:
            parts.append((x1, low, x2, die[3]))
    return [part for part in parts if part[1] < part[3]]


# the obstructions' union against the L, layer by layer
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    parts = open_parts(layer)
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in parts) / DBU**2
    first = f", first x {parts[0][0] / DBU} to {parts[0][2] / DBU}, y {parts[0][1] / DBU} to {parts[0][3] / DBU} um" if parts else ""
    check(not parts, f"the obstructions cover the L on {layer} ({area:.2f} um2 open{first})")

expected = {(notch_x, die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], notch_y), (notch_x, notch_y)}
overlap = [p for o, l, p in shapes if l == "OVERLAP"]
check(len(overlap) == 1 and len(overlap[0]) == 6 and set(overlap[0]) == expected,
      f"the OVERLAP outline is one polygon with the L's six corners ({len(overlap)} OVERLAP shapes)")

empty = [name for name, (u, count) in pins.items() if count == 0]
check(not empty, f"every pin has a shape ({len(pins)} pins{', none for ' + ', '.join(empty) if empty else ''})")
check(pins.get("VDD", [None])[0] == "POWER" and pins.get("VSS", [None])[0] == "GROUND", "VDD and VSS are the supplies")

print(f"check_abstract: {'FAIL' if failures else 'pass'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
