# Reset assertion timing through clear arcs
#
# OpenSTA leaves a flop's asynchronous clear-to-Q arc out of every path
# unless it is enabled, so a reset that asserts on a clock edge and reaches
# an SRAM pin, an output port or the other clock domain through a cleared
# flop is timed by no other check. This script enables those arcs and
# reports every path through a clear pin, setup and hold, by endpoint kind.
# It fails on a negative slack at an SRAM pin, an output port or a flop of
# the other clock domain, and when no such path is found at all.
# Run in the flow's environment, one corner a session (CORNERS), with
# CHECK_DB, CHECK_SDC, CHECK_CORNER and CHECK_SPEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set corner $::env(CHECK_CORNER)
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set db [file tail $::env(CHECK_DB)]
set spef $::env(CHECK_SPEF)
if {![file exists $spef] || [file size $spef] == 0} {
  puts "clear_arc_timing: FAIL, no parasitics at $spef"
  exit 1
}

# Read the parasitics before the constraints, as routed timing does
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Enable the clear arcs
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  puts "clear_arc_timing: FAIL, the clear arcs could not be enabled"
  exit 1
}

set clear_pins [all_registers -async_pins]
set clear_names [dict create]
foreach pin $clear_pins {
  dict set clear_names [get_full_name $pin] 1
}
puts "clear_arc_timing: $db $mode $corner, [llength $clear_pins] clear pins"

# In shift mode test_mode bypasses the synchronizers, so the reset ports
# reach the clears directly. The ports' 7.0 ns bound covers the reset pins
# themselves; a path that goes on through a clear is timed to the next edge
# of the mode's clock, as a tester's reset is applied. Only paths through a
# clear are reported here, so the bound is set on every path from the ports.
set period [get_property [get_clocks clk_core] period]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

# Flops whose clear a reset source reaches through buffers, inverters and
# the test bypass, found on the database by a walk that stops at every
# sequential cell. A path that ends at one of these flops' data pins ends
# at a flop that the same reset holds cleared at the capture edge.
proc cleared_flops {source_net} {
  set held [dict create]
  set seen [dict create]
  set nets [list $source_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          dict set held [string map {\\ ""} [$inst getName]] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $held
}

set block [ord::get_db_block]
set reset_nets [dict create]
foreach port {rst_core_n rst_cfg_n} {
  dict set reset_nets $port [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isSequential]
      && ([string match {u_core_reset.stage?1?*} $name] || [string match {u_cfg_reset.stage?1?*} $name])} {
    dict set reset_nets $name [[$inst findITerm Q] getNet]
  }
}
set reset_sources [dict create]
dict for {source net} $reset_nets {
  dict set reset_sources $source [cleared_flops $net]
  puts "clear_arc_timing: $source clears [dict size [dict get $reset_sources $source]] flops"
}
if {[dict size $reset_sources] != 4} {
  puts "clear_arc_timing: FAIL, found [dict size $reset_sources] reset sources, not the two synchronizers and two ports"
  exit 1
}

# Sort an endpoint into SRAM pin, output port, flop of the other clock
# domain, flop that the same reset holds cleared, or other flop of the
# reset's own domain, and in func mode the scan outputs. The last three are
# reported and not judged. A held flop ignores its data pin until the reset
# ends. A flop without a reset takes cleared sources from the second edge of
# the reset on, which lasts four cycles at least, and a value that it keeps
# from the first edge is as unknown as after power-up, from which the
# four-state reset simulation shows every control output known. The scan
# outputs carry chain data in shift mode only, where they are judged.
# Antenna diodes, which the reset ports' bound makes endpoints in shift
# mode, are left out.
proc endpoint_kind {path_end source} {
  global reset_sources
  global mode
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} {
    if {$mode eq "func" && [string match scan_out* [get_full_name $pin]]} {
      return scan
    }
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {[string match sg13g2_antenna* $master]} {
    return diode
  }
  set endpoint_inst [string map {\\ ""} [get_full_name [$pin instance]]]
  if {[dict exists [dict get $reset_sources $source] $endpoint_inst]} {
    return held
  }

  # A path under the reset ports' bound in shift mode can end without a
  # capture clock. Such an endpoint is judged.
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch in {"" NULL} || $capture in {"" NULL}} {
    return crossing
  }
  if {[get_name $launch] ne [get_name $capture]} {
    return crossing
  }
  return register
}

# Search through the clear pins that a reset reaches, not the tied ones
set reached [dict create]
dict for {source flops} $reset_sources {
  dict for {flop unused} $flops {
    dict set reached $flop 1
  }
}
set search_pins {}
foreach pin $clear_pins {
  set inst [string map {\\ ""} [get_full_name [$pin instance]]]
  if {[dict exists $reached $inst]} {
    lappend search_pins $pin
  }
}
puts "clear_arc_timing: [llength $search_pins] clear pins reached by a reset"

# The timer's object for each reset source
set source_objects [dict create]
foreach port {rst_core_n rst_cfg_n} {
  dict set source_objects $port [get_ports $port]
}
foreach cell [get_cells -quiet *_reset.stage*] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[dict exists $reset_sources $name]} {
    dict set source_objects $name $cell
  }
}
if {[dict size $source_objects] != 4} {
  puts "clear_arc_timing: FAIL, the timer finds [dict size $source_objects] of the four reset sources"
  exit 1
}

# Worst path from each reset source to every endpoint reached through a
# clear pin, one source at a time, so that a path judged from one reset is
# never hidden behind a worse one from the other. Paths that end at a clear
# pin are recovery and removal checks, which the sign-off command times,
# and are left out here.
set kinds {sram port crossing register held scan}
set failed 0
set total 0
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst [dict create]
  set count [dict create]
  foreach kind $kinds {
    dict set count $kind 0
  }
  dict for {source object} $source_objects {
    set path_ends [find_timing_paths -from $object -through $search_pins -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
    foreach path_end $path_ends {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $clear_names $endpoint]} {
        continue
      }
      set kind [endpoint_kind $path_end $source]
      if {$kind eq "diode"} {
        continue
      }
      set slack [get_property $path_end slack]
      dict incr count $kind
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $source [get_property $path_end endpoint]]
      }
    }
  }

  # Report each kind's worst path and figure
  foreach kind $kinds {
    set paths [dict get $count $kind]
    incr total $paths
    if {$paths == 0} {
      puts [format "clear_arc_timing: %s %s %s %-5s %-8s no endpoint" $db $mode $corner $check $kind]
      continue
    }
    lassign [dict get $worst $kind] slack source endpoint
    if {$kind in {held register scan}} {
      set verdict "not judged"
    } elseif {$slack < 0} {
      set verdict FAIL
      set failed 1
    } else {
      set verdict ok
    }
    puts [format "clear_arc_timing: %s %s %s %-5s %-8s %5d endpoints, worst %.3f ns at %s from %s %s" \
      $db $mode $corner $check $kind $paths $slack [get_full_name $endpoint] $source $verdict]
    report_checks -from [dict get $source_objects $source] -through $search_pins -to $endpoint \
      -path_delay $delay -fields {slew cap fanout} -digits 3
  }
}

# No path through a clear pin means the arcs were not timed
if {$total == 0} {
  puts "clear_arc_timing: FAIL, no path through a clear pin was found"
  exit 1
}
if {$failed} {
  puts "clear_arc_timing: FAIL, $db $mode $corner"
  exit 1
}
puts "clear_arc_timing: PASS, $db $mode $corner"
