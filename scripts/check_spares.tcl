# Spare cell check
#
# Seen to fail on copies of a placed database with one spare removed, one
# moved by a site, one output or input on a functional net and one unfixed
# (tests/flow/bad_spares.sh).

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_spares: FAIL $message"
}

proc verdict {} {
  global failures
  if {$failures > 0} {
    puts "check_spares: FAIL ($failures)"
    exit 1
  }
}

# Read both databases
set blocks {}
foreach variable {CHECK_REF_DB CHECK_DB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail "no database in $variable"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    fail "$::env($variable) does not read: $message"
    continue
  }
  lappend blocks $variable [[$db getChip] getBlock]
}
verdict
set reference [dict get $blocks CHECK_REF_DB]
set block [dict get $blocks CHECK_DB]
set dbu [$reference getDbUnitsPerMicron]
puts "check_spares: [file tail $::env(CHECK_DB)] against [file tail $::env(CHECK_REF_DB)]"

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Note the reference's spares by group
set spares [dict create]
set groups [dict create]
foreach inst [$reference getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  dict set spares [$inst getName] [list $group [[$inst getMaster] getName] $x $y [$inst getOrient]]
  dict lappend groups $group [list $x $y [$inst getName]]
}
set tie_nets {}
foreach net [$reference getNets] {
  if {[regexp {^spare_g[0-9]+_low_[0-9]+$} [$net getName]]} { lappend tie_nets [$net getName] }
}
if {[dict size $spares] == 0} {
  fail "[file tail $::env(CHECK_REF_DB)] holds no spare cells"
  verdict
}

# List the groups by their first cell
foreach group [lsort [dict keys $groups]] {
  set cells [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $group]]]
  lassign [lindex $cells 0] x y
  puts [format "check_spares: %s at (%s, %s), %d cells" $group [um $x] [um $y] [llength $cells]]
}
puts "check_spares: [dict size $groups] groups, [dict size $spares] cells, [llength $tie_nets] tie nets"

# Check each spare against the reference
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] group master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    fail "$name is $now, not $master"
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    fail "$name moved from ([um $x], [um $y]) $orient to ([um $now_x], [um $now_y]) [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![string match *_flop $name] && ![$inst isDoNotTouch]} {
    fail "$name has lost dont_touch"
  }

  # Check that inputs are on the group's tie nets and outputs open, but
  # for a tie's own net
  set own_net ""
  if {[regexp {_tie_([0-9]+)$} $name -> index]} { set own_net ${group}_low_$index }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net_name eq ""} {
        fail "$pin is unconnected"
      } elseif {![regexp "^${group}_low_\[0-9\]+\$" $net_name]} {
        fail "$pin is on $net_name, not on a tie net of $group"
      }
    } elseif {$own_net eq "" && $net_name ne ""} {
      fail "$pin drives $net_name"
    } elseif {$net_name ne $own_net} {
      fail "$pin is on [expr {$net_name eq "" ? "no net" : $net_name}], not on $own_net"
    }
  }
}

# Fail on spares that the reference does not hold
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_} $name] && ![dict exists $spares $name]} {
    fail "$name is not in [file tail $::env(CHECK_REF_DB)]"
  }
}

# Check each tie net: its tie's output and up to tie_fanout spare inputs of
# the same group, nothing else
set tie_fanout 8
set checked_nets [dict create]
foreach name $tie_nets { dict set checked_nets $name 1 }
foreach net [$block getNets] {
  if {[regexp {^spare_g[0-9]+_low_[0-9]+$} [$net getName]]} { dict set checked_nets [$net getName] 1 }
}
foreach name [lsort [dict keys $checked_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "tie net $name is missing"
    continue
  }
  regexp {^(spare_g[0-9]+)_low_([0-9]+)$} $name -> group index
  if {![$net isDoNotTouch]} {
    fail "tie net $name has lost dont_touch"
  }
  if {[llength [$net getBTerms]] > 0} {
    fail "tie net $name reaches a port"
  }
  set drivers 0
  set inputs 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin $inst_name/[[$iterm getMTerm] getName]
    if {$inst_name eq "${group}_tie_$index" && [$iterm isOutputSignal]} {
      incr drivers
    } elseif {[string match ${group}_* $inst_name] && [dict exists $spares $inst_name] && [$iterm isInputSignal]} {
      incr inputs
    } else {
      fail "tie net $name also connects $pin"
    }
  }
  if {$drivers != 1} {
    fail "tie net $name has $drivers drivers from ${group}_tie_$index, not one"
  }
  if {$inputs > $tie_fanout} {
    fail "tie net $name carries $inputs inputs, more than $tie_fanout"
  }
}

verdict
puts "check_spares: PASS, [dict size $groups] groups of spare cells fixed in place and tied low"
