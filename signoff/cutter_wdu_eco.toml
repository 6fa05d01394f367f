# Cutter-WDU hold and transition ECO
include = "signoff/cutter_wdu.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# A flat block of 70,000 cells and 3.7 mm2: the extraction, the timing
# sessions and the kit deck need more than the default time-outs.
patience = 3

# ECO results and the base layout that it revises; other run folders with
# -D results=... and -D base=...
[vars]
results = "build/flow/results/ihp-sg13g2/cutter_wdu/eco"
base = "build/flow/results/ihp-sg13g2/cutter_wdu/base"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_filled.gds"

# modes, with the production stepping's hold uncertainty and transition
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# The locked limits bind every clock's uncertainty and the slew limit, and
# entries here can't tighten them. The modes' constraints carry the 0.06 ns
# hold uncertainty and the 0.75 ns transition instead, and the slack and
# electrical checks judge against them.

# The clock tree, pins and outline stay as the base routed them. Placement
# is not held here, since the logic cells that the ECO resizes are legalized
# nearby and differ from run to run; the ECO's own count holds them to 2%
# of the cells and the macros to their base places.
[frozen]
start = "$base/5_2_route.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "logic"]
reason = "the ECO adds and resizes cells on data nets only, with the clock tree, pins and outline of the base"

# The kit deck's main rules, as a release runs them at this size, on the
# filled GDS. The density rules stay off (the default) for the reason given in
# signoff/cutter_wdu.toml: they are judged at chip level, and the project's
# final layout check holds the block's own part of every window.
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
# later change gives the clock tree's saving back: the ECO revision drew
# 70.67 mW on the workload, 22.19 mW of it in the clock network.
[[goal]]
figure = "clock_power_mw"
max = 22.63

[[goal]]
figure = "power_mw"
max = 72.08
