#!/usr/bin/env python3
"""Power of a sign-off power run by group and by unit, as reStructuredText tables.

power_breakdown.py SIGNOFF_DIR UNITS.tsv DUTY.txt

SIGNOFF_DIR is the output folder of a sign-off run that holds its power check (power/instances.tsv,
power/clocks.log, report.json). UNITS.tsv comes from scripts/instance_units.py on that run's
database, and DUTY.txt is the workload table of make duty. The memories' clock pin energy is split
by access kind with the `when` conditions of the kit's typical Liberty and the probe's counts of
each condition, and the rest of each memory's power is given as pin and output power.
"""

import collections
import json
import os
import re
import sys

SRAM_LIB = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
MEMORIES = {
    "met": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_met_ram[{}].u_bank.u_sram.u_macro", range(8)),
    "sym": ("RM_IHPSG13_2P_512x16_c2_bm_bist", "u_sym_ram.u_macro", [None]),
    "cand": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "u_cand_ram.u_macro", [None]),
}
KINDS = {(1, 1, 0): "write", (1, 1, 1): "write", (1, 0, 1): "read"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def clock_energies(macro):
    """Energy in pJ of a rising clock edge for each (port, MEN, WEN, REN)."""
    text = open(SRAM_LIB.format(macro)).read()
    energies = {}
    for port in "AB":
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            continue
        end = text.find("bus(", start)
        for when, rise in re.findall(r'when : "([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)',
                                     text[start:end]):
            state = tuple(0 if f"!{port}_{pin}" in when.replace(" ", "") else 1 for pin in ("MEN", "WEN", "REN"))
            energies[(port, *state)] = float(rise)
        if len(energies) % 8:
            fail(f"{macro} port {port}: {len(energies)} clock conditions read, 8 expected")
    if not energies:
        fail(f"no clock power in the Liberty of {macro}")
    return energies


def read_activity(folder):
    """Toggle density (per second) and probability of one of each pin, from sign-off's activity."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in open(os.path.join(folder, "activity", "activity.tcl")):
        match = pattern.match(line)
        if match and "u_macro." in match.group(1):
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no memory pin in activity/activity.tcl")
    return activity


def read_duty(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].startswith(("sram.", "unit.", "gate.")):
            counts[fields[0]] = int(fields[1])
    if "unit.cycles" not in counts:
        fail(f"no unit.cycles row in {path}")
    return counts


def main(folder, units_path, duty_path):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "clock_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"no figure {key} in {folder}/report.json")
    seconds = figures["workload_ns"] * 1e-9

    groups = {}
    for line in open(os.path.join(folder, "power", "clocks.log")):
        if line.startswith("GROUP "):
            _, group, name = line.split(maxsplit=2)
            groups[name.strip().replace("\\", "")] = group
    if not groups:
        fail("no GROUP lines in power/clocks.log")

    units = {}
    for line in open(units_path):
        name, unit = line.rstrip("\n").split("\t")
        units[name] = unit

    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    clock_cells = collections.defaultdict(lambda: [0, 0.0])
    macro_total = collections.Counter()
    leakage = 0.0
    rows = 0
    with open(os.path.join(folder, "power", "instances.tsv")) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            fail("power/instances.tsv has no header")
        for line in table:
            name, cell, internal, switching, leak, total = line.rstrip("\n").split("\t")
            milliwatts = float(total) * 1e3
            leakage += float(leak) * 1e3
            rows += 1
            if cell.startswith("RM_IHPSG13"):
                group = "macro"
                macro_total[name] = milliwatts
            else:
                group = groups.get(name, "combinational")
            if name not in units:
                fail(f"instance {name} has no unit in {units_path}")
            if group == "clock":
                clock_cells[cell][0] += 1
                clock_cells[cell][1] += milliwatts
            by_group[group] += milliwatts
            by_unit[units[name]][group] += milliwatts
    total = sum(by_group.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances add up to {total:.2f} mW, the run gives {figures['power_mw']:.2f}")

    # memories by access kind
    duty = read_duty(duty_path)
    activity = read_activity(folder)
    memory_rows = []
    for short, (macro, pattern, indices) in MEMORIES.items():
        energies = clock_energies(macro)
        kinds = collections.Counter()
        counted = collections.Counter()
        instance_total = 0.0
        for index in indices:
            name = pattern.format(index)
            if name not in macro_total:
                fail(f"no memory {name} in power/instances.tsv")
            instance_total += macro_total[name]
            label = f"{short}{index}" if index is not None else short
            for (port, men, wen, ren), energy in energies.items():
                key = f"sram.{label}.{port}_CLK.men{men}_wen{wen}_ren{ren}"
                if key not in duty:
                    fail(f"no row {key} in {duty_path}")
                kind = KINDS.get((men, wen, ren), "clock while disabled") if men else "clock while disabled"
                counted[kind] += duty[key] * energy * 1e-12 / seconds * 1e3
                # the power tool weighs each condition by the product of its pins' probabilities
                pins = [activity.get(f"{name}.{port}_{pin}") for pin in ("CLK", "MEN", "WEN", "REN")]
                if None in pins:
                    fail(f"no activity of {name} port {port}")
                probability = 1.0
                for (_, one), level in zip(pins[1:], (men, wen, ren)):
                    probability *= one if level else 1 - one
                kinds[kind] += pins[0][0] / 2 * probability * energy * 1e-12 * 1e3
        clocked = sum(kinds.values())
        for kind in ("write", "read", "clock while disabled"):
            memory_rows.append((f"{macro} ({len(indices)}), {kind}", kinds[kind], counted[kind]))
        memory_rows.append((f"{macro} ({len(indices)}), data, address and output pins", instance_total - clocked, None))

    def table(title, header, body):
        widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in body]
        return "\n".join(lines + [rule, ""])

    def share(value):
        return f"{100 * value / total:.1f}"

    print(f"power_breakdown: {rows} instances, {total:.2f} mW over {figures['workload_ns']:.0f} ns "
          f"(run figure {figures['power_mw']:.2f} mW), leakage {leakage:.3f} mW\n")
    def counted(value):
        return "" if value is None else f"{value:.2f}"

    body = [(f"clock network ({sum(n for n, _ in clock_cells.values())} cells)", f"{by_group['clock']:.2f}", share(by_group["clock"])),
            ("registers", f"{by_group['sequential']:.2f}", share(by_group["sequential"])),
            ("combinational logic and repair buffers", f"{by_group['combinational']:.2f}", share(by_group["combinational"]))]
    body = [row + ("",) for row in body]
    body += [(label, f"{value:.2f}", share(value), counted(edges)) for label, value, edges in memory_rows]
    body.append(("leakage (within the rows above)", f"{leakage:.3f}", share(leakage), ""))
    body.append(("total", f"{total:.2f}", "100.0", ""))
    print(table("Power by group", ("group", "mW", "%", "mW counted edge by edge"), body))

    body = [(cell, count, f"{milliwatts:.2f}") for cell, (count, milliwatts) in
            sorted(clock_cells.items(), key=lambda item: -item[1][1])]
    print(table("Clock network by cell", ("cell", "count", "mW"), body))

    body = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(values.values())
        body.append((unit, *(f"{values[g]:.2f}" for g in ("clock", "sequential", "combinational", "macro")),
                     f"{unit_total:.2f}", share(unit_total)))
    print(table("Power by unit", ("unit", "clock", "registers", "logic", "memories", "mW", "%"), body))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
