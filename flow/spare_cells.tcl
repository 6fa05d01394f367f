# Spare cell groups

source [file join [file dirname [info script]] outline.tcl]

namespace eval spares {
  # cells of one group, in the order they stand in the row
  variable kinds {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    ao21 sg13g2_a21o_1
    oai21 sg13g2_o21ai_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    buf4 sg13g2_buf_4
    flop sg13g2_sdfrbpq_1
  }
  variable tie_master sg13g2_tielo
  variable tie_fanout 8

  # group pitch along a line, and half the greatest spacing of lines in a band
  variable pitch_x 250.0
  variable reach 125.0
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spares::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cells: no master $name" }
  return $master
}

# Count the inputs that one group ties low
set group_inputs 0
set group_width 0
foreach {kind name} $spares::kinds {
  set master [spares::master $name]
  incr group_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr group_inputs }
  }
}
set tie [spares::master $spares::tie_master]
set tie_count [expr {($group_inputs + $spares::tie_fanout - 1) / $spares::tie_fanout}]
incr group_width [expr {$tie_count * [$tie getWidth]}]
puts [format "Spares: each group holds %d cells and %d ties for %d inputs, %.2f um wide" \
  [expr {[llength $spares::kinds] / 2}] $tie_count $group_inputs [expr {$group_width / double($dbu)}]]

# Collect row segments as {y x1 x2 row}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] $row]
}

# Find the row segment nearest to a point on a line with room for a whole
# group, clear of the groups already placed in the same row, and less than
# half a pitch along the line from the point.
set taken {}
proc spares::find_site {x y span search shift} {
  upvar segments segments taken taken
  set best {}
  set best_cost 1e18
  foreach segment $segments {
    lassign $segment row_y x1 x2 row
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $search} continue
    if {$x2 - $x1 < $span} continue
    set step [[$row getSite] getWidth]
    set left [expr {max($x1, min($x2 - $span, $x - $span / 2))}]
    set left [expr {$x1 + (($left - $x1) / $step) * $step}]
    set clear 1
    foreach other $taken {
      lassign $other other_y other_x1 other_x2
      if {$other_y == $row_y && $left < $other_x2 && $left + $span > $other_x1} { set clear 0 }
    }
    if {!$clear} continue
    if {abs($left + $span / 2 - $x) > $shift} continue
    set cost [expr {$dy + abs($left + $span / 2 - $x)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $row $left $row_y]
    }
  }
  return $best
}

# Lines of groups, by band of rows from the south: each macro row's gaps,
# and the channels between the rows, which get one line per 250 um of
# height
set pin_halo $outline::pin_halo
set side_halo $outline::side_halo
set bands [list \
  [list $outline::row1_y $outline::row1_top] \
  [list [expr {$outline::row1_top + $pin_halo}] [expr {$outline::row2_y - $pin_halo}]] \
  [list $outline::row2_y $outline::row2_top] \
  [list [expr {$outline::row2_top + $side_halo}] [expr {$outline::row3_y - $pin_halo}]] \
  [list $outline::row3_y [expr {$outline::row3_y + $outline::sram_2p_height}]] \
  [list [expr {$outline::row3_y + $outline::sram_2p_height + $side_halo}] [expr {$outline::row4_y - $side_halo}]] \
  [list $outline::row4_y $outline::row4_top] \
  [list [expr {$outline::row4_top + $pin_halo}] $outline::core_y1]]
set lines {}
foreach band $bands {
  lassign $band low high
  set count [expr {max(1, int(ceil(($high - $low) / (2.0 * $spares::reach))))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend lines [expr {round(($low + ($index + 0.5) * ($high - $low) / $count) * $dbu)}]
  }
}

# Spread groups evenly along each line, over the rows that the line
# crosses, with every other line offset by half a step
set pitch_x [expr {round($spares::pitch_x * $dbu)}]
set search [expr {round(20 * $dbu)}]
set groups {}

for {set line 0} {$line < [llength $lines]} {incr line} {
  set y [lindex $lines $line]
  set west 1e18
  set east -1e18
  foreach segment $segments {
    lassign $segment row_y x1 x2 row
    if {abs($row_y - $y) > $search} continue
    set west [expr {min($west, $x1)}]
    set east [expr {max($east, $x2)}]
  }
  if {$east < $west} continue
  set count [expr {max(1, round(($east - $west) / double($pitch_x)))}]
  set step [expr {($east - $west) / double($count)}]
  set odd [expr {$line % 2}]
  for {set column 0} {$column < $count + $odd} {incr column} {
    set x [expr {round($west + ($column + 0.5 - 0.5 * $odd) * $step)}]
    set site [spares::find_site $x $y $group_width $search [expr {round($step / 2)}]]
    if {$site eq ""} continue
    lassign $site row left row_y
    lappend taken [list $row_y $left [expr {$left + $group_width}]]

    # Create the group's cells side by side in the row
    set group [format "spare_g%02d" [llength $groups]]
    set orient [$row getOrient]
    set cursor $left
    set inputs {}
    foreach {kind name} $spares::kinds {
      set inst [odb::dbInst_create $block [spares::master $name] ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend inputs $iterm }
      }
    }

    # Tie every input low, at most tie_fanout inputs per tie cell
    for {set index 0} {$index < $tie_count} {incr index} {
      set inst [odb::dbInst_create $block $tie ${group}_tie_$index]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [$tie getWidth]
      set net [odb::dbNet_create $block ${group}_low_$index]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
      }
      foreach iterm [lrange $inputs [expr {$index * $spares::tie_fanout}] [expr {($index + 1) * $spares::tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
    lappend groups [list $group [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
  }
}

# Connect the supply pins now, since global_connect leaves a dont_touch
# instance alone
global_connect

# Keep the gates and ties as they are. The flops stay free of dont_touch,
# which would stop the tree builder.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} continue
  if {[[$inst getMaster] getName] eq [dict get $spares::kinds flop]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}

# List the groups, their area and the farthest row point from a group
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
foreach group $groups {
  puts [format "Spares: %s at (%.2f, %.2f)" {*}$group]
}
set core [$block getCoreArea]
set farthest 0.0
set farthest_at {}
set half [expr {$group_width / 2.0 / $dbu}]
foreach segment [lsort -integer -index 0 $segments] {
  lassign $segment row_y x1 x2 row

  # Sample every fifth row and every 20 um along it
  if {([$row getBBox] ne "") && (($row_y - [$core yMin]) / [[$row getSite] getHeight]) % 5 != 0} continue
  for {set x $x1} {$x <= $x2} {incr x [expr {20 * $dbu}]} {
    set nearest 1e9
    foreach group $groups {
      lassign $group name gx gy
      set dx [expr {max(0.0, abs($x / double($dbu) - ($gx + $half)) - $half)}]
      set dy [expr {abs($row_y / double($dbu) - $gy)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
    }
  }
}
puts [format "Spares: %d groups, %.0f um2, farthest row point %.1f um from a group at (%.1f, %.1f)" \
  [llength $groups] $area $farthest {*}$farthest_at]
