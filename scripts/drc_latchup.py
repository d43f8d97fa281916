"""Latch-up rules LU.c and LU.c1 of the kit's extra DRC rules, flat in tiles, on a GDS.

python3 scripts/drc_latchup.py GDS OUT_DIR [--top lvd] [--threads 4] [--minutes 240]

Sign-off runs these rules flat on one core, and they have not finished on this die within its
time-out. The deck is cut at run time from the kit's own sg13g2_maximal.drc: its preamble, the
layer derivations that the two rules use, and the two rules as written there. It runs flat in
tiles of 250 um on several threads; the tiles' borders of 12 um are twice the rules' reach of
6 um. Deep mode was slower here: its layer derivations had not ended after 35 minutes.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

RULES = ("LU.c", "LU.c1")
TILE_UM = 250
BORDER_UM = 12
KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*) = (.*)$")
NAME = re.compile(r"\b[A-Za-z_]\w*\b")


def build_deck(kit_deck, rules):
    lines = kit_deck.read_text().split("\n")
    first_rule = next(i for i, line in enumerate(lines) if line.startswith("-> "))
    first_layer = next(i for i, line in enumerate(lines) if line.startswith("Activ = source.polygons"))
    derivations = {}
    for index in range(first_layer, first_rule):
        if not lines[index].strip():
            continue
        match = ASSIGNMENT.match(lines[index])
        if not match:
            raise ValueError(f"{kit_deck}:{index + 1}: not a one-line layer derivation: {lines[index][:80]}")
        derivations[match.group(1)] = (index, match.group(2))
    blocks = []
    for rule in rules:
        ends = [i for i, line in enumerate(lines) if f'.output("{rule}",' in line]
        if len(ends) != 1:
            raise ValueError(f"{kit_deck}: rule {rule} is written {len(ends)} times, not once")
        start = ends[0]
        while not re.match(r"^\s*-> ", lines[start]):
            start -= 1
        blocks.append([line.lstrip("\t") for line in lines[start:ends[0] + 1]])
    needed = set()
    pending = [name for block in blocks for line in block for name in NAME.findall(line) if name in derivations]
    while pending:
        name = pending.pop()
        if name not in needed:
            needed.add(name)
            pending += [other for other in NAME.findall(derivations[name][1]) if other in derivations]
    kept = [lines[index] for index in sorted(derivations[name][0] for name in needed)]
    tiling = [f"tiles({TILE_UM}.um)", f"tile_borders({BORDER_UM}.um)"]
    body = lines[:first_layer] + tiling + kept + [line for block in blocks for line in block]
    body.append('puts("Number of DRC errors for maximum rule set: #{$drc_error_count}")')
    return "\n".join(body) + "\n", len(needed), len(derivations)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="lvd")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=240.0)
    args = parser.parse_args()

    # klayout takes a relative report path from the layout's folder
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = pathlib.Path(args.gds).resolve()
    if "PDK_ROOT" not in os.environ:
        print("LATCHUP FAIL: PDK_ROOT is not set")
        return 1
    kit_deck = pathlib.Path(os.environ["PDK_ROOT"], KIT_DECK)
    if not kit_deck.is_file() or not gds.is_file():
        print(f"LATCHUP FAIL: missing {kit_deck if not kit_deck.is_file() else gds}")
        return 1
    try:
        deck, needed, total = build_deck(kit_deck, RULES)
    except (ValueError, StopIteration) as error:
        print(f"LATCHUP FAIL: the kit's deck was not read: {error}")
        return 1
    deck_path = out / "latchup.drc"
    deck_path.write_text(deck)
    report = out / "latchup.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck_path), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", f"threads={args.threads}",
               "-rd", f"log={out / 'latchup.log'}"]
    print(f"latchup: {len(RULES)} rules, {needed} of the deck's {total} layer derivations, flat in tiles of {TILE_UM} um, "
          f"{args.threads} threads")
    started = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.minutes * 60)
    except subprocess.TimeoutExpired:
        print(f"LATCHUP FAIL: KLayout had not finished after {args.minutes:g} minutes")
        return 1
    (out / "latchup.stdout").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(f"LATCHUP FAIL: KLayout ended with {run.returncode}; see {out / 'latchup.stdout'}")
        return 1
    counts = {rule: re.findall(rf"^Rule {re.escape(rule)}: (\d+) error\(s\)$", run.stdout, re.M) for rule in RULES}
    done = re.search(r"^Number of DRC errors for maximum rule set: (\d+)$", run.stdout, re.M)
    if not report.is_file() or not done:
        print(f"LATCHUP FAIL: no report or no closing count; see {out / 'latchup.stdout'}")
        return 1
    items = len(ElementTree.parse(report).getroot().findall("./items/item"))
    failed = 0
    for rule in RULES:
        if len(counts[rule]) != 1:
            print(f"LATCHUP FAIL {rule}: its count is not in KLayout's output once")
            failed += 1
        elif int(counts[rule][0]):
            print(f"LATCHUP FAIL {rule}: {counts[rule][0]} markers")
            failed += 1
        else:
            print(f"LATCHUP PASS {rule}: 0 markers")
    if items != int(done.group(1)) or items != sum(int(c[0]) for c in counts.values() if len(c) == 1):
        print(f"LATCHUP FAIL: the report holds {items} markers, the output counts {done.group(1)}")
        failed += 1
    minutes = (time.monotonic() - started) / 60
    print(f"LATCHUP {'FAIL' if failed else 'PASS'}: {gds}, {items} markers in {report}, {minutes:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
