#!/bin/bash
# unit duty and memory access counts of the workload run, from the probe lvd_duty beside the bench
# with --bad the probe counts steps on a bench input that never toggles, and the run must fail
set -eo pipefail
out=build/duty
step=
if [ "$1" = "--bad" ]; then
  out=build/duty/bad
  step=-DLVD_DUTY_STEP=lvd_tb.scan_en
fi
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources="$rtl tb/lvd_tb.sv tb/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
options="--assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

# every clock gate of the elaborated design
verilator --json-only $options --top-module lvd_tb -Mdir $out/tree $sources > $out/tree.log 2>&1 \
  || { tail -20 $out/tree.log; echo "DUTY FAIL: the design did not elaborate"; exit 1; }
python3 - $out/tree/Vlvd_tb.tree.json $out/gates.txt <<'PY'
import json, sys
tree = json.load(open(sys.argv[1]))
modules = {module["addr"]: module for module in tree["modulesp"]}

def cells(node, scope):
    if isinstance(node, list):
        for item in node:
            yield from cells(item, scope)
    elif isinstance(node, dict):
        if node.get("type") == "CELL":
            yield scope + [node["name"]], modules[node["modp"]]
            return
        if node.get("type") == "GENBLOCK":
            scope = scope + [node["name"]]
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from cells(value, scope)

def instances(module, path):
    for scope, child in cells(module.get("stmtsp", []), []):
        yield path + scope, child["name"]
        yield from instances(child, path + scope)

top = next(module for module in tree["modulesp"] if module["name"] == "lvd_tb")
gates = [".".join(path) for path, name in instances(top, []) if name == "lvd_clock_gate"]
open(sys.argv[2], "w").write("".join(gate.removeprefix("dut.") + "\n" for gate in gates))
PY

# the bench and the probe as two top-level modules
# Verilator builds them, as sign-off builds the bench, since Icarus does not take the bench's unpacked structs
start=$(date +%s)
verilator --binary --timing -j 2 --threads 1 $options $step -Wno-MULTITOP -o lvd_duty -Mdir $out/obj \
  $sources tb/lvd_duty.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "DUTY FAIL: the bench did not build"; exit 1; }
built=$(date +%s)
$out/obj/lvd_duty +test=workload +cases=tests/cases > $out/run.log \
  || { tail -20 $out/run.log; echo "DUTY FAIL: the run stopped with an error"; exit 1; }
echo "DUTY time: build $((built - start)) s, run $(($(date +%s) - built)) s"
grep "^BENCH\|walltime" $out/run.log

# table and checks
grep -q "^BENCH PASS" $out/run.log || { echo "DUTY FAIL: the bench did not pass"; exit 1; }
python3 - $out/run.log $out/gates.txt $out/workload.txt <<'PY'
import sys
log, gate_list, table = sys.argv[1:]
lines = [line.split()[1:] for line in open(log) if line.startswith("DUTY ")]
failures = []
if len(lines) < 2:
    sys.exit("DUTY FAIL: the probe printed no table")
header = lines[0]
rows = {}
for fields in lines[1:]:
    if len(fields) != len(header):
        failures.append("unparsed row: " + " ".join(fields))
    else:
        rows[fields[0]] = fields
width = [max(len(fields[i]) for fields in lines) for i in range(len(header))]
with open(table, "w") as output:
    for fields in lines:
        output.write(" ".join(field.rjust(size) if i else field.ljust(size) for i, (field, size) in enumerate(zip(fields, width))).rstrip() + "\n")

def count(name):
    if name not in rows:
        failures.append(name + " is missing")
        return None
    return int(rows[name][1])

# forward starts
if "interval_1" not in header:
    failures.append("fewer than two forward starts, no frame interval")

# activity that the workload must show
required = ["unit.acs_step", "unit.walk_busy", "unit.walk_met_read", "unit.stack_insert", "unit.sym_write",
            "unit.sym_read", "unit.cand_write", "unit.cand_read", "unit.out_beat",
            "sram.sym.A_CLK.men1_wen1_ren0", "sram.sym.B_CLK.men1_wen0_ren1",
            "sram.cand.A_CLK.men1_wen1_ren0", "sram.cand.B_CLK.men1_wen0_ren1"]
for bank in range(8):
    required += ["sram.met%d.A_CLK.men1_wen1_ren0" % bank, "sram.met%d.A_CLK.men1_wen0_ren1" % bank]
for name in required:
    if count(name) == 0:
        failures.append(name + " is zero")

# one clock pin state at every edge
cycles = count("unit.cycles")
for port in sorted({name.rsplit(".", 1)[0] for name in rows if "_CLK." in name}):
    states = sum(count(port + ".men%d_wen%d_ren%d" % (state >> 2, state >> 1 & 1, state & 1)) or 0 for state in range(8))
    if states != cycles:
        failures.append("%s states add up to %d, not %d cycles" % (port, states, cycles))

# one row for each clock gate of the design
design = set(open(gate_list).read().split())
probe = {name.removeprefix("gate.") for name in rows if name.startswith("gate.")}
for gate in sorted(design - probe):
    failures.append("clock gate " + gate + " has no row")
for gate in sorted(probe - design):
    failures.append("gate row " + gate + " names no clock gate of the design")
if not design:
    failures.append("no clock gate found in the design")

for failure in failures:
    print("DUTY FAIL: " + failure)
if failures:
    sys.exit(1)
print("DUTY PASS: %d rows, %d clock gates, %d cycles, table in %s" % (len(rows), len(design), cycles, table))
PY
