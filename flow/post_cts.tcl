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

# Clock power: take out the tree builder's dummy loads and size each leaf
# buffer for its load. The tree is built of sg13g2_buf_16 throughout, which
# balances it as the release did, but a leaf of eight clock pins needs far
# less: an sg13g2_buf_16 switches about 0.14 pJ a cycle inside itself and
# presents 17 fF to its parent, an sg13g2_buf_4 about 0.04 pJ and 3.7 fF.
# The dummy loads (clkload*) only add capacitance to leaf nets to even out
# their delays; every leaf is resized below anyway.
set dummy_loads 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
# Each leaf takes the smallest of sg13g2_buf_4, sg13g2_buf_8 and
# sg13g2_buf_16 whose slowest clock pin switches within 0.10 ns at the slow
# corner, about 65 ps at typical. A few clusters are spread over hundreds of
# microns where the tree builder put outlying sinks, and the leaves that
# drive clock gates and SRAM clock pins span the block: those keep a larger
# size.
set ::cutter_leaf_slew 0.10
proc cutter_worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
# Split every tree buffer that drives more than eight loads. With trunk
# segments of 700 um the tree builder gives some gated trees a first level
# of 16 branches, over the library's fanout limit of 8. Such a buffer's loads
# are sorted by x and cut into groups of at most eight, and each group after
# the first gets its own copy of the buffer on the same input net, placed at
# the group's centre, as the first group's buffer is. The copies drive their
# branches in parallel, so the tree keeps its depth.
set split_buffers 0
set split_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set input [[$inst findITerm A] getNet]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {$g == 0} {
      set buffer $inst
    } else {
      set name "[$inst getName]_split$g"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block "[$output getName]_split$g"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
      }
      incr split_copies
    }
    set cx 0.0; set cy 0.0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    }
    $buffer setLocation [expr {round($cx / [llength $members])}] [expr {round($cy / [llength $members])}]
    $buffer setPlacementStatus PLACED
  }
  incr split_buffers
}
global_connect
puts "post_cts: $split_buffers tree buffers over a fanout of 8 split, $split_copies copies added"

# Put each clock port's first buffer beside its pin. The repair before the
# tree places it along the port's net, and on the 53% outline clk_core's
# came under the coefficient store, 830 um from the pin. The port's
# sg13g2_buf_4 driver then drove a wire that routed around the SRAM, and
# every register arrived 0.2 ns later than in release 1.2.
set core [$block getCoreArea]
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "post_cts: %s's first buffer %s moved beside its pin, to (%.0f, %.0f)" $port [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Bring back each leaf buffer that the tree builder placed far from its
# sinks. Where a cluster's centre falls on an SRAM or a blockage, the
# builder puts the buffer on the nearest free site, which was the core's top
# row for the unfolder lane registers beside the notch: 250 um above its
# sinks and 1,000 um from its parent. Such a leaf goes to its sink nearest
# the parent, and the detailed placement below finds it a site there.
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getLocation] }
  }
  if {[llength $sinks] == 0} continue
  set cx 0.0; set cy 0.0
  foreach s $sinks { set cx [expr {$cx + [lindex $s 0]}]; set cy [expr {$cy + [lindex $s 1]}] }
  set cx [expr {$cx / [llength $sinks]}]; set cy [expr {$cy / [llength $sinks]}]
  lassign [$inst getLocation] x y
  if {abs($x - $cx) + abs($y - $cy) <= 100 * $dbu} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] px py
  set best ""
  foreach s $sinks {
    set d [expr {abs([lindex $s 0] - $px) + abs([lindex $s 1] - $py)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d {*}$s] }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
  incr leaves_moved
}
puts "post_cts: $leaves_moved leaf buffers moved to their sinks"

# The H-tree's last level (clkbuf_*__f_*) sits on the tap that the tree
# builder computed for its region, and for the registers beside the notch
# that tap lies 700 um south of them. Each such buffer whose leaves lie more
# than 200 um away goes to their centre, so that the long wire is driven
# into one buffer input and the leaves get a sharp edge.
set taps_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*__f_* [$inst getName]]} continue
  set points {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend points [[$iterm getInst] getLocation] }
  }
  if {[llength $points] == 0} continue
  set cx 0.0; set cy 0.0
  foreach point $points { set cx [expr {$cx + [lindex $point 0]}]; set cy [expr {$cy + [lindex $point 1]}] }
  set cx [expr {round($cx / [llength $points])}]; set cy [expr {round($cy / [llength $points])}]
  lassign [$inst getLocation] x y
  if {abs($x - $cx) + abs($y - $cy) <= 200 * $dbu} continue
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  incr taps_moved
}
puts "post_cts: $taps_moved last-level tree buffers moved to their leaves"

