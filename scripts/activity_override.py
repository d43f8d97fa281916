#!/usr/bin/env python3
"""Activity of a sign-off power run adjusted to a changed RTL, for scripts/power_estimate.tcl.

activity_override.py ACTIVITY.tcl DUTY.txt WINDOW_NS OUT_ACTIVITY.tcl OUT_OVERRIDE.txt

The earlier run's lines are kept, except those of the units whose activity the change alters (the
metric banks' read path, the walk's row register, the candidate table and every clock buffer),
which the timer then propagates from their clock gates. Each memory's enable and each clock gate's
output take the rates that make duty counted on the changed RTL.
"""
import re
import sys

from power_breakdown import read_duty

activity, duty_path, window_ns, out_activity, out_override = sys.argv[1:]
seconds = float(window_ns) * 1e-9
changed = re.compile(r'::so::activity\((clkbuf_|clkload|u_met_ram\\\[\d\\\]\.u_bank\.(capture|row_data|u_capture_gate|u_row_gate)|'
                     r'u_walk\.(row|u_row_gate|g_row)|u_cand_table\.)')

kept = dropped = 0
with open(out_activity, "w") as out:
    for line in open(activity):
        if line.startswith("set ") and changed.search(line):
            dropped += 1
            continue
        kept += line.startswith("set ")
        out.write(line)

counts = read_duty(duty_path)
cycles = counts["unit.cycles"]

lines = []
for bank in range(8):
    rises = counts[f"sram.met{bank}.A_MEN.rise.men1"]
    falls = counts[f"sram.met{bank}.A_MEN.fall.men0"]
    enabled = sum(counts[f"sram.met{bank}.A_CLK.men1_wen{w}_ren{r}"] for w in (0, 1) for r in (0, 1))
    lines.append((f"u_met_ram[{bank}].u_bank.u_sram.u_macro/A_MEN", (rises + falls) / seconds, enabled / cycles))
for name, count in counts.items():
    if name.startswith("gate."):
        gate = name[len("gate."):]
        # one clock pulse for each enabled edge, high for half a cycle
        lines.append((f"{gate}.u_cell/GCLK", 2 * count / seconds, 0.5 * count / cycles))
with open(out_override, "w") as out:
    for name, density, probability in lines:
        out.write(f"{{{name}}} {density:.6g} {probability:.6g}\n")
print(f"activity_override: {kept} lines kept, {dropped} left to the timer, {len(lines)} pins given the new rates")
