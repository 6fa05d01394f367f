# Placement settings

export PRE_IO_PLACEMENT_TCL = $(CUTTER_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60

# Repair slew and load to 75% of their limits. Detailed routing and the
# sign-off extraction lengthen the wires, and the first layout ended with
# 406 pins over 1.2 ns and SRAM outputs loaded with up to 90 fF.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CUTTER_FLOW)/global_place.tcl

# scan chains that the flow stitches after global placement
export SCAN_CHAINS = 8


# after legalization
export POST_DETAIL_PLACE_TCL = $(CUTTER_FLOW)/connect_supplies.tcl

# wire estimates at sign-off's RC corners, in every stage from here on
export LAYER_PARASITICS_FILE = $(CUTTER_FLOW)/layer_rc.tcl
