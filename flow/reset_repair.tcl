# Reset path repair after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the clear arcs in this session only. Their exceptions name every
# clear pin, and written into a stage's SDC they kept each later session's
# timer busy for tens of minutes, so only the database is kept.
source [file join [file dirname [info script]] reset_arcs.tcl]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -sequence "sizeup,swap,buffer"

# Legalize what the repair moved or added
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
