# Cutter-WDU sign-off configuration
include = "signoff/cutter_wdu.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# A flat block of 70,000 cells and 3.7 mm2: the extraction, the timing
# sessions and the kit deck need more than the default time-outs.
patience = 3

# flow results; another run folder with -D results=...
[vars]
results = "build/flow/results/ihp-sg13g2/cutter_wdu/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_filled.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit deck's main rules, as a release runs them at this size, on the
# filled GDS, so that they hold the fill. The extra rule sets run on one thread
# for hours at this size (signoff/cutter_wdu_drc_full.toml).
#
# The kit's density rules stay off here (the default). They are judged where
# the layout is complete, at chip level: the block is a partition whose GDS
# leaves the notch to the ADC reference and clock generator and TopMetal2 to
# the chip's straps, so a density window that reaches into either is completed
# by the chip's layout. What the block owes is its own fill, clean against the
# main rules here, and the density over its own part of every 800 um window,
# which the project's final layout check (scripts/check_final_layout.py)
# measures on both revisions. signoff/cutter_wdu_drc_full.toml runs the
# density rules as the record of what the chip completes.
[decks]
extra_rules = false

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the internal resets from the ports"

# Scan data ports have a budget in shift mode only. In func mode they keep
# the same share of the period, 40%.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# structure
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers and store words are 32 bits and word aligned, so the byte-select bits of an AXI4-Lite address are ignored, as the interface specification states"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Power bounds at release 1.2's own figures plus 2% (runs/20), so that no
# later change gives the clock tree's saving back: the base revision drew
# 70.65 mW on the workload, 22.20 mW of it in the clock network.
[[goal]]
figure = "clock_power_mw"
max = 22.64

[[goal]]
figure = "power_mw"
max = 72.06
