"""The flow's outline settings, as scripts/check_floorplan.py and scripts/check_abstract.py read them."""

import re


def read_settings(paths):
    """Variables as written in the flow's make files (config.mk, then the outline's file)."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def notch_corner(settings, dbu, site_width, row_height):
    """The notch's northeast corner in database units, rounded out to whole sites and rows from
    the core's southwest corner, as flow/floorplan.tcl does."""
    core_x, core_y = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()[:2]]
    width, height = [float(v) for v in settings["LVD_NOTCH"].split()]
    notch_x = core_x + -(-round(width * dbu) // site_width) * site_width
    notch_y = core_y + -(-round(height * dbu) // row_height) * row_height
    return notch_x, notch_y


def core_site(lef, dbu):
    """CoreSite's width and height in database units, from the standard cells' LEF; None if absent."""
    site = re.search(r"^SITE\s+CoreSite\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M | re.S)
    return None if site is None else tuple(round(float(v) * dbu) for v in site.groups())
