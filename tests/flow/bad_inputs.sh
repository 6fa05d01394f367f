#!/usr/bin/env bash
# Flow checks on bad inputs
#
# Breaks copies of the placed database and of the SDC under build/flowtest,
# and expects each check of 'make ci-flow' to fail on its copy. Run it from
# the repository root after 'make place' (FLOW_WORK and RTL_FILES pass on to
# make).
set -u

work=build/flowtest
mkdir -p "$work/constraints"
make_args=("$@")
passed=0
failed=0

placed=$(make -s --no-print-directory "${make_args[@]}" -f Makefile -f - print-place-db <<'MAKE'
print-place-db: ; @echo $(abspath $(PLACE_DB))
MAKE
)
if [ ! -f "$placed" ]; then
  echo "bad_inputs: no placed database at $placed; run make place first"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bad_inputs: breaking copies of $placed"

# Expect a make target to fail and to name the fault
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if make --no-print-directory "${make_args[@]}" "$@" >"$log" 2>&1; then
    echo "bad_inputs: $name passed, but should fail"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "bad_inputs: $name fails as expected: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "bad_inputs: $name failed without '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

# SDC whose hit_data outputs lose their delays
sed -e 's#get_ports {hit_data\* hit_valid}#get_ports hit_valid#' constraints/func_ports.sdc >"$work/constraints/no_hit_data.sdc"
sed -e "s#constraints/func_ports.sdc#$work/constraints/no_hit_data.sdc#" constraints/cutter_wdu.sdc >"$work/constraints/unconstrained.sdc"
expect_failure unconstrained_endpoint "unconstrained endpoints" check-constraints MODE_SDCS="$work/constraints/unconstrained.sdc"

# SDC with a misspelt port pattern
sed -e 's#get_ports adc_data\*#get_ports adc_dta*#' constraints/func_ports.sdc >"$work/constraints/misspelt_ports.sdc"
sed -e "s#constraints/func_ports.sdc#$work/constraints/misspelt_ports.sdc#" constraints/cutter_wdu.sdc >"$work/constraints/misspelt.sdc"
expect_failure empty_query "matches nothing" check-constraints MODE_SDCS="$work/constraints/misspelt.sdc"

# Databases with one fault each
cat >"$work/break.tcl" <<'TCL'
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
switch $::env(FAULT) {
  rotated {
    foreach inst [$block getInsts] {
      if {[string match *coef* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus LOCKED
      }
    }
  }
  unpowered {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
        break
      }
    }
  }
  misplaced {
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {[$die xMax] - 50 * $dbu}] [expr {[$die yMax] - 50 * $dbu}]
        puts "moved [$inst getName] into the notch"
        break
      }
    }
    set pin [lindex [[$block findBTerm adc_data\[0\]] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set pin_width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer Metal3] \
      [expr {[$die xMax] - $pin_width}] [expr {[$die yMax] / 4}] [$die xMax] [expr {[$die yMax] / 4 + $pin_width}]
    puts "moved adc_data\[0\] to the east edge"
  }
  unclocked {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "cut the clock of [$inst getName]"
        break
      }
    }
  }
}
write_db $::env(BROKEN)
TCL
for fault in rotated unpowered misplaced unclocked; do
  PLACED=$placed FAULT=$fault BROKEN=$work/$fault.odb openroad -no_init -exit "$work/break.tcl" >"$work/$fault.break.log" 2>&1 ||
    echo "bad_inputs: could not make $fault.odb (see $work/$fault.break.log)"
done

expect_failure rotated_macro "R90" check-macros CHECK_DB="$PWD/$work/rotated.odb"
expect_failure rotated_floorplan "R90" check-floorplan CHECK_DB="$PWD/$work/rotated.odb"
expect_failure unpowered_cell "is unconnected" check-supply CHECK_DB="$PWD/$work/unpowered.odb"
expect_failure cell_in_notch "in the notch" check-floorplan CHECK_DB="$PWD/$work/misplaced.odb"
expect_failure pin_on_east_edge "east edge" check-floorplan CHECK_DB="$PWD/$work/misplaced.odb"
expect_failure unclocked_flop "unclocked register/latch" check-constraints CHECK_DB="$PWD/$work/unclocked.odb" MODE_SDCS=constraints/func.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
