# Detailed route after a repair

# Route in a fresh session, with no extraction before it in the same one
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_IN_DB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ROUTE_OUT_DB)]]_drc.rpt \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# Repair antennas on the new wires, as the flow's own route does
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(ROUTE_OUT_DB)]]_antennas.log
if {![design_is_routed]} {
  error "route_detail: unrouted nets remain"
}
orfs_write_db $::env(ROUTE_OUT_DB)
