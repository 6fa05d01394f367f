# ECO change count
#
# Seen to fail with the moved limit lowered to 0.01% (ECO_MOVED_PCT=0.01),
# with the hold cap lowered to 0.1% (HOLD_CAP_PCT=0.1), and on a copy of the
# ECO database with one SRAM moved by 2 um.

set added_limit [expr {[info exists ::env(ECO_CHANGED_PCT)] ? $::env(ECO_CHANGED_PCT) : 3.0}]
set moved_limit [expr {[info exists ::env(ECO_MOVED_PCT)] ? $::env(ECO_MOVED_PCT) : 2.0}]
set hold_cap [expr {[info exists ::env(HOLD_CAP_PCT)] ? $::env(HOLD_CAP_PCT) : 8.0}]

# Placed standard cells, without macros, fill, taps or antenna diodes
proc eco_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} { return 0 }
  return [expr {![string match sg13g2_antenna* [$master getName]] && ![string match sg13g2_fill* [$master getName]]}]
}

proc eco_area {master} {
  set dbu [[$master getDb] getDbuPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Read both databases
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
puts "eco_count: base [file tail $::env(ECO_BASE_DB)], ECO [file tail $::env(ECO_DB)]"

# Note the base's cells and its hold buffers
set base_cells [dict create]
set base_hold_area 0.0
set base_hold_count 0
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {![eco_counted $inst]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set base_hold_area [expr {$base_hold_area + [eco_area [$inst getMaster]]}]
    incr base_hold_count
  }
}
set base_count [dict size $base_cells]
if {$base_count == 0} {
  puts "eco_count: FAIL no standard cells in [file tail $::env(ECO_BASE_DB)]"
  exit 1
}

# Compare the ECO's cells with them. Every buffer or delay cell that the ECO
# added counts as a hold cell, whatever its name, so transition buffers are
# counted there too.
set added 0
set resized 0
set moved 0
set moved_names {}
set seen [dict create]
set eco_hold_area 0.0
set eco_hold_count 0
set cell_area 0.0
foreach inst [[[$eco_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [eco_area $master]}]
  }
  if {![eco_counted $inst]} continue
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      set eco_hold_area [expr {$eco_hold_area + [eco_area $master]}]
      incr eco_hold_count
    }
    continue
  }
  dict set seen $name 1
  lassign [dict get $base_cells $name] base_master base_location base_orient
  if {$base_master ne [$master getName]} {
    incr resized
  }
  if {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]} {
    incr moved
    lappend moved_names $name
  }
}
set removed [expr {$base_count - [dict size $seen]}]
set removed_names {}
dict for {name entry} $base_cells {
  if {![dict exists $seen $name]} {
    lappend removed_names $name
  }
}

# List the moved and removed cells, for the sign-off's frozen placement
if {[info exists ::env(ECO_LIST)]} {
  set stream [open $::env(ECO_LIST) w]
  foreach name [lsort $moved_names] {
    puts $stream "moved $name"
  }
  foreach name [lsort $removed_names] {
    puts $stream "removed $name"
  }
  close $stream
  puts "eco_count: moved and removed cells listed in $::env(ECO_LIST)"
}

# Judge the counts against the budgets
set status 0
set changed [expr {$added + $resized + $removed}]
set changed_pct [expr {100.0 * $changed / $base_count}]
set moved_pct [expr {100.0 * $moved / $base_count}]
puts "eco_count: basis $base_count placed standard cells of the base, without macros, fill, taps or antenna diodes"
puts [format "eco_count: %d added, %d resized, %d removed, %.2f%% of the basis (limit %.2f%%)" \
  $added $resized $removed $changed_pct $added_limit]
if {$changed_pct > $added_limit} {
  puts "eco_count: FAIL too many cells added, resized or removed"
  set status 1
}
puts [format "eco_count: %d moved, %.2f%% of the basis (limit %.2f%%)" $moved $moved_pct $moved_limit]
if {$moved_pct > $moved_limit} {
  puts "eco_count: FAIL too many cells moved"
  set status 1
}

# Hold the macros to their base places
set base_macros [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set base_macros [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
set macros_moved 0
foreach inst [[[$eco_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $base_macros $name] ||
      [dict get $base_macros $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco_count: macro $name moved"
    incr macros_moved
  }
}
puts "eco_count: [dict size $base_macros] macros, $macros_moved moved"
if {$macros_moved > 0 || [dict size $base_macros] == 0} {
  puts "eco_count: FAIL macros must keep their base places"
  set status 1
}

# Judge the hold cells against the cell area of the ECO, fill left out
set hold_pct [expr {100.0 * ($base_hold_area + $eco_hold_area) / $cell_area}]
puts [format "eco_count: %d hold buffers of the base (%.0f um2) and %d buffers and delay cells added by the ECO (%.0f um2)" \
  $base_hold_count $base_hold_area $eco_hold_count $eco_hold_area]
puts [format "eco_count: hold cells %.2f%% of %.0f um2 cell area (cap %.1f%%)" $hold_pct $cell_area $hold_cap]
if {$hold_pct > $hold_cap} {
  puts "eco_count: FAIL hold cells over the cap"
  set status 1
}

if {$status} {
  puts "eco_count: FAIL"
  exit 1
}
puts "eco_count: PASS"
