# Cutter-WDU

Cutter-WDU is the digital back end of a four-channel PMT digitizer ASIC. It takes two 12-bit samples per channel per 7.0 ns cycle from four ADCs, tracks and removes each channel's baseline, keeps 1.8 us of history in a ring per channel, deconvolves a 256-sample window around each trigger with the channel's 32-tap kernel, and unfolds the result into photoelectron records on a 32-bit valid/ready stream. Configuration is over AXI4-Lite. The block is hardened flat as `cutter_wdu` in IHP SG13G2 with eight kit SRAMs, in an L-shaped outline that leaves the northeast corner to the chip's ADC reference and clock generator.

![Release 1.3, base revision: the eight SRAMs by name, the cells by kind, the 60 spare cell groups ringed, signal wires, and the notch at the northeast (runs/21)](runs/21-release-base.png)

**Release 1.4, in progress.** After release 1.3 three faults were found and mended in the RTL: `CH_BASELINE` gave the `b` of one word with the settled bit of the word before, a `TIME_LOW` read in the first cycles after a core reset returned the time base's offset start (`TIME_HIGH` at `FFFF`), and a reset's assertion through the flops' clear arcs was timed by no check (runs/22). The testbench has a part for each read fault, which fails on release 1.3's RTL. The SRAM enable flops and the channel register banks now clear synchronously, the flow repairs the reset paths after the clock tree, and `make clear-arc-timing` and `make eco-clear-arc-timing` time every path through a clear pin on each revision's final layout. Both revisions are being laid out again from synthesis with the repaired RTL (runs/22, started from commit `96ff895`). On its base revision the sign-off command gave SIGNOFF PASS, and the clear arc check passes at both corners in both modes (worst judged setup slack +0.296 ns, hold +0.661 ns). The base misses one target of release 1.3: its mean clk_core register insertion is 2.359 ns, over release 1.2's 2.327 ns, which the clock report holds (listed in `signoff/pending`). The fill now keeps clear of every net into an SRAM input, after the grounded-fill timing of the first fill found an SRAM data pin 0.020 ns over its Liberty limit. The ECO revision changed 0.51% of the cells and moved 0.14%, and its clear arc check and scan shift pass. Its fill stopped on a port in the fill's net list, which is mended, and its fill and sign-off are being run again. Until the run has finished, the table below gives release 1.3's figures, whose RTL has the three faults.

**Release 1.3** is commit `19e7807`. One `make signoff` in a clean checkout with an empty `build/` rebuilt the block from RTL to GDS on the new outline, repaired it on the routed layout, filled it, built the hold and transition ECO on top with a second round on its own routed layout, filled that too, and ran the sign-off command on both revisions and every project check, in 3 h 31 min with the full deck running beside it (runs/21, release run). The sign-off command gives **SIGNOFF PASS** for `cutter_wdu` and for `cutter_wdu_eco`, and every project check passes. Release 1.3 moves the outline to the specification's 53% utilization: 2,180 x 1,832 um (3,993,760 um2 bounding box, within the goal of 3,994,000 um2) in place of release 1.2's 2,180 x 1,930 um, chosen from release 1.2's density and congestion maps (*Cutter-WDU plan*, Floorplan). The base now holds 60 groups of spare cells for a metal-only fix, fixed in place with their inputs tied, which the ECO revision leaves as they are. The figures below come from that run, whose record `runs/signoff.csv` holds, and from the full deck on its two filled layouts. The commits after `19e7807` change only the documents, the run records (`runs/signoff.csv` among them, from that run) and the reasons in `signoff/pending`, whose window figures were re-derived on the new outline.

