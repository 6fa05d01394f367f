#!/usr/bin/env bash
# Spare cell check on bad inputs
#
# Usage: tests/flow/bad_spares.sh DATABASE [REFERENCE]
# Expects scripts/check_spares.tcl to pass on a database with spare cells
# against REFERENCE, where they were created (3_3_place_gp.odb beside the
# database unless given), and to fail on each broken copy, written under
# build/flowtest/spares.
set -u

database=${1:?usage: $0 DATABASE [REFERENCE]}
reference=${2:-$(dirname "$database")/3_3_place_gp.odb}
work=build/flowtest/spares
mkdir -p "$work"
passed=0
failed=0

for file in "$database" "$reference"; do
  if [ ! -s "$file" ]; then
    echo "bad_spares: no database at $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
database=$(realpath "$database")
reference=$(realpath "$reference")
echo "bad_spares: breaking copies of $database, reference $reference"

# Run the check and compare its verdict and message with the expected ones
expect() {
  local verdict=$1 pattern=$2 file=$3 name=$4 against=${5:-$reference}
  local log="$work/$name.log"
  CHECK_DB=$file CHECK_REF_DB=$against openroad -no_init -no_splash -exit scripts/check_spares.tcl >"$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "check_spares: PASS" "$log"; then
    echo "bad_spares: $name passes as expected ($(grep -m1 "check_spares: PASS" "$log"))"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "FAIL.*$pattern" "$log"; then
    echo "bad_spares: $name fails as expected ($(grep -m1 "FAIL.*$pattern" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_spares: $name expected $verdict ($pattern), see $log"
    failed=$((failed + 1))
  fi
}

# Write a copy of a database with one fault
cat >"$work/break.tcl" <<'TCL'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Pick a functional net with a driver and a load
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match spare_* [$net getName]]} continue
  set driven 0
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 }
    if {[$iterm isInputSignal]} { set loaded 1 }
  }
  if {$driven && $loaded} {
    set functional $net
    break
  }
}

switch $::env(FAULT) {
  removed {
    set inst [$block findInst spare_g00_xor2]
    set tie_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { lappend tie_nets [$iterm getNet] }
    }
    foreach net $tie_nets { $net setDoNotTouch 0 }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $tie_nets { $net setDoNotTouch 1 }
    puts "removed spare_g00_xor2"
  }
  moved {
    set inst [$block findInst spare_g01_nand2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setPlacementStatus FIRM
    puts "moved spare_g01_nand2 by one site to [$inst getLocation]"
  }
  output {
    set inst [$block findInst spare_g02_nand2]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $functional
    $inst setDoNotTouch 1
    puts "connected spare_g02_nand2/Y to [$functional getName]"
  }
  input {
    set iterm [[$block findInst spare_g03_flop] findITerm D]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $functional
    $tie_net setDoNotTouch 1
    puts "moved spare_g03_flop/D from [$tie_net getName] to [$functional getName]"
  }
  unfixed {
    [$block findInst spare_g04_buf4] setPlacementStatus PLACED
    puts "unfixed spare_g04_buf4"
  }
  touchable {
    [$block findInst spare_g05_tie_1] setDoNotTouch 0
    puts "cleared dont_touch on spare_g05_tie_1"
  }
  bare {
    set tie_nets {}
    foreach net [$block getNets] {
      if {[string match spare_g*_low_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
      }
    }
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach net $tie_nets { odb::dbNet_destroy $net }
    puts "removed every spare cell and tie net"
  }
}
write_db $::env(BROKEN)
TCL
break_copy() {
  local fault=$1 source=${2:-$database} out="$work/$1.odb"
  SOURCE=$source FAULT=$fault BROKEN=$out openroad -no_init -no_splash -exit "$work/break.tcl" >"$work/$fault.break.log" 2>&1 ||
    echo "bad_spares: could not write $fault.odb (see $work/$fault.break.log)" >&2
  echo "$out"
}

expect pass "" "$database" as_given
expect fail "spare_g00_xor2 is missing" "$(break_copy removed)" removed
expect fail "spare_g01_nand2 moved from" "$(break_copy moved)" moved_by_a_site
expect fail "spare_g02_nand2/Y drives " "$(break_copy output)" output_on_functional_net
expect fail "spare_g03_flop/D is on .*, not on a tie net of spare_g03" "$(break_copy input)" input_on_functional_net
expect fail "spare_g04_buf4 is PLACED, not fixed" "$(break_copy unfixed)" unfixed
expect fail "spare_g05_tie_1 has lost dont_touch" "$(break_copy touchable)" tie_without_dont_touch
expect fail "holds no spare cells" "$database" reference_without_spares "$(break_copy bare "$reference")"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
