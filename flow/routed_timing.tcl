# Routed timing with sign-off parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow [file join $::env(EXTRACT_DIR) slow.spef]
read_spef -corner fast [file join $::env(EXTRACT_DIR) fast.spef]

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set db [file tail $::env(TIMING_DB)]

# Worst slack, total negative slack and electrical misses by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "routed_timing: %s %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
    $db $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts "routed_timing: $db $mode [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