The kit's density rules are left to the chip: they are judged where the layout is complete, and the block is a partition whose GDS leaves the notch to the ADC reference and clock generator and TopMetal2 to the chip's straps. Both sign-off configurations run the kit deck's main rules on the filled GDS, which hold the fill, and the project's final layout check holds each filled layer's global density over the block's area and its density over the block's part of every 800 um window. What the chip completes is TopMetal2's global density (TM2.c, 0% from the block) and, in the 800 um windows that reach into the notch, Activ (AFil.g2) and Metal1 to Metal5 (M*Fil.h). `signoff/cutter_wdu_drc_full.toml` runs the kit deck with its density rules on both filled layouts as the record of those items (runs/21 for release 1.3's layouts).

**Release 1.2** was commit `f0f53c9` (runs/20): SIGNOFF PASS for both revisions with the clock tree rebuilt for power, in a 2,180 x 1,930 um outline at 49.9% utilization, which misses the 53% die-area goal. **Release 1.1.1** was commit `a739a7b` (runs/19): SIGNOFF PASS for both revisions with release 1.1's layout and the density rules left to the chip. **Release 1.1** was commit `8a351d6` (runs/17), SIGNOFF OPEN on the kit deck's density items alone. **Release 1.0** was commit `06eb1b4` (runs/15): SIGNOFF PASS for both revisions, without fill and without the density rules. RTL freeze was declared at commit `acc903f`, and two RTL changes after freeze, each with its sign-off report as reason, are listed in runs/14. The ECO revision's 0.06 ns hold uncertainty and 0.75 ns transition limit stand in its mode constraints (`eco/`), which the slack and electrical checks judge, because a configuration cannot tighten the locked limits.

Release 1.3's targets against its measured figures (runs/21, release run):

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| clk_core setup, slow corner | 7.0 ns, 5% OCV, 0.21 ns uncertainty | WNS +0.224 ns | WNS +0.224 ns |
| Hold, every corner | 0.04 ns uncertainty (ECO: 0.06 ns) | +0.023 ns at fast, +0.103 ns at slow | +0.034 ns at fast, +0.146 ns at slow, with 0.06 ns uncertainty |
| Max transition, slow and fast | 1.2 ns (ECO: 0.75 ns) and each pin's Liberty limit | no pin over; worst 1.119 ns at slow, SRAM inputs at most 0.304 ns of 0.476 ns at typical | no pin over 0.75 ns or its Liberty limit; worst 0.667 ns at slow |
| Clock network power on the workload | at most 34.0 mW (goal 22.64 mW, ECO 22.63 mW) | 22.27 mW | 22.27 mW |
| Power on the workload | at most 85.0 mW (goal 72.06 mW, ECO 72.08 mW) | 70.75 mW | 70.76 mW |
| clk_core register skew, slow corner, extracted | 0.85 ns | 0.736 ns | frozen to the base |
| Mean clk_core register insertion, slow corner | at most release 1.2's 2.327 ns | 2.227 ns | frozen to the base |
| SRAM clock lead on the registers' mean | 0 to 0.5 ns | 0.278 ns | frozen to the base |
| Clock-pin slew at typical | 150 ps | 96.7 ps | 95.3 ps |
| Port registers near the mean clock arrival | 500 ps | 246 ps | 245 ps |
| ADC, trigger, sync, hit stream and AXI budgets | 2.45, 3.5, 3.15 and 7.7 ns | met in the SDC's budgets | met |
| Hold buffers | at most 8% of cell area | 1.94% | 2.21%, counting every buffer that the ECO added as a hold cell |
| ECO changes | at most 3% added or resized, 2% moved | | 208 added and 210 resized (0.58%), 96 moved (0.13%) of 72,230 placed cells; no macro moved; spares untouched |
| Static IR drop | 2% per rail | 0.14% (1.71 mV on VSS, 1.39 mV on VDD), fed over the TopMetal1 pins | 0.14% (1.71 mV) |
| Routing, antennas, LVS, DRC (kit deck, main rules) | clean | clean | clean |
| Density | 35% Activ and Metal1 to Metal5, 15% GatPoly, 25% TopMetal1 and TopMetal2, 25% in every 800 um window; judged at chip level | over the block's area (project's final layout check): Activ 36.6%, GatPoly 17.8%, Metal1 to Metal5 40.2 to 47.5%, TopMetal1 30.5%; every 800 um window at least 34.6% Activ and 27.9% metal of its block area. Left to the chip: TopMetal2 (the chip's layer) and the windows that reach into the notch | Activ 36.6%, Metal1 to Metal5 39.5 to 46.8%, TopMetal1 29.4%; lowest window 26.6% metal; the same items left to the chip |
| Timing with the fill extracted as grounded wires | setup, hold and transition met | setup +0.146 ns at slow, hold +0.032 ns at fast, no transition miss | setup +0.156 ns at slow, hold +0.039 ns at fast, no pin over 0.75 ns |
| Kit deck, extra rule sets and density rules, on the filled GDS | clean, density at chip level | 862 rules, 3 h 04 min: no marker but on the density items left to the chip in `signoff/pending` (TM2.c, and AFil.g2 and Metal1 to Metal5 in the four windows that reach furthest into the notch) (runs/21) | density rules: the same four windows, and Metal4 in one more; the main rules and five of the six extra rule sets ended with no marker; the sixth was still running when this README was written, so the command's verdict is not recorded (runs/21) |
| Outline | L, notch 30% x 40% at the northeast, at most 3,994,000 um2 (53% utilization) | 2,180 x 1,832 um (3,993,760 um2), notch 654 x 732.8 um, nothing in it | frozen to the base |
| Utilization of the L-shaped core | 53% | 52.91% | 53.02% |
| Spare cells | groups within about 150 um of every row, 0.5 to 1% of cell area | 60 groups, 10,778 um2 (0.97%), every row within 158 um, fixed and tied | the same 60 groups, unconnected and in place |
| Pin sides | ADC south; hit, trigger, sync west; AXI north | as specified, none on the notch or east edges | frozen to the base |
| Window time, single photoelectron, L = 8 | at most 1,042 cycles | 1,024 cycles | same RTL |
| Size | about 32,000 cells (limit 64,000) | 52,775 cells without buffers and ties, 7,786 flops and 60 spare flops | |
| Testbench | every run passes | 11 of 11 runs, also on the synthesized and final netlists | 11 of 11 runs, also on the synthesized and final netlists |
| Register match with the RTL | every register | 7,823 of 7,823 proved | 7,823 of 7,823 proved |
| Coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | same RTL |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20; the three left cannot change a port (written reasons) | same RTL |
| Scan shift, eight chains | every chain flushes | pass on the final netlist; the 60 spare flops outside the chains | pass on the final netlist |

Release 1.3 beside release 1.2, from the sign-off command's figures and the project's checks (slow corner with extracted parasitics unless said; the ECO revision keeps the base's outline and tree):

| Figure | Release 1.2 (runs/20) | Release 1.3 (runs/21, release run) |
|---|---|---|
| Bounding box | 2,180 x 1,930 um, 4,207,400 um2 | 2,180 x 1,832 um, 3,993,760 um2 |
| L-shaped core, floorplan check's count | 3,653,797 um2 | 3,466,384 um2 |
| Utilization, base and ECO | 49.9% and 50.0% | 52.91% and 53.02% |
| Cell area, base and ECO | 1,099,850 and 1,103,440 um2 | 1,110,788 and 1,114,675 um2, 10,778 um2 of spares in both |
| Wire length, base and ECO | 3,287,502 and 3,285,391 um | 3,317,190 and 3,317,704 um |
| Setup WNS, slow corner, base and ECO | +0.207 and +0.200 ns | +0.224 and +0.224 ns |
| Hold WNS, base, fast and slow corner | +0.036 and +0.144 ns | +0.023 and +0.103 ns |
| Hold WNS, ECO with 0.06 ns, fast and slow corner | +0.048 and +0.125 ns | +0.034 and +0.146 ns |
| Hold-buffer area, base and ECO | 1.96% and 2.21% | 1.94% and 2.21% |
| Power on the workload, base and ECO | 70.65 and 70.67 mW | 70.75 and 70.76 mW |
| Clock network power, base and ECO | 22.20 and 22.19 mW | 22.27 and 22.27 mW |
| clk_core register skew | 0.792 ns | 0.736 ns |
| Mean clk_core register insertion | 2.327 ns | 2.227 ns |
| SRAM clock lead on the registers' mean | 0.307 ns | 0.278 ns |
| Clock-pin slew at typical | 63.2 ps | 96.7 ps |
| Static IR drop | 0.12% | 0.14% |

Closed in release 1.3: the area recovery. The outline is at the die-area goal, utilization is 53% to the whole percent on both revisions' final databases, which the floorplan check holds as a band of 52.5% up to 53.5% (`tests/flow/bad_utilization.sh` shows it failing on each side), and every target of release 1.2 is still met. The base holds 60 spare cell groups (10,778 um2, 0.97% of the cell area), each with NAND2, NOR2, two inverters, AND-OR, OR-AND, XOR2, a 2:1 mux, a drive-4 buffer and the core's scan flop with reset, tied low by at most eight inputs a tie, fixed in place so that no cell row lies more than 158 um from a group; the spare cell check lists them by name and place on both final databases and fails on a spare that was removed, moved or connected (`tests/flow/bad_spares.sh`). The clock report now fails on a skew over 0.85 ns, a mean insertion over release 1.2's 2.327 ns or an SRAM lead outside 0 to 0.5 ns (`tests/flow/bad_clock_report.sh`). Closed in release 1.2: the clock network power work, with the ECO's round on its own routed layout (runs/18, runs/20). Closed in release 1.1.1 and 1.1: density fill on both revisions, drawn by `flow/fill.py` from the kit's own layer table and rule values, the final layout check of each filled layer's global and window density over the block (`tests/flow/bad_final_layout.sh`), timing with the fill bounded and met, and scan shift on the ECO netlist.

Open: the second mutant draw (`--seed 2`) catches 25 of 30 on the bench, under the bar of 26. Four of its survivors have written and simulated reasons, and one (`unfolder.sv:267`) shows at the ports only as one-cycle timing under back-pressure that the specification leaves free (*Cutter-WDU verification*). The kit deck's density items that the chip completes stay on the pending list of the full deck's configuration (`signoff/pending`), with their figures on the new outline. The sign-off parasitics do not contain the fill, because the installed extractor reads the database and the fill lies in the GDS only. Its effect was bounded by extracting every metal fill shape as a grounded wire, which couples more than floating fill does (runs/16, runs/19, runs/20, runs/21).

The sign-off command (`signoff`) is a tool that this project needs and does not contain; only its SIGNOFF PASS verdict counts as signed off.

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges the design and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis through legal placement with the floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | The flow by stage, each restarting from the stage whose inputs changed |
| `make signoff` | The whole flow to GDS with the repair on the routed layout and the density fill, `signoff run signoff/cutter_wdu.toml`, and the project's own checks (floorplan, notch and utilization band on the final layout, spare cells, fill placement, global and local density over the block's area, TopMetal2 spacing, timing with the fill as grounded wires, reset assertion through clear arcs, hold-buffer area, clock tree, scan shift, four-state reset); then the ECO revision, its count of changed cells, `signoff run signoff/cutter_wdu_eco.toml`, its fill, layout, floorplan and spare cell checks, its timing with fill, its clear arc timing and its scan shift. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco` | The hold and transition ECO on the routed base (`eco/`), to GDS, with its routed timing and change count |
| `make fill`, `make fill-timing` | The base revision's filled GDS (`6_filled.gds`), and its timing at both corners in both modes with the metal fill extracted as grounded wires beside the timing without fill; `make eco-fill` and `make eco-fill-timing` do the same for the ECO revision |
| `signoff run signoff/cutter_wdu_drc_full.toml --only drc` | The kit deck with its extra rule sets and its density rules on the filled base GDS, for hours in the background: the record of the density items that the chip completes; `-D results=build/flow/results/ihp-sg13g2/cutter_wdu/eco` checks the ECO revision |
| `make clear-arc-timing`, `make eco-clear-arc-timing` | Every path through a flop's clear pin on a revision's final layout, setup and hold, at both corners in both modes, with the clear arcs that the timer leaves out by default turned on; fails on a negative slack at an SRAM pin, an output port or a flop of the other clock domain (`tests/flow/bad_clear_arcs.sh FINAL_DB` shows it failing) |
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
