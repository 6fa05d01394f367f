# Cutter-WDU

Cutter-WDU is the digital back end of a four-channel PMT digitizer ASIC. It takes two 12-bit samples per channel per 7.0 ns cycle from four ADCs, tracks and removes each channel's baseline, keeps 1.8 us of history in a ring per channel, deconvolves a 256-sample window around each trigger with the channel's 32-tap kernel, and unfolds the result into photoelectron records on a 32-bit valid/ready stream. Configuration is over AXI4-Lite. The block is hardened flat as `cutter_wdu` in IHP SG13G2 with eight kit SRAMs, in an L-shaped outline that leaves the northeast corner to the chip's ADC reference and clock generator.

![Release 1.2, base revision: the eight SRAMs by name, the cells by kind, signal wires, and the notch at the northeast (runs/20)](runs/20-release-base.png)

**Release 1.2** is commit `f0f53c9`. One `make signoff` in a clean checkout with an empty `build/` rebuilt the block from RTL to GDS, repaired it on the routed layout, filled it, built the hold and transition ECO on top with a second round on its own routed layout, filled that too, and ran the sign-off command on both revisions and every project check, in 2 h 33 min (runs/20). The sign-off command gives **SIGNOFF PASS** for `cutter_wdu` and for `cutter_wdu_eco`, and every project check passes. Release 1.2 replaces the clock tree of release 1.1.1: its leaves are sized to their load (mostly `sg13g2_buf_4`), the tree builder's dummy loads are taken out, trunk buffers stand 700 um apart, tree buffers over the fanout limit are split and the early clk_core gate branches are delayed. The clock network now draws 22.2 mW in place of 48.9 mW, and the block 70.7 mW in place of 97.6 mW on the workload. Both sign-off configurations bound both figures at release 1.2's own plus 2%. The figures below come from that run, whose record `runs/signoff.csv` holds, and from the full deck on its two filled layouts. The commits after `f0f53c9` change only the documents, the run records and the reasons in `signoff/pending`.

The kit's density rules are left to the chip: they are judged where the layout is complete, and the block is a partition whose GDS leaves the notch to the ADC reference and clock generator and TopMetal2 to the chip's straps. Both sign-off configurations run the kit deck's main rules on the filled GDS, which hold the fill, and the project's final layout check holds each filled layer's global density over the block's area and its density over the block's part of every 800 um window. What the chip completes is TopMetal2's global density (TM2.c, 0% from the block) and, in the 800 um windows that reach into the notch, Activ (AFil.g2) and Metal1 to Metal5 (M*Fil.h). `signoff/cutter_wdu_drc_full.toml` runs the kit deck with its density rules on both filled layouts as the record of those items (runs/19 for release 1.1.1's layouts, runs/20 for release 1.2's).

