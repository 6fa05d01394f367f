# After the clock tree

# Read the constraints again with the tree built, so every port budget
# counts from the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(CUTTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at a clock's register clock pins, SRAMs left out. With both
# corners loaded the latest arrival is the slow corner's.
proc cutter_mean_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the register clock pins that the tree left on long trunk wires. A
# sink placed far from its cluster can hang on a trunk net that spans a
# millimetre, and its clock edge is then far slower than the 150 ps that the
# specification allows at typical. A buffer beside the pin takes the slow
# edge at its input instead.
# Routing lengthens these wires, so the threshold is 0.12 ns at the slow
# corner, about 90 ps at typical.
set sink_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[string match *u_macro* [get_full_name $pin]]} continue
  if {[get_property $pin slew_max] < 0.12} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pin \
    -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
    -buffer_name clk_sink_buffer_$sink_buffers -net_name clk_sink_net_$sink_buffers
  [$iterm getNet] setSigType CLOCK
  incr sink_buffers
}
estimate_parasitics -placement
puts "post_cts: $sink_buffers register clock pins buffered off trunk wires"

# Delay the clk_cfg tree to the mean arrival of clk_core. The tree builder
# balances each clock alone, and the clk_core tree, with its clock gates and
# SRAM branch, comes out about 0.9 ns later than the small clk_cfg tree. Left
# so, every clk_cfg to clk_core path misses hold by that much. The chain uses
# the tree's own buffer, so it scales with the tree across corners.
set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / $dbu - 20.0}]

set core_arrival [cutter_mean_arrival clk_core]
set cfg_arrival [cutter_mean_arrival clk_cfg]
puts [format "post_cts: mean register arrival clk_core %.3f ns, clk_cfg %.3f ns" $core_arrival $cfg_arrival]

set stage 0
while {$core_arrival - $cfg_arrival > 0.05 && $stage < 24} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk_cfg] \
    -location [list $port_x [expr {$port_y - 8.0 * $stage}]] \
    -buffer_name clk_cfg_delay_$stage -net_name clk_cfg_delay_net_$stage

  # Mark the new net a clock net. The tool appends a number to the names
  # given, so the buffer is found as the port net's only load.
  set first [[lindex [[$block findNet clk_cfg] getITerms] 0] getInst]
  [[$first findITerm X] getNet] setSigType CLOCK
  incr stage
  estimate_parasitics -placement
  set cfg_arrival [cutter_mean_arrival clk_cfg]
}
puts [format "post_cts: %d delay buffers on clk_cfg, mean register arrival now %.3f ns" $stage $cfg_arrival]

# Put the SRAM clock pins on an early branch. The tree builder pads each
# SRAM's branch with delay buffers up to the registers' mean arrival, which
# leaves the read path (5.6 ns clock to output) short and every address and
# data pin far inside the macro's 1.1 ns hold window. Take out the padding
# that serves only SRAM clock pins until they lead the registers by 0.5 ns.
set sram_lead 0.5
set sram_target [expr {$core_arrival - $sram_lead}]

# SRAM clock pins below a clock buffer, or "" where a register or a clock
# gate is below it too. The tree builder's dummy loads (clkload*) count as
# neither.
proc cutter_sram_cone {inst} {
  set pins {}
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    if {[string match clkload* [$cell getName]]} continue
    if {[string match *u_macro* [$cell getName]]} {
      lappend pins $load
    } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      set below [cutter_sram_cone $cell]
      if {$below eq ""} { return "" }
      lappend pins {*}$below
    } else {
      return ""
    }
  }
  return $pins
}

# Delay buffers that serve only SRAM clock pins, from the root down
set padding {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set cone [cutter_sram_cone $inst]
  if {$cone eq ""} continue
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend padding [list $depth [$inst getName] $cone]
}

# The timer's pin for each SRAM clock pin
set sram_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match *u_macro* [get_full_name $pin]]} {
    dict set sram_pins [sta::sta_to_db_pin $pin] $pin
  }
}

# Take off each buffer whose every SRAM pin is still more than a buffer's
# delay (about 0.1 ns at the slow corner) later than the target
set advance [dict create]
set removed {}
foreach entry [lsort -integer -index 0 $padding] {
  lassign $entry depth name cone
  set ok 1
  foreach iterm $cone {
    set pin [dict get $sram_pins $iterm]
    set done [expr {[dict exists $advance $iterm] ? [dict get $advance $iterm] : 0.0}]
    if {[get_property $pin arrival_max_rise] - $done - 0.1 < $sram_target} { set ok 0 }
  }
  if {!$ok} continue
  lappend removed $name
  foreach iterm $cone {
    set done [expr {[dict exists $advance $iterm] ? [dict get $advance $iterm] : 0.0}]
    dict set advance $iterm [expr {$done + 0.1}]
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
estimate_parasitics -placement
set macro_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match *u_macro* [get_full_name $pin]]} {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
}
set macro_arrivals [lsort -real $macro_arrivals]
puts [format "post_cts: %d delay buffers taken off the SRAM branch, SRAM clocks %.3f to %.3f ns against the registers' %.3f ns" \
  [llength $removed] [lindex $macro_arrivals 0] [lindex $macro_arrivals end] $core_arrival]

# Read the constraints once more, so the port budgets follow the new arrival
read_sdc $::env(CUTTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the placed tree
repair_timing_helper

# Legalize what repair moved or added
detailed_placement
check_placement -verbose
