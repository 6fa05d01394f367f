# Cutter-WDU: the kit deck with its extra rule sets and its density rules, on
# the filled GDS
#
# The main configurations run the deck's main rules only and leave the density
# rules to the chip, where the layout is complete. This configuration keeps
# them on, as the record of what the chip has to complete over and around the
# block: TopMetal2, which is the chip's layer over the block, and the 800 um
# windows that reach into the notch, which the chip's ADC reference and clock
# generator fill (signoff/pending gives the items). The extra rule sets run on
# one thread and take hours at this size, so they run here on their own, in
# the background: signoff run signoff/cutter_wdu_drc_full.toml --only drc, and
# for the ECO revision with -D results=build/flow/results/ihp-sg13g2/cutter_wdu/eco
include = "signoff/cutter_wdu.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]
patience = 12

[vars]
results = "build/flow/results/ihp-sg13g2/cutter_wdu/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = true
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
