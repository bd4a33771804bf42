#!/bin/bash
# Prove that inverting the column subtract decision of the SATD unit changes
# no output, for every decision at once (all) or for output (i, j) alone.
# The case wrong inverts the decision of odd rows only, which does change the
# output, and passes when the proof fails.
# Usage: tb/formal/satd_column_sign.sh BUILD_FOLDER all | I J | wrong
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
case=${2:-all}
row=-1
column=0
decision="^(2'(i) \\& prediction_index)"
case $case in
  all)   mutated="!($decision)" ;;
  wrong) mutated="$decision ^ prediction_index[0]" ;;
  *)     row=$case; column=$3; mutated="$decision ^ (i == $row \\&\\& j == $column)" ;;
esac

# Copy the unit and write its mutant
echo "Preparing the miter for case $case in $work"
cp "$root/rtl/axinite_pkg.sv" "$root/rtl/common/clock_gate.sv" "$root/rtl/lane/satd_unit.sv" \
   "$root/tb/macros/ICGx1_ASAP7_75t_L.sv" "$root/tb/formal/satd_column_sign_miter.sv" "$work/"
sed -e "s/@ROW@/$row/" -e "s/@COLUMN@/$column/" "$root/tb/formal/satd_column_sign.sby" > "$work/satd_column_sign.sby"
sed -e 's/^module satd_unit$/module satd_unit_mutant/' \
    -e "s/column_subtract\[i\]\[j\] <= \^(2'(i) & prediction_index);/column_subtract[i][j] <= $mutated;/" \
    "$root/rtl/lane/satd_unit.sv" > "$work/satd_unit_mutant.sv"
if [ "$(diff "$work/satd_unit.sv" "$work/satd_unit_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "FAIL: the mutation did not apply to exactly one line"
  exit 1
fi
diff "$work/satd_unit.sv" "$work/satd_unit_mutant.sv" | grep '^>' | sed 's/^>  */mutant: /' || true

# Run the proof
echo "Proving the mutant equal to the unit"
cd "$work"
status=0
timeout 1800 sby -f satd_column_sign.sby > sby.log 2>&1 || status=$?
grep -h 'summary\|DONE' sby.log | tail -4
if [ "$case" = wrong ]; then
  grep -q 'DONE (FAIL' sby.log && echo "PASS: the proof fails on a mutant that changes the output"
else
  grep -q 'DONE (PASS' sby.log && echo "PASS: the mutant changes no output"
fi
