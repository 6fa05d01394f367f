# Hold and transition ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN_DB)] [file tail $::env(ECO_IN_SDC)]
set_propagated_clock [all_clocks]

# Estimate from placement every net that the ECO changes, and take the
# base's extracted parasitics for the rest. Estimates from global routes
# stop repair_design on the repaired base (RSZ-0074), whose global routes
# miss the pins of the base repair's own buffers.
global_route -start_incremental
read_spef -corner slow [file join $::env(EXTRACT_DIR) slow.spef]
read_spef -corner fast [file join $::env(EXTRACT_DIR) fast.spef]
est::set_parasitics_src placement

# Read the ECO constraints over the base's, after the parasitics, so the
# port budgets count from the mean clock arrival with the routed wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "eco: $stage, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations,\
    [sta::endpoint_violation_count min] hold endpoints short"
}
eco_report "before"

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

# Keep the tree's nets and the registers' sizes. The tree is frozen, and a
# register of another size would change the load on its leaf net. Marking
# the registers dont_touch would stop buffering at their data pins, so
# their cells are barred instead.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_dfrbp* */sg13g2_dlh* */sg13g2_dll* */sg13g2_lgcp* */sg13g2_slgcp*}]
puts "eco: [llength $clock_nets] clock nets kept as they are"

# Repair transition first. repair_design sizes a driver up before it buffers
# its net, and leaves the clock nets alone.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "after transition repair"

# Buffer at its driver each signal net that still misses, or comes within
# the slew margin of the limit. These are mostly registers, which keep their
# size, on long scan and data wires that repair_design takes for short ones.
# Without the margin, one such net routed to exactly 0.75 ns in the trial.
set slew_report $::env(REPORTS_DIR)/5_2_eco_transition.rpt
set_max_transition [expr {0.75 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $slew_report
set_max_transition 0.75 [current_design]
set stream [open $slew_report]
set missed [dict create]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
  dict set missed [get_full_name $net] $net
}
close $stream
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {name net} $missed {
  set driver [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  if {$driver eq "NULL" || $driver eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers} message]} {
    puts "eco: no buffer on $name: $message"
    continue
  }
  incr slew_buffers
}
puts "eco: $slew_buffers buffers at the drivers of [dict size $missed] nets that still missed"
eco_report "after driver buffers"

# Repair hold at both corners with the new uncertainty and a small margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_report "after hold repair"

# Repair setup at the slow corner only where it now fails
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" \
    -skip_buffer_removal
  eco_report "after setup repair"
} else {
  puts [format "eco: setup met at the slow corner (WNS %.3f ns), no setup repair" $setup_slack]
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# A diode at each SRAM pin that the repair put on a new net, such as an
# input behind a new hold buffer (flow/sram_diodes.tcl)
source [file join [file dirname [info script]] .. flow sram_diodes.tcl]
cutter_sram_diodes sram_diode_

# Legalize the new and resized cells around the others, which stay put
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Count the base's cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $added cells added, $resized resized, $moved of the base's cells moved"

# Take up the wires of each net whose pins changed, or whose cells changed
# master or place
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {![dict exists $masters_before $inst_name] ||
        [dict get $masters_before $inst_name] ne [[[$iterm getInst] getMaster] getName] ||
        [dict get $places_before $inst_name] ne [list [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
      set touched 1
    }
  }
  if {!$touched && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $pins]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_connect
global_route -end_incremental
eco_report "after, routed parasitics on unchanged nets"

# Name the transition and setup buffers as the ECO's. Hold buffers keep the
# resizer's holdN names, which the hold-buffer check looks for. The round on
# the routed ECO gives its own prefix, so that no name is taken twice.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] || [regexp {^hold[0-9]+$} $name]} continue
  $inst rename "$prefix$name"
  incr renamed
}
puts "eco: $renamed new cells renamed with the prefix $prefix"

write_sdc -no_timestamp $::env(ECO_OUT_SDC)
orfs_write_db $::env(ECO_OUT_DB)
