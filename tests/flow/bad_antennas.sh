#!/usr/bin/env bash
# Antenna check on bad inputs
#
# Usage: tests/flow/bad_antennas.sh
# Writes the small cases of tests/cases/antenna_cases.py under
# build/flowtest/antennas and expects scripts/check_antennas.py to pass on
# the clean one and on one within the standing band, and to fail on a long
# wire without a diode and on one whose diode joins only through Metal2.
set -u

work=build/flowtest/antennas
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! klayout -zz -r tests/cases/antenna_cases.py -rd out="$work" > "$work/cases.log" 2>&1; then
  echo "bad_antennas: the cases were not written, see $work/cases.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check and compare its verdict and a line of its output
expect() {
  local verdict=$1 pattern=$2 name=$3
  local log="$work/$name.log"
  klayout -zz -r scripts/check_antennas.py -rd gds="$work/$name.gds" -rd out="$work/$name" \
    -rd threads=1 -rd timeout=600 > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^check_antennas: PASS" "$log" \
      && grep -q "$pattern" "$log"; then
    echo "bad_antennas: $name passes as expected ($(grep -m1 "$pattern" "$log"))"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "FAIL.*$pattern" "$log"; then
    echo "bad_antennas: $name fails as expected ($(grep -m1 "FAIL.*$pattern" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_antennas: $name expected $verdict ($pattern), see $log"
    failed=$((failed + 1))
  fi
}

expect pass "0 items on 0 gates" clean
expect fail "ratio 30[0-9].[0-9] on Metal1 .*from Metal1 up" long
expect pass "standing, up to 220: cumulative metal ratio 20[0-9]" standing
expect fail "ratio 30[0-9].[0-9] on Metal1 .*from Metal1 up" late_diode

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
