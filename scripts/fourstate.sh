#!/bin/sh
# four-state simulation of the RTL in Icarus: no control output may be unknown once a reset has
# acted; with --bad the resets are never asserted, and the run must fail
set -e
# release 1.2's patched copy: FOURSTATE_DESIGN=build/excess/design.json FOURSTATE_OUT=build/fourstate-excess
# FOURSTATE_FLAGS=-gno-assertions
design=${FOURSTATE_DESIGN:-design.json}
out=${FOURSTATE_OUT:-build/fourstate}
flags=${FOURSTATE_FLAGS:-}
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design)
bench=$(dirname $design)/tb/lvd_fourstate_tb.sv

iverilog -g2012 -gno-specify $flags -DFUNCTIONAL -o $out/lvd_fourstate -s lvd_fourstate_tb \
  $rtl $bench \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  2> $out/compile.log

if [ "$1" = "--bad" ]; then
  vvp -n $out/lvd_fourstate +skip_reset=1 | tee $out/bad.log
  grep -q "FOURSTATE FAIL" $out/bad.log
else
  vvp -n $out/lvd_fourstate | tee $out/good.log
  grep -q "FOURSTATE PASS" $out/good.log
fi