**Release 1.1.1** was commit `a739a7b` (runs/19): SIGNOFF PASS for both revisions with release 1.1's layout and the density rules left to the chip. **Release 1.1** was commit `8a351d6` (runs/17), SIGNOFF OPEN on the kit deck's density items alone. **Release 1.0** was commit `06eb1b4` (runs/15): SIGNOFF PASS for both revisions, without fill and without the density rules. RTL freeze was declared at commit `acc903f`, and two RTL changes after freeze, each with its sign-off report as reason, are listed in runs/14. The ECO revision's 0.06 ns hold uncertainty and 0.75 ns transition limit stand in its mode constraints (`eco/`), which the slack and electrical checks judge, because a configuration cannot tighten the locked limits.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| clk_core setup, slow corner | 7.0 ns, 5% OCV, 0.21 ns uncertainty | WNS +0.207 ns | WNS +0.200 ns |
| Hold, every corner | 0.04 ns uncertainty (ECO: 0.06 ns) | +0.036 ns at fast, +0.144 ns at slow | +0.048 ns at fast, +0.125 ns at slow, with 0.06 ns uncertainty |
| Max transition, slow and fast | 1.2 ns (ECO: 0.75 ns) and each pin's Liberty limit | no pin over; SRAM inputs at most 0.508 ns of 0.595 ns | no pin over 0.75 ns or its Liberty limit; SRAM inputs at most 0.505 ns |
| Clock network power on the workload | at most 34.0 mW | 22.20 mW | 22.19 mW |
| Power on the workload | at most 85.0 mW | 70.65 mW | 70.67 mW |
| clk_core register skew, slow corner, extracted | 0.85 ns | 0.792 ns | frozen to the base |
| Mean clk_core register insertion, slow corner | at most release 1.2's 2.327 ns | 2.327 ns | frozen to the base |
| SRAM clock lead on the registers' mean | 0 to 0.5 ns | 0.307 ns | frozen to the base |
| Clock-pin slew at typical | 150 ps | 63.2 ps | 63.2 ps |
| Port registers near the mean clock arrival | 500 ps | 257 ps | 261 ps |
| ADC, trigger, sync, hit stream and AXI budgets | 2.45, 3.5, 3.15 and 7.7 ns | met in the SDC's budgets | met |
| Hold buffers | at most 8% of cell area | 1.96% | 2.21%, counting every buffer that the ECO added as a hold cell |
| ECO changes | at most 3% added or resized, 2% moved | | 194 added and 215 resized (0.57%), 92 moved (0.13%) of 71,446 placed cells; no macro moved |
| Static IR drop | 2% per rail | 0.12% (1.47 mV), fed over the TopMetal1 pins | 0.12% (1.47 mV) |
| Routing, antennas, LVS, DRC (kit deck, main rules) | clean | clean | clean |
| Density | 35% Activ and Metal1 to Metal5, 15% GatPoly, 25% TopMetal1 and TopMetal2, 25% in every 800 um window; judged at chip level | over the block's area (project's final layout check): Activ 35.8%, GatPoly 18.1%, Metal1 to Metal5 40.7 to 48.2%, TopMetal1 30.7%; every 800 um window at least 33.2% Activ and 28.3% metal of its block area. Left to the chip: TopMetal2 (the chip's layer) and the windows that reach into the notch | Activ 35.8%, Metal1 to Metal5 40.1 to 47.9%; lowest window 27.0% metal; the same items left to the chip |
| Timing with the fill extracted as grounded wires | setup, hold and transition met | setup +0.146 ns at slow, hold +0.029 ns at fast, no transition miss | setup +0.172 ns at slow, hold +0.045 ns at fast, no pin over 0.75 ns |
| Kit deck, extra rule sets and density rules, on the filled GDS | clean, density at chip level | main rules and all six extra rule sets 0 markers, 2 h 15 min; density items left to the chip as listed in `signoff/pending` (runs/20) | the same, 2 h 14 min; Metal2 and Metal3 fail in four notch windows here (runs/20) |
| Outline | L, notch 30% x 40% at the northeast, at most 3,994,000 um2 (53% utilization) | 2,180 x 1,930 um (4,207,400 um2), notch 654 x 772 um, nothing in it: **misses the goal** | frozen to the base, misses the goal |
| Utilization | 53% | 49.9%: **open** | 50.0%: **open** |
| Pin sides | ADC south; hit, trigger, sync west; AXI north | as specified, none on the notch or east edges | frozen to the base |
| Window time, single photoelectron, L = 8 | at most 1,042 cycles | 1,024 cycles | same RTL |
| Size | about 32,000 cells (limit 64,000) | 52,775 cells without buffers and ties, 7,786 flops | |
| Testbench | every run passes | 15 of 15, also on the synthesized and final netlists | 15 of 15, also on the final netlist |
| Register match with the RTL | every register | 7,823 of 7,823 proved | 7,823 of 7,823 proved; the netlist equals the base's |
| Coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | same RTL |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20; the three left cannot change a port (written reasons) | same RTL |
| Scan shift, eight chains | every chain flushes | pass on the final netlist | pass on the final netlist |

The clock network beside release 1.1.1's, base revision, slow corner with extracted parasitics unless said (the ECO revision keeps the base's tree):

| Figure | Target | Release 1.1.1 (runs/19) | Release 1.2 (runs/20) |
|---|---|---|---|
| Power on the workload, typical | at most 85.0 mW | 97.64 mW | 70.65 mW |
| Clock network power, typical | at most 34.0 mW | 48.94 mW | 22.20 mW |
| clk_core register skew | 0.85 ns | 0.905 ns | 0.792 ns |
| Mean clk_core register insertion | below 2.429 ns | 2.429 ns | 2.327 ns |
| SRAM clock lead on the registers' mean | up to 0.5 ns | 0.342 ns | 0.307 ns |
| Clock-pin slew at typical | 150 ps | 72.6 ps | 63.2 ps |

Closed in release 1.2: the clock network power work. Every target of it is met on the sign-off figures of both revisions, and the ECO's round on its own routed layout closes the misses that an ECO judged on placement estimates left once routed (runs/18). Closed in release 1.1.1: both revisions signed off with the kit's density rules judged at chip level, and the final layout check holding each filled layer's global density over the block's area as well as every window's density over the block's part of it (`tests/flow/bad_final_layout.sh` shows it failing with the Activ, Metal3 or TopMetal1 fill taken out). Closed in release 1.1: density fill on both revisions, drawn by `flow/fill.py` from the kit's own layer table and rule values, off every cell on the device layers, off the SRAMs, out of the notch and off TopMetal2, with the kit deck's main rules clean on it; timing with the fill bounded and met; scan shift on the ECO netlist.

