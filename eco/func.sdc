# Cutter-WDU functional mode, production stepping

source constraints/func.sdc

# The production stepping's specification asks for 0.06 ns of hold margin, up from 0.04 ns.
set_clock_uncertainty -hold 0.06 [all_clocks]

# The production stepping's specification limits transition to 0.75 ns, down from 1.2 ns.
set_max_transition 0.75 [current_design]
