# Cutter-WDU limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2
max_delay_ns = 7.0

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 14.0
uncertainty_ns = [0.04, 0.21]

# both clock ports in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.04, 0.21]

# ADC bus
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 2.45]

# trigger and time sync
[[timing.port]]
name = "trig_in"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 3.5]

# hit stream
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]

# AXI4-Lite, on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained single-photoelectron workload, L = 8
[[goal]]
figure = "bench_window_cycles"
max = 1042

# outline at 53% utilization: release 1.2's cells and SRAMs (1,823,205 um2),
# about 11,000 um2 of spare cells and the ECO's 3,600 um2 over 53% need a
# 3,467,500 um2 L-shaped core, which a bounding box of about 2,124 x 1,880 um
# gives inside the 5 um margins, with the 30% x 40% notch at the northeast
[[goal]]
figure = "die_area_um2"
max = 3994000
