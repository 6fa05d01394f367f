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
gds = "$results/6_final.gds"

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

# The clock tree, macros, pins and outline stay as the base routed them. The
# cells under except are the moved ones that the ECO's count lists in
# eco_cells.txt beside its results, and follow each new run of the ECO.
[frozen]
start = "$base/5_2_route.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "logic"]
reason = "the ECO adds and resizes cells on data nets only, with every other cell locked, and the resized cells listed here no longer fitted in place and were legalized nearby"
except = [
  "_116140_", "_116357_", "_127430_", "_127555_", "_136428_", "_138911_",
  "_141612_", "_141765_", "_141999_", "_142121_", "_142483_", "_143049_",
  "_143065_", "_143530_", "_144093_", "_145771_", "_146903_", "_147921_",
  "_148228_", "_149822_", "_150503_", "_159607_", "_160258_", "_160856_",
  "_161337_", "_161535_", "_165053_", "_166312_", "_175939_", "_176075_",
  "_177666_", "_184151_", "_184417_", "_184489_", "_184520_", "_185127_",
  "_185134_", "_187272_", "_187613_", "_187977_", "_188426_", "_188499_",
  "_190318_", "_190343_", "_190391_", "_190442_", "_190511_", "_190539_",
  "_190589_", "_190592_", "_193111_", "fanout25509", "fanout25631",
  "fanout25921", "fanout27878", "fanout27881", "place19775", "place20177",
  "place20182", "place20426", "place20617", "place21087", "place21093",
  "place23789"
]

# The kit deck's main rules, as a release runs them at this size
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
