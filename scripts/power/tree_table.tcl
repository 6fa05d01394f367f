# Clock tree table: every instance that the sign-off power run counts in the
# clock group, its master, level below the clock port, its output net's fanout by
# kind, pin and wire capacitance at typical. Input for breakdown.py.
# Environment: LIBS, DB, SPEF, CLOCK_GROUPS (the sign-off's power/clocks.log), OUT
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "instance\tmaster\tlevel\tinput_net\toutput_net\tregs\tsrams\tgates\tbuffers\tother\tpin_ff\twire_ff\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
foreach name [split [string trim [exec grep "^GROUP clock " $::env(CLOCK_GROUPS) | cut -d " " -f 3]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { puts "missing $name"; continue }
  set master [[$inst getMaster] getName]
  set outnet ""; set innet ""
  foreach it [$inst getITerms] {
    if {[$it getNet] eq "NULL"} continue
    if {[$it isOutputSignal]} { set outnet [$it getNet] }
    if {[$it isInputSignal] && ([[$it getMTerm] getName] in {A CLK})} { set innet [$it getNet] }
  }
  # level: cells above on the clock path
  set level 0
  set n $innet
  while {$n ne "" && $n ne "NULL" && [set d [$n getFirstOutput]] ne "NULL" && $level < 60} {
    incr level
    set up [$d getInst]
    set a [$up findITerm A]
    if {$a eq "NULL"} { set a [$up findITerm CLK] }
    if {$a eq "NULL"} break
    set n [$a getNet]
  }
  set regs 0; set srams 0; set gates 0; set bufs 0; set other 0
  if {$outnet ne ""} {
    foreach it [$outnet getITerms] {
      if {[$it isOutputSignal]} continue
      set m [[[$it getInst] getMaster] getName]
      set t [[$it getMTerm] getName]
      if {[string match RM_* $m]} { incr srams } elseif {[string match *gcp* $m]} { incr gates } elseif {$t eq "CLK"} { incr regs } elseif {[string match sg13g2_buf* $m] || [string match sg13g2_inv* $m]} { incr bufs } else { incr other }
    }
    set snet [sta::find_net [$outnet getName]]
    set pincap 0; set wirecap 0
    if {$snet ne "NULL"} {
      set pincap [expr {[$snet pin_capacitance [sta::cmd_scene] max] * 1e15}]
      set wirecap [expr {[$snet wire_capacitance [sta::cmd_scene] max] * 1e15}]
    }
  } else { set pincap 0; set wirecap 0 }
  set loc [$inst getLocation]
  puts $out [join [list $name $master $level [expr {$innet ne "" ? [$innet getName] : "-"}] [expr {$outnet ne "" ? [$outnet getName] : "-"}] $regs $srams $gates $bufs $other [format %.2f $pincap] [format %.2f $wirecap] [expr {[lindex $loc 0]/$dbu}] [expr {[lindex $loc 1]/$dbu}]] \t]
}
close $out
puts done
