# Nets that the fill keeps clear of

# Fill adds capacitance to the wires beside, above and below it. List every
# net with a pin within FILL_SLEW_MARGIN of the design's transition limit at
# the slow corner, and the nets of the tightest setup paths, so that the
# fill stage keeps its shapes away from them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_spef -corner slow [file join $::env(EXTRACT_DIR) slow.spef]

# Catch the design's transition limit as the constraints set it
rename set_max_transition sdc_set_max_transition
proc set_max_transition {value args} {
  if {$args eq [list [current_design]]} {
    set ::design_transition $value
  }
  sdc_set_max_transition $value {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::design_transition]} {
  puts "fill_nets: FAIL $::env(TIMING_SDC) sets no transition limit on the design"
  exit 1
}

# Tighten the limit by the margin and list the pins over it
# 0.30 by default: with a 0.15 margin no net was kept clear in the second
# full run of the release 1.2 tree, and one net at 0.918 ns without fill
# reached 1.291 ns with the fill extracted as grounded wires (runs/20). With
# 0.30, 52 nets were kept clear there and the fill timing passed.
if {[info exists ::env(FILL_SLEW_MARGIN)] && $::env(FILL_SLEW_MARGIN) ne ""} {
  set margin $::env(FILL_SLEW_MARGIN)
} else {
  set margin 0.30
}
set tightened [expr {(1.0 - $margin) * $::design_transition}]
sdc_set_max_transition $tightened [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]

set nets [dict create]
set pins 0
foreach line [split $report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] 1
    }
  } else {
    # take a port's net from the database, since the timer gives none
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "fill_nets: FAIL no pin or port $name"
      exit 1
    }
    dict set nets [[$bterm getNet] getName] 1
  }
  incr pins
}

puts [format "fill_nets: %d pins over %.3f ns (limit %.3f ns less %.0f%%) on %d nets" \
  $pins $tightened $::design_transition [expr {100 * $margin}] [dict size $nets]]

# Keep the nets that reach an output port clear too. Their load is the
# chip's, and in run 21 grounded fill took scan_out[7], which had been under
# the margin, to 0.753 ns against the ECO's 0.75 ns.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set name [[$bterm getNet] getName]
  if {![dict exists $nets $name]} { incr port_nets }
  dict set nets $name 1
}
puts "fill_nets: $port_nets more nets that reach an output port"

# Keep the nets into SRAM inputs clear as well. Those pins carry their own
# transition limits (0.476 to 0.6 ns), far below the design's, and in run 22
# grounded fill took the hit FIFO's A_DIN[23] to 0.616 ns against 0.595 ns.
set sram_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {![dict exists $nets $name]} { incr sram_nets }
    dict set nets $name 1
  }
}
puts "fill_nets: $sram_nets more nets into SRAM inputs"

# Keep the nets of the tightest setup paths clear too. Grounded fill took
# up to 0.144 ns off a path's setup slack at the slow corner (runs/22), and
# in run 23 it took the base's worst path from 0.071 to -0.040 ns. Every net
# on the worst path to each endpoint under 0.3 ns, about twice that loss,
# is listed.
set setup_limit 0.3
set setup_nets 0
set setup_paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $setup_limit]
foreach path $setup_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      set name [get_full_name $net]
      if {![dict exists $nets $name]} { incr setup_nets }
      dict set nets $name 1
    }
  }
}
puts [format "fill_nets: %d more nets on the paths to %d endpoints under %.3f ns of setup slack" \
  $setup_nets [llength $setup_paths] $setup_limit]

set handle [open $::env(FILL_NETS) w]
foreach net [lsort [dict keys $nets]] {
  puts $handle $net
}
close $handle
puts "fill_nets: [dict size $nets] nets written to $::env(FILL_NETS)"
