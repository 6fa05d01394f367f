# Clock tree report
#
# Reads a database with a built tree and one mode's SDC, and gives each
# clock's insertion delay and skew over its register clock pins and its SRAM
# clock pins, and the worst slew at the pins of the tree, at the slow corner.
# Fails when clk_core misses its skew, insertion or SRAM lead target.
# Run in the flow's environment with CHECK_DB and CHECK_SDC, and optionally
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST (placement parasitics otherwise).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Use extracted parasitics where given
if {[info exists ::env(CHECK_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]
puts "clock_report: $mode on [file tail $::env(CHECK_DB)], $parasitics parasitics"

# Targets on clk_core at the slow corner: the plan's register skew, release
# 1.2's mean register insertion with extracted parasitics (runs/20), which
# no later tree may exceed, and the lead of the SRAM clock pins on the
# registers' mean that the plan gives (runs/08)
set target_clock clk_core
set skew_limit 0.85
set mean_limit 2.327
set lead_range {0.0 0.5}
set figures [dict create skew "" mean "" lead ""]

# Insertion delay and skew by clock and sink kind. Arrivals and slews are
# the latest over the corners loaded, which is the slow one.
set corner worst
foreach pass {1} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals [dict create registers {} macros {}]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set kind [expr {[string match *u_macro* [get_full_name $pin]] ? "macros" : "registers"}]
      dict lappend arrivals $kind [get_property $pin arrival_max_rise]
    }
    set means [dict create]
    dict for {kind values} $arrivals {
      if {[llength $values] == 0} continue
      set total 0.0
      foreach value $values { set total [expr {$total + $value}] }
      dict set means $kind [expr {$total / [llength $values]}]
    }
    dict for {kind values} $arrivals {
      if {[llength $values] == 0} continue
      set sorted [lsort -real $values]
      set total 0.0
      foreach value $values { set total [expr {$total + $value}] }
      set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
      set lead ""
      if {$kind eq "macros" && [dict exists $means registers]} {
        set lead [format ", SRAM lead on the registers' mean %.3f ns" \
          [expr {[dict get $means registers] - [dict get $means macros]}]]
      }
      puts [format "clock_report: %s %-8s %-9s %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns%s" \
        $corner $clock_name $kind [llength $values] [lindex $sorted 0] [lindex $sorted end] \
        [expr {$total / [llength $values]}] $skew $lead]
    }

    # Figures for the targets
    if {$clock_name ne $target_clock} continue
    if {[dict exists $means registers]} {
      set values [lsort -real [dict get $arrivals registers]]
      dict set figures skew [expr {[lindex $values end] - [lindex $values 0]}]
      dict set figures mean [dict get $means registers]
      if {[dict exists $means macros]} {
        dict set figures lead [expr {[dict get $means registers] - [dict get $means macros]}]
      }
    }
  }

  # Worst slew over the pins of every clock net
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  puts [format "clock_report: worst clock-tree pin slew %.3f ns at %s" $worst $worst_pin]
}

# Latency and skew of each clock at the slow and the fast corner
foreach corner {slow fast} {
  puts "clock_report: clock latency at the $corner corner"
  report_clock_latency -scenes $corner -digits 3
}

# Targets. Each figure is compared as printed, to 1 ps, so that a figure
# printed at its limit passes. A figure that could not be measured fails.
set failures 0
proc check_target {name figure low high} {
  global failures target_clock
  set limit [expr {$low eq "" ? [format "up to %.3f ns" $high] : [format "%.3f to %.3f ns" $low $high]}]
  if {$figure eq ""} {
    set shown "missing, no clock pins found"
    set verdict FAIL
  } else {
    set shown [format "%.3f ns" $figure]
    set value [format %.3f $figure]
    set inside [expr {$value <= [format %.3f $high] && ($low eq "" || $value >= [format %.3f $low])}]
    set verdict [expr {$inside ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} { incr failures }
  puts "clock_report: $target_clock $name $shown, limit $limit, $verdict"
}

check_target "register skew" [dict get $figures skew] "" $skew_limit
check_target "mean register insertion" [dict get $figures mean] "" $mean_limit
check_target "SRAM lead on the registers' mean" [dict get $figures lead] {*}$lead_range

if {$failures > 0} {
  puts "clock_report: FAIL ($failures of 3 targets)"
  exit 1
}
puts "clock_report: PASS"
