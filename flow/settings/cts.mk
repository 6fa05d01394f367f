# Clock tree settings

# clock tree: Liberty limits every net to a fanout of 8, clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# Trunk buffer distance. A buffer every 150 um gave a deeper tree (insertion
# 2.84 to 4.21 ns at the slow corner against 2.48 to 3.31 ns) and more skew.
# With sg13g2_buf_4 leaves (flow/post_cts.tcl), whose 3.7 fF inputs load the
# levels above far less than the 17 fF of an sg13g2_buf_16, 500 um gave a
# mean register insertion 0.04 ns lower than 300 um, and 700 um 0.11 ns
# lower than 500 um, on the same placement (runs/20).
export CTS_BUF_DISTANCE = 700
export SKIP_CTS_REPAIR_TIMING = 1
export CUTTER_SDC = $(CUTTER_ROOT)/constraints/cutter_wdu.sdc
export POST_CTS_TCL = $(CUTTER_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup margin for repair after the tree and at global route. Detailed
# routing and extraction cost the worst path about 0.4 ns in the first layout.
export SETUP_SLACK_MARGIN = 0.2

