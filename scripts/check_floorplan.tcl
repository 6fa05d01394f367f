# Floorplan and scan check
#
# Holds the placed database and the flow's settings to the floorplan and scan
# targets: utilization over the L-shaped core, the notch, macro rows, halos
# and orientation, pin sides, routing and supply layers, and scan chains.
# A final database (CHECK_ROUTED=1) is also held to a utilization band.
# Seen to fail on a copy of the placed database with u_coef turned R90, a
# cell moved into the notch and a pin moved to the east edge
# (tests/flow/bad_inputs.sh), and on final databases with cells added or
# removed (tests/flow/bad_utilization.sh).

source [file join [file dirname [info script]] .. flow outline.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} { puts "check_floorplan: FAIL $message" }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# A cell counts as inside an area when its centre is, since global placement
# is not legalized yet.
proc inside {x y x1 y1 x2 y2} {
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set utilization_target 53.0
set utilization_band {52.5 53.5}
set supply_layer TopMetal1
set width [expr {round($outline::width * $dbu)}]
set height [expr {round($outline::height * $dbu)}]
set keepout [list [expr {round($outline::keepout_x * $dbu)}] [expr {round($outline::keepout_y * $dbu)}] $width $height]
set notch [list [expr {round($outline::notch_x * $dbu)}] [expr {round($outline::notch_y * $dbu)}] $width $height]

# Outline against the plan
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $width || [$die yMax] != $height} {
  fail "die is not the planned $outline::width x $outline::height um"
}

# Macros: planned slot, orientation, pin edge and halo
set halos {}
set macro_area 0.0
foreach slot $outline::macros {
  lassign $slot slot_name pattern kind x y orient
  set master [dict get $outline::masters $kind]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "slot $slot_name matches [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$slot_name [$inst getName] is [$inst getOrient], planned $orient"
  }
  if {abs([um [$box xMin]] - $x) > 0.5 || abs([um [$box yMin]] - $y) > 0.5} {
    fail [format "%s is at (%.2f, %.2f), planned (%.2f, %.2f)" $slot_name [um [$box xMin]] [um [$box yMin]] $x $y]
  }

  # Signal pins must sit on the edge that faces the channel
  set pin_edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
  set strays 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {abs(([$pin yMin] + [$pin yMax]) / 2 - $pin_edge) > $dbu} { incr strays }
  }
  if {$strays > 0} {
    fail "$slot_name has $strays signal pins away from the edge that faces its channel"
  }

  set south [expr {round(($orient eq "R0" ? $outline::pin_halo : $outline::side_halo) * $dbu)}]
  set north [expr {round(($orient eq "R0" ? $outline::side_halo : $outline::pin_halo) * $dbu)}]
  set side [expr {round($outline::side_halo * $dbu)}]
  lappend halos [list $slot_name [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $north}]]
}

# Every macro R0 or MX, so that the Metal5 straps cross its Metal4 supply pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] is [$inst getOrient], not R0 or MX"
  }
}

# Cells: area, notch and halos. Global placement pulls tie cells and
# buffers onto the SRAM pins, inside the halos, and legalization moves them
# out, so they are counted here but not failed.
set cell_area 0.0
set in_notch 0
set in_halo 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[inside $x $y {*}$notch]} {
    incr in_notch
    if {$in_notch <= 3} { fail "[$inst getName] is placed in the notch" }
  }
  foreach halo $halos {
    if {[inside $x $y {*}[lrange $halo 1 4]]} { incr in_halo }
  }
}
if {$in_notch > 3} { fail "$in_notch cells in the notch in all" }
puts "check_floorplan: $in_halo cells still overlap macro halos before legalization"

# Halos and the notch: no rows, and a placement blockage over each
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area [list [list notch {*}$keepout] {*}$halos] {
  lassign $area name x1 y1 x2 y2
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { set covered 1 }
  }
  if {!$covered} { fail "no placement blockage covers the $name keep-out" }
}

# Rows: none in the notch or a halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps $box {*}$keepout]} { fail "row [$row getName] runs into the notch" }
  foreach halo $halos {
    if {[overlaps $box {*}[lrange $halo 1 4]]} { fail "row [$row getName] runs into the halo of [lindex $halo 0]" }
  }
}

