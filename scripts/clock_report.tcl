# Clock tree report
#
# Reads a database with a built tree and one mode's SDC, and gives each
# clock's insertion delay and skew over its register clock pins and its SRAM
# clock pins, and the worst slew at the pins of the tree, at the slow corner.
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

# Register skew targets at the slow corner, from the plan's clock tree section
set skew_targets [dict create clk_core 0.85]
# Mean register insertion of release 1.1.1 at the slow corner, extracted
# (runs/19), which the tree of release 1.2 is to come under, and the lead of
# the SRAM clock pins on the registers' mean that the plan gives (up to
# 0.5 ns, runs/08)
set mean_references [dict create clk_core 2.429]
set sram_lead_plan 0.5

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
      set target ""
      if {$kind eq "registers" && [dict exists $skew_targets $clock_name]} {
        set limit [dict get $skew_targets $clock_name]
        set target [format ", plan's target %.3f ns %s" $limit [expr {$skew <= $limit ? "met" : "missed"}]]
      }
      if {$kind eq "registers" && [dict exists $mean_references $clock_name]} {
        set reference [dict get $mean_references $clock_name]
        append target [format ", mean against release 1.1.1's %.3f ns: %+.3f ns" $reference \
          [expr {[dict get $means registers] - $reference}]]
      }
      if {$kind eq "macros" && [dict exists $means registers]} {
        set lead [expr {[dict get $means registers] - [dict get $means macros]}]
        append target [format ", SRAM lead on the registers' mean %.3f ns, plan's up to %.3f ns %s" $lead \
          $sram_lead_plan [expr {$lead <= $sram_lead_plan ? "kept" : "exceeded"}]]
      }
      puts [format "clock_report: %s %-8s %-9s %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns%s" \
        $corner $clock_name $kind [llength $values] [lindex $sorted 0] [lindex $sorted end] \
        [expr {$total / [llength $values]}] $skew $target]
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
