# Clock tree settings

# clock tree: Liberty limits every net to a fanout of 8, clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# A buffer every 150 um on the trunk keeps the edge sharp across the 2 mm
# core; at 300 um the long trunk wires left slow edges at the sinks.
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export CUTTER_SDC = $(CUTTER_ROOT)/constraints/cutter_wdu.sdc
export POST_CTS_TCL = $(CUTTER_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup margin for repair after the tree and at global route. Detailed
# routing and extraction cost the worst path about 0.4 ns in the first layout.
export SETUP_SLACK_MARGIN = 0.2

