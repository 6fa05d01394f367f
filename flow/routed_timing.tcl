# Routed timing with sign-off parasitics

# Time one corner in a session, as sign-off does. With both corners loaded,
# the generated clock clk_cfg takes the slow corner's latency at the fast
# corner too.
set timing_corner $::env(TIMING_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)

# Read the parasitics before the constraints, whose port budgets count from
# the registers' mean clock arrival with these wires
read_spef -corner $timing_corner [file join $::env(EXTRACT_DIR) $timing_corner.spef]
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set db [file tail $::env(TIMING_DB)]

# Worst slack, total negative slack and electrical misses
set scene [sta::find_scene $timing_corner]
puts [format "routed_timing: %s %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
  $db $mode $timing_corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
puts "routed_timing: $db $mode $timing_corner [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# Worst paths and electrical misses
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
