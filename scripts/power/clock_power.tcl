# Clock network power estimate for flow trials
#
# Reads a stage database (the tree or global route stage) at the typical
# corner, with placement parasitics unless a SPEF is given, gives every pin
# of the clock network the workload's activity, and prints the power of the
# clock network's cells (every buffer, inverter and clock gate that the
# clock ports reach, dummy loads included) and of the registers.
#
# Activity: a free branch switches twice per cycle of its clock at a duty
# of 0.5; below a clock gate, each pin switches 2g times per clk_core cycle
# at a duty of g/2, where g is the gate's rate of gated edges per clock edge
# on the workload (scripts/power/gate_activity.sh). Data inputs get 0.02
# transitions per cycle. The figures are estimates for comparing trials;
# they are calibrated once against a sign-off run's power (runs/20).
#
# Environment: POWER_DB (database), POWER_GATES (gate activity file),
# POWER_SDC (mode constraints), POWER_SPEF (optional), POWER_LIBS (typical
# Liberty files), POWER_LAYER_RC (1 to take the flow's layer values at
# nominal capacitance), POWER_OUT (per-cell table, optional)
# Run: openroad -no_init -no_splash -exit scripts/power/clock_power.tcl

foreach name {POWER_DB POWER_GATES POWER_SDC POWER_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_power: FAIL $name not set"
    exit 1
  }
}
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF"
} else {
  # the flow's wire values at nominal capacitance (flow/layer_rc.tcl)
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# gate activity
set gates [dict create]
set handle [open $::env(POWER_GATES)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2} { puts "clock_power: FAIL unparsed line in $::env(POWER_GATES): $line"; exit 1 }
  dict set gates [lindex $line 0] [lindex $line 1]
}
close $handle

set block [ord::get_db_block]
set_power_activity -input -activity 0.02 -duty 0.5

# Walk the clock network from each clock port
proc plain {name} { string map {\\ {}} $name }
set network [dict create]
set sinks 0
set pins_by_rate [dict create]
foreach {port clock} {clk_core clk_core clk_cfg clk_cfg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { puts "clock_power: FAIL no port $port"; exit 1 }
  set queue [list [list [$bterm getNet] 1.0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net rate
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [get_pins -quiet [plain [$inst getName]]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} { dict lappend pins_by_rate [list $clock $rate] $pin }
      if {[string match *gcp* $master]} {
        set name [plain [$inst getName]]
        if {![dict exists $gates $name]} { puts "clock_power: FAIL no activity for clock gate $name"; exit 1 }
        # only the clock pin carries the clock; the enable is data
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict set network [$inst getName] $master
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} { lappend queue [list $out [expr {$rate * [dict get $gates $name]}]] }
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        dict set network [$inst getName] $master
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set opin [get_pins -quiet [plain [$inst getName]]/[[$out getMTerm] getName]]
            if {$opin ne ""} { dict lappend pins_by_rate [list $clock $rate] $opin }
            lappend queue [list [$out getNet] $rate]
          }
        }
      } else {
        incr sinks
      }
    }
  }
}
dict for {key pins} $pins_by_rate {
  lassign $key clock rate
  set_power_activity -pins $pins -activity [expr {2.0 * $rate}] -duty [expr {0.5 * $rate}] -clock [get_clocks $clock]
}

# Power of the clock network and of the registers
set scene [sta::cmd_scene]
set clock_power {0 0 0 0}
set by_master [dict create]
set table ""
if {[info exists ::env(POWER_OUT)] && $::env(POWER_OUT) ne ""} { set table [open $::env(POWER_OUT) w] }
dict for {name master} $network {
  set inst [sta::find_instance [plain $name]]
  if {$inst eq "NULL"} { puts "clock_power: FAIL no timer instance $name"; exit 1 }
  set power [sta::instance_power $inst $scene]
  set clock_power [lmap a $clock_power b $power {expr {$a + $b}}]
  dict incr by_master $master
  if {$table ne ""} { puts $table [join [list [plain $name] $master {*}$power] \t] }
}
if {$table ne ""} { close $table }
set register_power {0 0 0 0}
foreach inst [all_registers -cells] {
  if {[string match RM_* [get_property $inst ref_name]]} continue
  set power [sta::instance_power $inst $scene]
  set register_power [lmap a $register_power b $power {expr {$a + $b}}]
}
set total_power {0 0 0 0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set total_power [lmap a $total_power b $power {expr {$a + $b}}]
}
puts [format "clock_power: %s, %s, %d clock network cells, %d sinks" $::env(POWER_DB) $parasitics [dict size $network] $sinks]
puts [format "clock_power: cells %s" [join [lmap {m c} [lsort -stride 2 -index 0 $by_master] {format "%s %d" $m $c}] ", "]]
puts [format "clock_power: clock network %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
  [expr {[lindex $clock_power 3] * 1e3}] [expr {[lindex $clock_power 0] * 1e3}] [expr {[lindex $clock_power 1] * 1e3}] [expr {[lindex $clock_power 2] * 1e3}]]
puts [format "clock_power: registers %.3f mW" [expr {[lindex $register_power 3] * 1e3}]]
puts [format "clock_power: all cells %.3f mW" [expr {[lindex $total_power 3] * 1e3}]]
