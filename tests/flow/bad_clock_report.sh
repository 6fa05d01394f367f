#!/usr/bin/env bash
# Clock report on bad inputs
#
# Usage: tests/flow/bad_clock_report.sh FINAL_DB [make arguments]
# Expects 'make clock-report' to pass on the final database, with the
# sign-off parasitics in signoff_rc beside it, and to fail on each copy with
# one clock fault, written under build/flowtest/clock_report.
set -u

final=$(realpath "${1:?usage: $0 FINAL_DB [make arguments]}")
shift
make_args=("$@")
rc_dir=$(dirname "$final")/signoff_rc
work=build/flowtest/clock_report
mkdir -p "$work"
passed=0
failed=0

if [ ! -s "$final" ] || [ ! -s "$rc_dir/slow.spef" ] || [ ! -s "$rc_dir/fast.spef" ]; then
  echo "bad_clock_report: no database at $final or no SPEF in $rc_dir"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bad_clock_report: breaking copies of $final"

# Run the report with the sign-off parasitics of the good database, in
# which the nets that a fault adds have none. -o keeps make from rebuilding
# the database that it is given.
expect() {
  local verdict=$1 pattern=$2 db=$3 name=$4
  local log=$work/$name.log
  echo "bad_clock_report: $name"
  make --no-print-directory "${make_args[@]}" clock-report FLOW_WORK="$work/flow_$name" \
    FINAL_DB="$db" ROUTED_DIR="$rc_dir" -o "$db" >"$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && [ "$(grep -c "^clock_report: PASS" "$log")" -eq 2 ]; then
    echo "bad_clock_report: $name passes as expected"
    grep "^clock_report: clk_core .*PASS" "$log" | awk '!seen[$0]++'
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^clock_report: clk_core $pattern.*FAIL" "$log" &&
    grep -q "^clock_report: FAIL" "$log"; then
    echo "bad_clock_report: $name fails as expected ($(grep -m1 "^clock_report: clk_core $pattern.*FAIL" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_clock_report: $name expected $verdict ($pattern), make gave status $status, see $log"
    failed=$((failed + 1))
  fi
}

# Copies with one fault each. A delay chain goes between a clock net and
# the pins that it fed; an early pin is moved onto the clk_core port's net,
# ahead of the whole tree.
cat >"$work/break.tcl" <<'TCL'
read_db $::env(FINAL)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set root [[$block findBTerm clk_core] getNet]

proc delay_pins {name iterms stages} {
  global block delay_cell
  set net [[lindex $iterms 0] getNet]
  set box [[lindex $iterms 0] getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell ${name}_delay_$stage]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_delay_net_$stage]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} { lappend sram_clocks $iterm }
  }
}

switch $::env(FAULT) {
  early_register {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $root
        puts "moved [$inst getName]/CLK onto [$root getName]"
        break
      }
    }
  }
  late_root {
    delay_pins clk_core_root [$root getITerms] 1
    puts "one delay cell between the clk_core port and the tree"
  }
  late_srams {
    set index 0
    foreach iterm $sram_clocks {
      delay_pins sram_clock_[incr index] [list $iterm] 2
    }
    puts "two delay cells ahead of each of [llength $sram_clocks] SRAM clock pins"
  }
  early_srams {
    foreach iterm $sram_clocks {
      $iterm disconnect
      $iterm connect $root
    }
    puts "moved [llength $sram_clocks] SRAM clock pins onto [$root getName]"
  }
  no_sram_clocks {
    foreach iterm $sram_clocks { $iterm disconnect }
    puts "disconnected [llength $sram_clocks] SRAM clock pins"
  }
}
write_db $::env(BROKEN)
TCL

faults="early_register late_root late_srams early_srams no_sram_clocks"
for fault in $faults; do
  echo "bad_clock_report: writing $fault.odb"
  FINAL=$final FAULT=$fault BROKEN=$PWD/$work/$fault.odb nice openroad -no_init -exit "$work/break.tcl" >"$work/$fault.break.log" 2>&1 ||
    echo "bad_clock_report: could not write $fault.odb (see $work/$fault.break.log)"
done

expect pass "" "$final" final
expect fail "register skew" "$PWD/$work/early_register.odb" early_register
expect fail "mean register insertion" "$PWD/$work/late_root.odb" late_root
expect fail "SRAM lead on the registers' mean -" "$PWD/$work/late_srams.odb" late_srams
expect fail "SRAM lead on the registers' mean [0-9]" "$PWD/$work/early_srams.odb" early_srams
expect fail "SRAM lead on the registers' mean missing" "$PWD/$work/no_sram_clocks.odb" no_sram_clocks

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
