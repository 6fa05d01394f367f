# Routing and finishing settings

export PRE_GLOBAL_ROUTE_TCL = $(CUTTER_FLOW)/global_route.tcl

# before detailed routing, after the last repair
export PRE_DETAIL_ROUTE_TCL = $(CUTTER_FLOW)/connect_supplies.tcl

# finishing: fill cells only, since the decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair on the routed layout, with sign-off parasitics
export ROUTE_REPAIR_SLEW_MARGIN = 15
export ROUTE_REPAIR_CAP_MARGIN = 15
export ROUTE_REPAIR_SETUP_MARGIN = 0.05
export ROUTE_REPAIR_HOLD_MARGIN = 0.04
