#!/bin/sh
# scan shift through every chain of the layout's netlist, in Verilator with cell models from Liberty;
# with --bad one chain is cut in a copy of the netlist, and the run must fail
set -e
bad=0
if [ "$1" = "--bad" ]; then
  bad=1
  shift
fi
variant=${1:-sized_eco3}
results=build/flow/results/ihp-sg13g2/lvd/$variant
logs=build/flow/logs/ihp-sg13g2/lvd/$variant
netlist=${2:-$results/6_final.v}
out=build/scan_shift/$variant
mkdir -p $out
models=$out
threads=4

# chain lengths as the stitching reported them
lengths=$(sed -n 's/^scan chain \([0-9]\) ([a-z_]*): \([0-9]*\) flops.*/+chain\1=\2/p' $logs/3_3_place_gp.log | tr '\n' ' ')
if [ $(echo $lengths | wc -w) -ne 5 ]; then
  echo "SCAN SHIFT FAIL: five chain lengths expected in $logs/3_3_place_gp.log, found: $lengths"
  exit 1
fi

# cells from Liberty, the clock gate from tb/, the memories as empty boxes
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $lib; write_verilog -noattr $out/cells.v"
yosys -q -l $out/memories.log -p "read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
  write_verilog -blackboxes -noattr $out/memories.v"

# the bad copy: the first flop of chain 2 takes a constant on its scan input
if [ $bad -eq 1 ]; then
  first=$(sed -n 's/^scan chain 2 ([a-z_]*): [0-9]* flops, from \(.*\) to .*/\1/p' $logs/3_3_place_gp.log | sed 's/\\//g')
  python3 - "$netlist" "$out/cut.v" "$first" <<'PY'
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + name + " ")
if start < 0:
    sys.exit("SCAN SHIFT FAIL: no instance " + name + " in the netlist")
end = text.find(";", start)
cell = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
open(target, "w").write(text[:start] + cell + text[end:])
PY
  netlist=$out/cut.v
  out=$out/bad
  mkdir -p $out
fi

verilator --binary --timing -j $threads --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lvd_scan_shift_tb -Mdir $out/obj \
  $models/cells.v $models/memories.v tb/sg13g2_slgcp_1.v $netlist tb/lvd_scan_shift_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "SCAN SHIFT FAIL: the bench did not build"; exit 1; }
$out/obj/Vlvd_scan_shift_tb $lengths | tee $out/run.log
grep -q "^SCAN SHIFT PASS" $out/run.log
