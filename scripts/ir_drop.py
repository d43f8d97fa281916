"""Static drop per supply rail from a sign-off run's ir/NET.voltage.csv files, against 3% of the supply.

python3 scripts/ir_drop.py SIGNOFF_OUT [--supply 1.2] [--limit 3]
"""
import argparse
import csv
import pathlib
import sys


def rail_drop(path, supply):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise ValueError(f"{path}: no rows")
    header = [name.strip().lower() for name in rows[0]]
    columns = [index for index, name in enumerate(header) if "volt" in name or name in ("v", "voltage")]
    if len(columns) != 1:
        raise ValueError(f"{path}: no single voltage column in {rows[0]}")
    column = columns[0]
    voltages = [float(row[column]) for row in rows[1:] if row]
    ground = max(voltages) < supply / 2
    worst = max(voltages) if ground else min(voltages)
    drop = worst if ground else supply - worst
    return drop, len(voltages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.out, "ir").glob("*.voltage.csv"))
    if not files:
        print(f"IR DROP FAIL: no ir/*.voltage.csv under {args.out}")
        return 1
    failed = 0
    for path in files:
        rail = path.name.split(".")[0]
        try:
            drop, count = rail_drop(path, args.supply)
        except ValueError as error:
            print(f"IR DROP FAIL: {error}")
            return 1
        percent = 100.0 * drop / args.supply
        verdict = "ok" if percent <= args.limit else "over"
        failed += verdict == "over"
        print(f"{rail}: {drop * 1000:.1f} mV, {percent:.2f}% of {args.supply} V over {count} points, {verdict}")
    print("IR DROP PASS" if not failed else f"IR DROP FAIL: {failed} rails over {args.limit}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
