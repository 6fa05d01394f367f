# Global route adjustments

# Keep Metal2 and Metal3 sparse for the detailed router, which crowding there
# slows most. They are set just before global routing, so placement is not
# spread by them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Buffer every switching port that repair left without one. Timing repair
# can take out the flow's port buffers, and the first layout had scan_in[6]
# and scan_in[7] wired straight to their first scan flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk_core clk_cfg}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue

  # Find the cells on the port's side: its loads, or its driver
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    lappend cells [$master getName]
  }

  # Skip an unread or tied port, and one that meets only buffers
  if {[llength $cells] == 0 || [lsearch -regexp $cells {^sg13g2_tie}] >= 0} continue
  if {[lsearch -not -regexp $cells {^sg13g2_(buf|dlygate)}] < 0} continue

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer_$safe -net_name port_net_$safe
  incr port_buffers
}
puts "global_route: $port_buffers port buffers added"

# Legalize and connect them
if {$port_buffers > 0} {
  detailed_placement
  global_connect
}

# Drive each SRAM output that reaches far from its pin through a buffer
# placed at the pin. The outputs are limited to 64 fF, and a routed wire of
# a few hundred microns to the logic exceeds that once it is extracted at
# the slow corner.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue

    # Find the farthest load
    set reach 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found x y
      if {!$found} continue
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach < 150 * $dbu} continue

    set safe [regsub -all {[^A-Za-z0-9_]} [$iterm getName] _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name sram_buffer_$safe -net_name sram_net_$safe
    incr sram_buffers
  }
}
puts "global_route: $sram_buffers SRAM outputs buffered at the pin"
if {$sram_buffers > 0} {
  detailed_placement
  global_connect
}

# An antenna diode at each SRAM input and at each gate that an SRAM drives
source [file join [file dirname [info script]] sram_diodes.tcl]
if {[cutter_sram_diodes sram_diode_] > 0} {
  detailed_placement
  global_connect
}
