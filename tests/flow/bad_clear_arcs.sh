#!/usr/bin/env bash
# Clear arc timing on bad inputs
#
# Usage: tests/flow/bad_clear_arcs.sh FINAL_DB [make arguments]
# Expects 'make clear-arc-timing' to pass on the final database, with the
# sign-off parasitics in signoff_rc beside it, and to fail on each copy with
# one reset fault, at the slow corner in func mode. Work goes under
# build/flowtest/clear_arcs.
set -u

final=$(realpath "${1:?usage: $0 FINAL_DB [make arguments]}")
shift
make_args=("$@")
rc_dir=$(dirname "$final")/signoff_rc
work=build/flowtest/clear_arcs
mkdir -p "$work"
passed=0
failed=0

if [ ! -s "$final" ] || [ ! -s "$rc_dir/slow.spef" ] || [ ! -s "$rc_dir/fast.spef" ]; then
  echo "bad_clear_arcs: no database at $final or no SPEF in $rc_dir"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bad_clear_arcs: breaking copies of $final"

# Run the check with the good database's parasitics, in which the nets
# that a fault adds have none. -o keeps make from rebuilding the database.
expect() {
  local verdict=$1 pattern=$2 db=$3 name=$4
  local log=$work/$name.log
  echo "bad_clear_arcs: $name"
  make --no-print-directory "${make_args[@]}" clear-arc-timing FLOW_WORK="$work/flow_$name" \
    FINAL_DB="$db" ROUTED_DIR="$rc_dir" CLEAR_ARC_CORNERS=slow CLEAR_ARC_SDCS=constraints/func.sdc \
    -o "$db" >"$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^clear_arc_timing: PASS" "$log"; then
    echo "bad_clear_arcs: $name passes as expected"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^clear_arc_timing: .*$pattern.*FAIL$" "$log"; then
    echo "bad_clear_arcs: $name fails as expected ($(grep -m1 "^clear_arc_timing: .*$pattern.*FAIL$" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_clear_arcs: $name expected $verdict ($pattern), make gave status $status, see $log"
    failed=$((failed + 1))
  fi
}

# Copies with one fault each. A chain of delay cells goes between the core
# reset net and the clear pin of the hit_valid flop, or of the coefficient
# store's SRAM enable flop, whose clear is tied off in the design.
cat >"$work/break.tcl" <<'TCL'
read_db $::env(FINAL)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# find the flop behind the hit_valid port and its reset net
set port_net [[$block findBTerm hit_valid] getNet]
set driver ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
while {$driver ne "" && [[$driver getMaster] findMTerm RESET_B] eq "NULL"} {
  set next ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} { set next [$source getInst] }
      }
    }
  }
  set driver $next
}
set valid_flop $driver
set core_reset [[$valid_flop findITerm RESET_B] getNet]
puts "hit_valid flop [$valid_flop getName], reset net [$core_reset getName]"

proc delay_pin {name iterm source stages} {
  global block delay_cell
  set net $source
  set box [$iterm getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell ${name}_delay_$stage]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_delay_net_$stage]
    [$cell findITerm X] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

switch $::env(FAULT) {
  late_valid_clear {
    delay_pin hit_valid_clear [$valid_flop findITerm RESET_B] $core_reset 12
    puts "twelve delay cells ahead of [$valid_flop getName]/RESET_B"
  }
  cleared_sram_enable {
    set enable [$block findInst {u_coef_store.sram_enable$_SDFF_PN0_}]
    if {$enable eq "NULL"} {
      puts "no coefficient store enable flop"
      exit 1
    }
    delay_pin sram_enable_clear [$enable findITerm RESET_B] $core_reset 12
    puts "[$enable getName]/RESET_B on the core reset through twelve delay cells"
  }
}
write_db $::env(BROKEN)
TCL

faults="late_valid_clear cleared_sram_enable"
for fault in $faults; do
  echo "bad_clear_arcs: writing $fault.odb"
  FINAL=$final FAULT=$fault BROKEN=$PWD/$work/$fault.odb nice openroad -no_init -exit "$work/break.tcl" >"$work/$fault.break.log" 2>&1 ||
    echo "bad_clear_arcs: could not write $fault.odb (see $work/$fault.break.log)"
  grep -h "^hit_valid flop\|delay cells\|no coefficient" "$work/$fault.break.log"
done

expect pass "" "$final" final
expect fail "setup port" "$PWD/$work/late_valid_clear.odb" late_valid_clear
expect fail "setup sram" "$PWD/$work/cleared_sram_enable.odb" cleared_sram_enable

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
