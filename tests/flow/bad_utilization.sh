#!/usr/bin/env bash
# Utilization band on bad inputs
#
# Usage: tests/flow/bad_utilization.sh FINAL_DB [make arguments]
# Runs 'make check-final-floorplan' on the final database, then on copies
# under build/flowtest/utilization with cell area added or removed to bring
# them to 52%, 53% and 54% of the L-shaped core. Expects the check to fail
# below the band, pass inside it and fail above it.
set -u

final=$(realpath "${1:?usage: $0 FINAL_DB [make arguments]}")
shift
make_args=("$@")
work=build/flowtest/utilization
mkdir -p "$work"
passed=0
failed=0

if [ ! -s "$final" ]; then
  echo "bad_utilization: no database at $final"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check on a database. -o keeps make from rebuilding the database
# that it is given.
check() {
  local db=$1 name=$2
  echo "bad_utilization: $name"
  make --no-print-directory "${make_args[@]}" check-final-floorplan FLOW_WORK="$work/flow_$name" \
    FINAL_DB="$db" -o "$db" >"$work/$name.log" 2>&1
}

# Compare the verdict and message of a run with the expected ones
judge() {
  local verdict=$1 pattern=$2 name=$3 status=$4
  local log=$work/$name.log
  grep "^check_floorplan: utilization" "$log"
  if [ "$verdict" = pass ] && [ "$status" -eq 0 ] && grep -q "^check_floorplan: PASS utilization" "$log" &&
    grep -q "^check_floorplan: PASS$" "$log"; then
    echo "bad_utilization: $name passes as expected ($(grep -m1 "PASS utilization" "$log"))"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ "$status" -ne 0 ] && grep -q "FAIL utilization .*$pattern" "$log"; then
    echo "bad_utilization: $name fails as expected ($(grep -m1 "FAIL utilization .*$pattern" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_utilization: $name expected $verdict ($pattern), make gave status $status, see $log"
    failed=$((failed + 1))
  fi
}

expect() {
  check "$3" "$4"
  judge "$1" "$2" "$4" $?
}

# The database as given, judged by its own figure
check "$final" final
status=$?
figures=$(sed -n 's/^check_floorplan: utilization [0-9.]*% (cells \([0-9]*\) um2, macros \([0-9]*\) um2, L-shaped core \([0-9]*\) um2).*/\1 \2 \3/p' "$work/final.log")
if [ -z "$figures" ]; then
  echo "bad_utilization: no utilization figure in $work/final.log"
  echo "0 passed, 1 failed"
  exit 1
fi
read -r cells macros core <<<"$figures"
band=$(awk -v c="$cells" -v m="$macros" -v l="$core" \
  'BEGIN { u = sprintf("%.2f", 100 * (c + m) / l) + 0; print (u < 52.5 ? "below" : u >= 53.5 ? "at or above" : "inside") }')
if [ "$band" = inside ]; then
  judge pass "" final $status
else
  judge fail "is $band" final $status
fi

# Copies at 52%, 53% and 54%. Added cells are stacked at the core's
# southwest corner, since the check counts their area only. Removed cells
# are logic gates, so that the clock and scan paths that it traces stay.
cat >"$work/resize.tcl" <<'TCL'
read_db $::env(FINAL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set change $::env(CHANGE_AREA)

proc area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

if {$change > 0} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set core [$block getCoreArea]
  set count [expr {int(ceil($change / [area $master]))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master utilization_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts [format "added %d sg13g2_buf_16, %.0f um2" $count [expr {$count * [area $master]}]]
} else {
  set removed 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {$removed >= -$change} break
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(nand|nor|xor|xnor|a21oi|o21ai)} [$master getName]]} continue
    set removed [expr {$removed + [area $master]}]
    incr count
    odb::dbInst_destroy $inst
  }
  puts [format "removed %d logic gates, %.0f um2" $count $removed]
}
write_db $::env(RESIZED)
TCL

for target in 52 53 54; do
  change=$(awk -v t="$target" -v c="$cells" -v m="$macros" -v l="$core" 'BEGIN { printf "%.0f", t / 100 * l - c - m }')
  echo "bad_utilization: writing util_$target.odb, $change um2 of cells"
  FINAL=$final CHANGE_AREA=$change RESIZED=$PWD/$work/util_$target.odb nice openroad -no_init -exit "$work/resize.tcl" \
    >"$work/util_$target.resize.log" 2>&1 || echo "bad_utilization: could not write util_$target.odb (see $work/util_$target.resize.log)"
done

expect fail "is below" "$PWD/$work/util_52.odb" util_52
expect pass "" "$PWD/$work/util_53.odb" util_53
expect fail "is at or above" "$PWD/$work/util_54.odb" util_54

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
