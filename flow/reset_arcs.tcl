# Reset assertion through clear arcs

# Time the flops' clear-to-Q arcs, which OpenSTA leaves out unless asked, so
# that repair sees a reset's assertion reaching SRAM pins, output ports and
# the other clock domain through the cleared flops. Paths that end at a flop
# of the reset's own clock domain are left out, as scripts/clear_arc_timing.tcl
# leaves them: that flop is cleared by the same reset, or holds no value
# that the reset defines.
sta::set_preset_clr_arcs_enabled 1
set reset_clear_pins [all_registers -async_pins]
foreach clock [all_clocks] {
  set same_domain {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend same_domain $cell
    }
  }
  set_false_path -setup -from $clock -through $reset_clear_pins -to $same_domain
  puts "reset_arcs: [llength $same_domain] [get_name $clock] flops left out of its reset's clear paths"
}

# The reset ports reach the clears only through the test_mode bypass, and
# test_mode selects it. The flow's constraints leave both free, but neither
# changes while the clocks run. The check times the bypass in shift mode
# against that mode's clocks.
set_false_path -setup -from [get_ports {rst_core_n rst_cfg_n test_mode}] -through $reset_clear_pins
