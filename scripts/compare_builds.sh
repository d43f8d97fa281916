#!/usr/bin/env bash
# scripts/compare_builds.sh RESULTS_A RESULTS_B
#
# Holds two builds of one routed variant to each other: RESULTS_A and RESULTS_B are flow results
# folders (build/flow/results/ihp-sg13g2/lvd/VARIANT) holding 6_final.odb and 6_final.gds. The
# DEF that OpenROAD writes from each database is compared line by line, and the GDS files by
# KLayout's strmcmp, which compares the geometry and not the date records. Prints SAME or DIFF for
# each and exits 1 on any difference or on a missing file or tool.
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: compare_builds.sh RESULTS_A RESULTS_B"; exit 2; }
for tool in openroad strmcmp; do
  command -v "$tool" > /dev/null || { echo "COMPARE FAIL: no $tool"; exit 1; }
done
for dir in "$1" "$2"; do
  for file in 6_final.odb 6_final.gds; do
    [ -s "$dir/$file" ] || { echo "COMPARE FAIL: no $dir/$file"; exit 1; }
  done
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
write_def() {
  printf 'read_db %s\nwrite_def %s\n' "$1/6_final.odb" "$work/$2.def" > "$work/$2.tcl"
  openroad -no_init -threads 1 -exit "$work/$2.tcl" > "$work/$2.log" 2>&1
}
write_def "$1" a &
write_def "$2" b &
wait
failed=0
for side in a b; do
  [ -s "$work/$side.def" ] || { echo "COMPARE FAIL: no DEF written for side $side"; tail -3 "$work/$side.log"; exit 1; }
done
if cmp -s "$work/a.def" "$work/b.def"; then
  echo "SAME DEF, $(wc -l < "$work/a.def") lines"
else
  echo "DIFF DEF: $(diff "$work/a.def" "$work/b.def" | grep -c '^[<>]') lines differ"
  failed=1
fi
if strmcmp "$1/6_final.gds" "$2/6_final.gds" > "$work/gds.log" 2>&1; then
  echo "SAME GDS (strmcmp)"
else
  echo "DIFF GDS (strmcmp): $(head -1 "$work/gds.log")"
  failed=1
fi
exit $failed