# Utilization over the L-shaped core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set notch_x1 [expr {max([$core xMin], [lindex $keepout 0])}]
set notch_y1 [expr {max([$core yMin], [lindex $keepout 1])}]
set notch_area [expr {max(0, [um [expr {[$core xMax] - $notch_x1}]]) * max(0, [um [expr {[$core yMax] - $notch_y1}]])}]
set l_area [expr {$core_area - $notch_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, macros %.0f um2, L-shaped core %.0f um2), target %.0f%%" \
  $utilization $cell_area $macro_area $l_area $utilization_target]
if {$utilization > $utilization_target && !$routed} {
  fail [format "utilization %.1f%% is over the %.0f%% target" $utilization $utilization_target]
}

# The final layout must come out at 53% to the whole percent. The figure is
# compared as printed, to 0.01%.
if {$routed} {
  lassign $utilization_band low high
  set shown [format %.2f $utilization]
  set band "the band of $low% up to but not including $high%"
  if {$shown < $low} {
    fail "utilization $shown% is below $band"
  } elseif {$shown >= $high} {
    fail "utilization $shown% is at or above $band"
  } else {
    puts "check_floorplan: PASS utilization $shown% is inside $band"
  }
}

# Pins: every group on its own stretch of edge, none on the notch or east edges
set port_sides {}
dict for {group range} $outline::pin_ranges {
  foreach pattern [dict get $outline::pin_groups $group] {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { dict set port_sides [$bterm getName] [list $group {*}$range] }
    }
  }
}
set tolerance $dbu
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set kind [$bterm getSigType]
  if {$kind in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} {
    fail "pin $name is not placed"
    continue
  }
  incr placed_pins
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= $tolerance} {
    set edge left
    set along $y
  } elseif {[$box xMax] >= $width - $tolerance} {
    set edge right
    set along $y
  } elseif {[$box yMin] <= $tolerance} {
    set edge bottom
    set along $x
  } elseif {[$box yMax] >= $height - $tolerance} {
    set edge top
    set along $x
  } else {
    fail "pin $name is not on the die edge"
    continue
  }
  if {$edge eq "right"} {
    fail "pin $name is on the east edge"
  }
  if {$edge eq "top" && $along > [lindex $notch 0]} {
    fail "pin $name is on the notch edge"
  }
  if {![dict exists $port_sides $name]} {
    fail "pin $name belongs to no group"
    continue
  }
  lassign [dict get $port_sides $name] group side start end
  if {$edge ne $side || [um $along] < $start - 1.0 || [um $along] > $end + 1.0} {
    fail [format "pin %s (%s) is on the %s edge at %.1f um, planned %s %.1f to %.1f um" $name $group $edge [um $along] $side $start $end]
  }
}
puts "check_floorplan: $placed_pins signal pins placed"

# Routing layers in the flow's settings
foreach {variable expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![info exists ::env($variable)] || $::env($variable) ne $expected} {
    fail "$variable is not $expected"
  }
}

# Grid on Metal1, Metal5 and TopMetal1 only, nothing in the notch, nothing
# on TopMetal2. Signal nets carry no routing yet.
set grid_layers {Metal1 Metal5 TopMetal1}
set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box {*}$notch]} {
          fail "[$net getName] grid shape in the notch at ([um [$box xMin]], [um [$box yMin]])"
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getTopLayer] getName] eq "TopMetal2"} { fail "[$net getName] via reaches TopMetal2" }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          fail "[$net getName] grid shape on $layer"
        }
      }
    }
    continue
  }
  if {[$net getWire] ne "NULL"} { incr signal_wires }
}
# A routed database is read only at the final stage, where the notch and
# layers of its wires are checked on the GDS by check_final_layout.py.
if {$signal_wires > 0 && !$routed} {
  fail "$signal_wires nets carry routing, and this check reads placed databases only"
}
puts "check_floorplan: $signal_wires routed signal nets"

# Routing obstructions over the notch on every metal
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] &&
      [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $blocked} { fail "no $layer obstruction over the notch" }
}

# Scan chains, once the flow stitches them
set expected_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 0}]
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_g[0-9]+_flop$} [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend scan_flops $inst
}
puts "check_floorplan: [llength $scan_flops] scan flops, and $spare_flops spare flops outside the chains\
  (clock, scan inputs and reset tied low, kept for metal-only fixes)"
if {[llength $scan_flops] == 0} {
  fail "no sg13g2_sdfrbpq scan flops"
}

# Follow a net forward through buffers and inverters to its scan-path loads
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend loads [$bterm getName] }
  }
  return $loads
}

# Trace a clock pin back through buffers, inverters and gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next NULL
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  return ""
}

# Trace a scan input back through buffers to the flop or port behind it
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set stitched 0
foreach inst $scan_flops {
  if {[scan_source [$inst findITerm SCD]] ne $inst} { incr stitched }
}

if {$expected_chains == 0} {
  if {$stitched > 0} {
    fail "$stitched scan flops are stitched, but SCAN_CHAINS is 0"
  } else {
    puts "check_floorplan: SKIP scan chains, not stitched yet (SCAN_CHAINS is 0); this fails once SCAN_CHAINS is set"
  }
} else {
  set seen 0
  set domains {}
  for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is missing or drives nothing"
      continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set clocks {}
    while {[llength $loads] == 1 && [string match "scan_out*" [lindex $loads 0]] == 0} {
      set flop [lindex $loads 0]
      incr length
      dict set clocks [clock_source [$flop findITerm CLK]] 1
      set loads [scan_loads [[$flop findITerm Q] getNet]]
      if {$length > [llength $scan_flops]} { break }
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends at '$loads' after $length flops, not at scan_out\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
      fail "chain $chain crosses clocks: [dict keys $clocks]"
    }
    lappend domains [lindex [dict keys $clocks] 0]
    incr seen $length
    puts "check_floorplan: chain $chain, $length flops on [dict keys $clocks]"
  }
  if {$seen != [llength $scan_flops]} {
    fail "chains hold $seen of [llength $scan_flops] scan flops"
  }
  set core_chains [llength [lsearch -all -exact $domains clk_core]]
  set cfg_chains [llength [lsearch -all -exact $domains clk_cfg]]
  if {$core_chains != $expected_chains - 1 || $cfg_chains != 1} {
    fail "$core_chains chains on clk_core and $cfg_chains on clk_cfg, planned [expr {$expected_chains - 1}] and 1"
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
