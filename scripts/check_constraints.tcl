# Constraint coverage check
#
# Reads CHECK_SDC on CHECK_DB and fails on an object query that matches
# nothing or on an endpoint, register or clock that the SDC leaves untimed.
# Seen to fail on a copy of the flow SDC without the hit_data output delays,
# on one that names adc_dta*, and on a copy of the placed database with the
# clock of one functional flop cut (tests/flow/bad_inputs.sh).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set sdc $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_constraints: FAIL $message"
}

# Record every query in the SDC that comes back empty
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

puts "check_constraints: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}

foreach query $empty_queries {
  fail "$sdc: '$query' matches nothing"
}

# Let check_setup list what is untimed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set report [sta::redirect_string_end]

# Set aside the spare flops, whose clock is tied low. A warning passes only
# when it is an unclocked register or unconstrained endpoint warning and
# every line below it names a spare flop, as many as it counts.
set spare_flops [dict create]
set header ""
proc close_warning {} {
  global header listed spares others
  if {$header eq ""} return
  if {$others ne "" || $listed != $spares} {
    fail "check_setup: $header"
  }
  foreach line $others {
    fail "check_setup: $line"
  }
  set header ""
}

foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count subject]} {
    close_warning
    if {[regexp {^(unclocked register/latch pins?|unconstrained endpoints?)$} $subject]} {
      set header $line
      set listed $count
      set spares 0
      set others {}
    } else {
      fail "check_setup: $line"
    }
    continue
  }
  if {$header ne "" && [regexp {^(spare_g[0-9]+_flop)(/[A-Za-z0-9_]+)?$} $line -> flop]} {
    set inst [[ord::get_db_block] findInst $flop]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set spare_flops $flop 1
      incr spares
      continue
    }
  }
  if {$header ne ""} {
    lappend others $line
  } else {
    fail "check_setup: $line"
  }
}
close_warning
puts "check_constraints: [dict size $spare_flops] spare flops exempted: clock tied low, kept for metal-only fixes"

puts "check_constraints: [llength $empty_queries] empty queries, [llength [all_clocks]] clocks"
if {$failures > 0} {
  puts "check_constraints: $sdc FAIL ($failures)"
  exit 1
}
puts "check_constraints: $sdc PASS"