Open: the outline. Release 1.2's 4,207,400 um2 bounding box gives 49.9% utilization of the L-shaped core against the specification's 53%, so its outline misses the die-area goal of at most 3,994,000 um2 that 53% gives, with spare cells and the ECO's growth counted. The goal stands in `signoff/pending` for both revisions with release 1.2's figure, beside the floorplan check's utilization band on both final databases, so a full sign-off of release 1.2 now reads SIGNOFF OPEN. Release 1.2 stays the delivered state until an outline at 53% is signed off.

The flow on `main` already builds that outline (runs/21): 2,180 x 1,832 um (3,993,760 um2), chosen from release 1.2's density and congestion maps, with 60 spare cell groups (10,778 um2) fixed in the base, and checks for the spares, the utilization band on both revisions and the clock report's targets. Its first full run (commit `b746d6c`) reached 52.85% utilization, 70.76 mW with 22.28 mW in the clock network, skew 0.736 ns and SIGNOFF PASS for every item but one net's slew (1.347 ns against 1.2 ns), and its mean register insertion of 2.437 ns missed release 1.2's 2.327 ns. Both causes are fixed in the flow. A second full run with the fixes, from the first run's placement, gave the base revision SIGNOFF PASS and every project check passing: 52.91% utilization, setup +0.224 ns, hold +0.023 ns at the fast corner, 70.75 mW with 22.27 mW in the clock network, skew 0.736 ns, mean insertion 2.227 ns, SRAM lead 0.278 ns and IR drop 0.14%, and the ECO revision built on it SIGNOFF PASS (runs/21); the ECO revision's own later checks in that run are not yet recorded. Release 1.3 is declared only from a `make signoff` in a fresh clone with an empty `build/` in which both revisions pass, with the full deck's record on both filled layouts; until then release 1.2 is the delivered state and the table below gives its figures. Also open: the second mutant draw (`--seed 2`) catches 25 of 30 on the bench, under the bar of 26. Four of its survivors have written and simulated reasons, and one (`unfolder.sv:267`) shows at the ports only as one-cycle timing under back-pressure that the specification leaves free (doc/verification.rst). The sign-off parasitics do not contain the fill, because the installed extractor reads the database and the fill lies in the GDS only. Its effect was bounded by extracting every metal fill shape as a grounded wire, which couples more than floating fill does (runs/16, runs/19, runs/20).

The sign-off command (`signoff`) is a tool that this project needs and does not contain; only its SIGNOFF PASS verdict counts as signed off.

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges the design and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis through legal placement with the floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | The flow by stage, each restarting from the stage whose inputs changed |
| `make signoff` | The whole flow to GDS with the repair on the routed layout and the density fill, `signoff run signoff/cutter_wdu.toml`, and the project's own checks (floorplan, notch and utilization band on the final layout, spare cells, fill placement, global and local density over the block's area, TopMetal2 spacing, timing with the fill as grounded wires, hold-buffer area, clock tree, scan shift, four-state reset); then the ECO revision, its count of changed cells, `signoff run signoff/cutter_wdu_eco.toml`, its fill, layout, floorplan and spare cell checks, its timing with fill and its scan shift. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco` | The hold and transition ECO on the routed base (`eco/`), to GDS, with its routed timing and change count |
| `make fill`, `make fill-timing` | The base revision's filled GDS (`6_filled.gds`), and its timing at both corners in both modes with the metal fill extracted as grounded wires beside the timing without fill; `make eco-fill` and `make eco-fill-timing` do the same for the ECO revision |
| `signoff run signoff/cutter_wdu_drc_full.toml --only drc` | The kit deck with its extra rule sets and its density rules on the filled base GDS, for hours in the background: the record of the density items that the chip completes; `-D results=build/flow/results/ihp-sg13g2/cutter_wdu/eco` checks the ECO revision |
| `make views` | The base revision's hand-off views in `build/views/base`: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF at each corner and the SDC of both modes; `make views VIEW_REVISION=eco` gives the ECO revision's in `build/views/eco` |
| `make layout-png` | A picture of the base revision's final layout in `build/layout/cutter_wdu_base.png`, with the SRAMs by instance name, the cells coloured by kind, the signal wires and the notch hatched; `LAYOUT_REVISION=eco` draws the ECO revision |
| `scripts/power/gate_activity.sh OUT`, then `openroad -no_init -exit scripts/power/clock_power.tcl` | The clock power estimate for tree trials: the workload's clock gate activity from the RTL, then a stage database's clock network and register power at typical with that activity (environment in the script's header); `scripts/power/tree_table.tcl` and `breakdown.py` break a sign-off run's clock power down by cell and level (runs/20) |
| `make vectors` | Regenerates the model's vectors in `tests/cases/vectors` |

`build/` holds every generated file and is never committed.

## Documents

- `doc/interface.rst`: ports, registers, record formats, resets and the rules where requests meet.
- `doc/plan.rst`: the plan, with its cycle budgets, clocking and floorplan.
- `doc/design_review.rst`: the cases found in the plan and how each is covered.
- `doc/verification.rst`: the testbench runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
