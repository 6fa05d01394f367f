# Repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPAIR_IN_DB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Estimate from global routes every net that the repair changes, and take
# the extracted parasitics for the rest. Without an estimate source, the
# resizer times changed nets without wires, and the first trial left slews
# of 1.55 ns after the new wires were routed.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow [file join $::env(EXTRACT_DIR) slow.spef]
read_spef -corner fast [file join $::env(EXTRACT_DIR) fast.spef]

# Read the constraints again, so the port budgets count from the mean clock
# arrival with the routed wires, as sign-off takes them
set ::clock_tree_built 1
read_sdc $::env(CUTTER_SDC)
set_propagated_clock [all_clocks]

proc cutter_repair_report {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route_repair: %s, %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "route_repair: $stage, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
}
cutter_repair_report "before repair"

# Note each cell's master and place, and each routed net's pins
set block [ord::get_db_block]
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair slew and load, then setup by sizing before buffering, then hold.
# The clock nets are left alone.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
# Upsize the drivers that repair_design leaves near or over their limits.
# On some routed nets it neither resizes nor rebuffers (run 13), so each
# driver of a pin within the margin of its slew limit steps up one drive.
# An SRAM output over its load limit, and a driver with no stronger cell in
# the library, gets a buffer at its pin instead. In run 21 an sg13g2_xnor2_1
# beside the notch was left driving 390 um of wire at 1.35 ns.
proc cutter_stronger {master} {
  set steps {buf_1 buf_4 buf_2 buf_8 buf_4 buf_16 buf_8 buf_16 inv_1 inv_4 inv_2 inv_8
    inv_4 inv_16 inv_8 inv_16}
  regexp {^sg13g2_(.*)$} $master -> base
  if {[dict exists $steps $base]} { return sg13g2_[dict get $steps $base] }
  if {[regexp {^(.*)_1$} $base -> family] && [get_lib_cells -quiet */sg13g2_${family}_2] ne ""} {
    return sg13g2_${family}_2
  }
  return ""
}

set slew_limit 1.2
set_max_transition [expr {$slew_limit * (1.0 - $::env(ROUTE_REPAIR_SLEW_MARGIN) / 100.0)}] [current_design]
set report [file join $::env(REPORTS_DIR) route_repair_slew.rpt]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
set_max_transition $slew_limit [current_design]
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

proc cutter_buffer_at_pin {driver net prefix} {
  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set safe [regsub -all {[^A-Za-z0-9_]} [$iterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${prefix}_buffer_$safe -net_name ${prefix}_net_$safe
}

set upsized 0
set sram_buffers 0
set driver_buffers 0
set done [dict create]
foreach line $lines {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq "" || [dict exists $done [get_full_name $driver]]} continue
  dict set done [get_full_name $driver] 1
  set inst [get_cells -of_objects $driver]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {[[$db_inst getMaster] isBlock]} {
    cutter_buffer_at_pin $driver $net sram
    incr sram_buffers
  } elseif {![$db_inst isDoNotTouch] &&
            [[[sta::sta_to_db_pin $driver] getNet] getSigType] ne "CLOCK"} {
    set stronger [cutter_stronger [[$db_inst getMaster] getName]]
    if {$stronger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      incr upsized
    } else {
      cutter_buffer_at_pin $driver $net driver
      incr driver_buffers
    }
  }
}
puts "route_repair: $upsized drivers upsized, $driver_buffers drivers and $sram_buffers SRAM outputs buffered at the pin"

repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100 \
  -sequence "unbuffer,sizeup,swap,buffer,clone"
# Aim hold 0.04 ns above the margin. The changed nets are timed on global
# route estimates, and after rerouting an SRAM address pin lost 0.043 ns of
# the 0.04 ns margin in the third trial (run 13).
repair_timing -hold -hold_margin [expr {$::env(ROUTE_REPAIR_HOLD_MARGIN) + 0.04}]
cutter_repair_report "after repair, routed parasitics on unchanged nets"
report_check_types -max_slew -max_capacitance -violators -digits 3

# A diode at each SRAM pin that the repair put on a new net, such as an
# input behind a new hold buffer
source [file join [file dirname [info script]] sram_diodes.tcl]
cutter_sram_diodes sram_diode_

# Legalize the new and resized cells around the others, which stay put
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
puts "route_repair: $changed cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Take up the wires of each net whose pins changed, or whose cells changed
# master or place
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {![dict exists $masters_before $inst_name] ||
        [dict get $masters_before $inst_name] ne [[$inst getMaster] getName] ||
        [dict get $places_before $inst_name] ne [list [$inst getLocation] [$inst getOrient]]} {
      set touched 1
    }
  }
  if {!$touched && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $pins]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route_repair: $rerouted nets to route again"
global_connect
global_route -end_incremental

orfs_write_db $::env(REPAIR_OUT_DB)