# Take the detours out of the H-tree's inner levels. The builder puts each
# level's buffer at the centre of its region, empty rows included, and on
# the 53% outline one such buffer sat in channel N's empty northwest corner,
# 450 um off the way from its parent to its children: its 60 registers came
# 0.5 ns later than the rest. A buffer whose parent-to-children route runs
# more than 250 um longer through it moves to the nearest point of the box
# between its parent and its children's centre. Deeper levels go first.
proc cutter_driver_location {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [[$other getInst] getLocation] }
  }
  return ""
}

set inner {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_0_} [$inst getName] -> level]} { lappend inner [list $level $inst] }
}
set detours_taken 0
foreach entry [lsort -integer -decreasing -index 0 $inner] {
  set inst [lindex $entry 1]
  set parent [cutter_driver_location [$inst findITerm A]]
  if {$parent eq ""} continue
  set count 0; set cx 0.0; set cy 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    incr count
  }
  if {$count == 0} continue
  set cx [expr {round($cx / $count)}]; set cy [expr {round($cy / $count)}]
  lassign $parent px py
  lassign [$inst getLocation] x y
  set detour [expr {abs($px - $x) + abs($py - $y) + abs($x - $cx) + abs($y - $cy) - abs($px - $cx) - abs($py - $cy)}]
  if {$detour <= 250 * $dbu} continue
  set nx [expr {min(max($x, min($px, $cx)), max($px, $cx))}]
  set ny [expr {min(max($y, min($py, $cy)), max($py, $cy))}]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  incr detours_taken
  puts [format "post_cts: %s moved from (%.0f, %.0f) to (%.0f, %.0f), %.0f um shorter" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}] \
    [expr {$detour / double($dbu)}]]
}
puts "post_cts: $detours_taken inner tree buffers moved off their detours"
estimate_parasitics -placement
set leaf_sizes [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set chosen ""
  foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {[[$inst getMaster] getName] ne $size} {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    set chosen $size
    if {[cutter_worst_load_slew $inst] <= $::cutter_leaf_slew} break
  }
  dict incr leaf_sizes $chosen
}
estimate_parasitics -placement
puts "post_cts: $dummy_loads dummy loads taken out, leaf buffers sized:\
  [join [lmap {m c} [lsort -stride 2 -index 0 $leaf_sizes] {format "%s %d" $m $c}] ", "]"

# Drive the large clock gates. An sg13g2_slgcp_1 has the drive of a small
# gate, and the tree builder puts a gated tree's root at the middle of its
# registers. The filter's lane gate drove two such roots, 200 and 400 um
# away, and took 0.6 ns, which made its branch the latest, and the builder
# delayed every other branch to match it. A clk_core gate with more than 64
# clock pins below it gets an sg13g2_buf_16 beside its output.
proc cutter_clock_pins_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set output [$cell findITerm X]
      if {$output eq "NULL"} { set output [$cell findITerm GCLK] }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match clkload* [$cell getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc cutter_clock_root {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [$net getName]
}
set gate_drivers 0
foreach gate [$block getInsts] {
  if {![string match *gcp* [[$gate getMaster] getName]]} continue
  if {[cutter_clock_root [$gate findITerm CLK]] ne "clk_core"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[llength [cutter_clock_pins_below $gated_net]] <= 64} continue
  lassign [$gate getLocation] gx gy
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$gated_net getName]] \
    -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] \
    -buffer_name clk_gate_drive_${gate_drivers} -net_name clk_gate_drive_net_${gate_drivers}
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK }
  }
  incr gate_drivers
}
estimate_parasitics -placement
puts "post_cts: $gate_drivers clock gate outputs buffered"

