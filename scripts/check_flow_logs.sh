#!/bin/sh
# fails on the tool messages that CI must not pass: an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or placement, an unconnected supply, any error
# usage: scripts/check_flow_logs.sh LOG_DIR REPORT
logs=$1
report=$2
status=0

fail() {
  echo "FAIL $1:"
  echo "$2" | head -20
  status=1
}

# a log or report that is missing or empty fails, since nothing in it could be read
for file in "$logs"/2_1_floorplan.log "$logs"/2_2_floorplan_macro.log "$logs"/2_4_floorplan_pdn.log "$logs"/3_3_place_gp.log "$report"; do
  [ -s "$file" ] || fail "missing or empty file" "$file"
done

found=$(grep -H "unconstrained endpoints" "$logs"/2_1_floorplan.log "$report")
[ -n "$found" ] && fail "unconstrained endpoints" "$found"

found=$(grep -H -E "STA-[0-9]+\] .*(not found|no valid objects)" "$logs"/*.log "$report")
[ -n "$found" ] && fail "constraints that match nothing" "$found"

found=$(grep -H -E "\[(ERROR|WARNING) (MPL|DPL|PPL)-[0-9]+\]" "$logs"/2_2_floorplan_macro.log "$logs"/3_*.log "$report")
[ -n "$found" ] && fail "illegal macros or placement" "$found"

found=$(grep -H -E "PSM-00(38|39|69)|Unconnected|unconnected (instance|node)" "$logs"/2_4_floorplan_pdn.log "$report")
[ -n "$found" ] && fail "unconnected supplies" "$found"

found=$(grep -H "\[ERROR" "$logs"/*.log "$report")
[ -n "$found" ] && fail "errors" "$found"

[ $status -eq 0 ] && echo "check_flow_logs: pass"
exit $status