# Take out the padding that the slow gates caused. The builder's delay
# chains (delaybuf_*) at the top of each branch lose stages of about 0.1 ns
# while their registers' mean stays later than the mean of the registers
# that no delay stage serves.
proc cutter_has_delay_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match delaybuf_* [$cell getName]]} { return 1 }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}
proc cutter_register_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    if {[string match *u_macro* [[$iterm getInst] getName]]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}
set unpadded {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![cutter_has_delay_above [$iterm getNet]]} { lappend unpadded $iterm }
}
set unpadded_mean [cutter_register_mean $unpadded]
set trimmed {}
if {$unpadded_mean ne ""} {
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_clk_core [$inst getName]]} continue
    if {[cutter_has_delay_above [[$inst findITerm A] getNet]]} continue
    set chain [list $inst]
    while {1} {
      set loads {}
      foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    set mean [cutter_register_mean [cutter_clock_pins_below [[$inst findITerm A] getNet]]]
    if {$mean eq ""} continue
    set stages [expr {min([llength $chain], int(($mean - $unpadded_mean) / 0.1))}]
    if {$stages <= 0} continue
    foreach cell [lrange $chain 0 [expr {$stages - 1}]] { lappend trimmed [$cell getName] }
    puts [format "post_cts: %d of %d stages taken off the chain at %s, its registers' mean %.3f ns against %.3f ns" \
      $stages [llength $chain] [$inst getName] $mean $unpadded_mean]
  }
}
if {[llength $trimmed] > 0} {
  remove_buffers {*}$trimmed
}
estimate_parasitics -placement

# Delay the early clock gate branches. The tree builder balances a gated
# branch against the free ones only coarsely, and the filter's hold and lane
# gates come out earliest. Each clk_core gate whose earliest register
# arrives more than 0.05 ns before the free registers' first percentile gets
# sg13g2_buf_16 stages at its clock input, one at a time, until it is within
# 0.05 ns of that point, with eight stages at most. A stage that would make
# the branch's latest register later than the latest free register is left
# out: on the 53% outline the filter's lane branch spans 0.5 ns, and its
# fourth stage set the block's skew.
proc cutter_gate_arrivals {gate} {
  set values {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$cell findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} { lappend values [get_property $pin arrival_max_rise] }
      }
    }
  }
  return [lsort -real $values]
}
proc cutter_free_first_percentile {} {
  set values {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    # free: no clock gate above
    set gated 0
    set n $net
    while {[set d [$n getFirstOutput]] ne "NULL"} {
      set cell [$d getInst]
      if {[string match *gcp* [[$cell getMaster] getName]]} { set gated 1; break }
      set in [$cell findITerm A]
      if {$in eq "NULL"} break
      set n [$in getNet]
    }
    if {!$gated} { lappend values [get_property $pin arrival_max_rise] }
  }
  set values [lsort -real $values]
  return [list [lindex $values [expr {[llength $values] / 100}]] [lindex $values end]]
}
lassign [cutter_free_first_percentile] free_low free_high
set gate_stages 0
foreach gate [$block getInsts] {
  if {![string match *gcp* [[$gate getMaster] getName]]} continue
  # clk_core's gates only; the register banks' gates are clk_cfg's
  if {[cutter_clock_root [$gate findITerm CLK]] ne "clk_core"} continue
  set arrivals [cutter_gate_arrivals $gate]
  if {[llength $arrivals] == 0} continue
  set stage 0
  set step 0.10
  while {[lindex $arrivals 0] < $free_low - 0.05 && $stage < 8} {
    if {[lindex $arrivals end] + $step > $free_high} break
    set before [lindex $arrivals 0]
    lassign [$gate getLocation] gx gy
    set clock_net [[$gate findITerm CLK] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$clock_net getName]] \
      -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu) - 4.0 * $stage}]] \
      -buffer_name clk_gate_delay_${gate_stages} -net_name clk_gate_delay_net_${gate_stages}
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr stage
    incr gate_stages
    estimate_parasitics -placement
    set arrivals [cutter_gate_arrivals $gate]
    set step [expr {[lindex $arrivals 0] - $before}]
  }
  if {$stage} {
    puts [format "post_cts: %d stages before %s, earliest register now %.3f ns against %.3f ns" $stage [$gate getName] [lindex $arrivals 0] $free_low]
  }
}
puts [format "post_cts: %d clock gate delay stages, free registers' first percentile %.3f ns, latest %.3f ns" \
  $gate_stages $free_low $free_high]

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
