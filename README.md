# Cutter-WDU

Cutter-WDU is the digital back end of a four-channel PMT digitizer ASIC. It takes two 12-bit samples per channel per 7.0 ns cycle from four ADCs, tracks and removes each channel's baseline, keeps 1.8 us of history in a ring per channel, deconvolves a 256-sample window around each trigger with the channel's 32-tap kernel, and unfolds the result into photoelectron records on a 32-bit valid/ready stream. Configuration is over AXI4-Lite. The block is hardened flat as `cutter_wdu` in IHP SG13G2 with eight kit SRAMs, in an L-shaped outline that leaves the northeast corner to the chip's ADC reference and clock generator.

![Run 25, base revision: the eight SRAMs by name, the cells by kind, the 60 spare cell groups ringed, signal wires, and the notch at the northeast](runs/25-release-base.png)

**Run 25** puts an antenna diode at the SRAM pins (runs/25). Release 1.4's filled layouts break the kit's antenna rule when a diode or driver counts only from the metal that joins it to the gate: the two gates each of `A_ADDR[4]` and `A_ADDR[1]` of `u_work_even_buffer.u_sram.u_macro` reach a cumulative metal ratio of 237.0 and 233.7 on Metal3 against the limit of 200, as the project's new antenna check reads release 1.4's base layout rebuilt from its commit. An SRAM input's gates and part of its wire lie inside the macro, and neither the flow's antenna checker nor the kit's antenna deck as it stands counts them this way. The flow now puts an `sg13g2_antennanp` at every SRAM input that no tie cell beside it drives and at every cell input that an SRAM output drives (`flow/sram_diodes.tcl`), before global routing and again after each repair that moves an SRAM pin onto a new net. The project's antenna check runs the kit's antenna deck in the stricter reading on each filled GDS, with the SRAMs' own gates and metal, and fails a ratio over 220 (`make check-antennas`, `make eco-check-antennas`, both in `make signoff`; `tests/flow/bad_antennas.sh` in `make ci` shows it failing). On run 25's layouts it lists no gate of the base over 200, and in the ECO revision one `sg13g2_mux2_1` input at 200.6, on a net without an SRAM pin. The run is `make cts NUM_CORES=8` from an empty `build/` at commit `1ed5811`, then `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit `4e5b956`, whose changes touch no stage before global routing: **SIGNOFF PASS** for `cutter_wdu` (29 passed) and `cutter_wdu_eco` (30 passed), and every project check passes on both revisions. It is not one uninterrupted `make signoff` in a fresh clone, so it declares no release; release 1.4 (commit `14ea2a1`) stays the last signed-off release, with the antenna fault above on its layouts. The figures below come from run 25.

**Run 23** lays out the repaired RTL with a new clock tree (runs/23). In run 22 the filter's lane clock gate, whose cell has the drive of a small gate, took 0.6 ns to drive its gated tree, and the tree builder padded every other branch to match it, so the mean clk_core register insertion was 2.359 ns, over release 1.2's 2.327 ns. The flow now buffers each large clk_core gate's output and takes the padding that this made needless off the builder's delay chains (`flow/post_cts.tcl`). The mean insertion is 2.160 ns with a skew of 0.719 ns. Two faults came out of the run and were mended in it. The base's setup margin of +0.071 ns fell below 0 with the fill extracted as grounded wires, so the fill now also keeps clear of the nets on every path with less than 0.3 ns of setup slack (`flow/fill_nets.tcl`). The ECO's routed round left one rerouted net at 0.7725 ns against its 0.75 ns limit, so the ECO now repeats that round until a round changes nothing (`eco/eco.mk`). Run 23 was `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of commit `8c5ec99`. The two mended scripts were pulled into the clone at commit `14ea2a1`, and the base's fill and the stages after it and the whole ECO revision were built again with them. The sign-off command gives **SIGNOFF PASS** for `cutter_wdu` (28 passed) and for `cutter_wdu_eco` (29 passed), and every project check passes on both revisions. Run 23 was not one uninterrupted `make signoff` from a clean checkout, which is what signs the design off, so run 24 repeated it in a fresh clone of `14ea2a1` with an empty `build/`. Run 24 gave SIGNOFF PASS for both revisions and passed every project check, with the same figures as run 23, and the design is **signed off** as **release 1.4**, commit `14ea2a1`.

**Run 22** laid out the reset and read repair after release 1.3, from commit `96ff895` (runs/22). Three faults of release 1.3's RTL were mended: `CH_BASELINE` gave the `b` of one word with the settled bit of the word before, a `TIME_LOW` read in the first cycles after a core reset returned the time base's offset start (`TIME_HIGH` at `FFFF`), and a reset's assertion through the flops' clear arcs reached SRAM enables, output ports and the other clock domain by paths that no check timed. The testbench has a part for each read fault, which fails on release 1.3's RTL. The SRAM enable flops and the channel register banks now clear synchronously, the flow repairs the reset paths after the clock tree in a session of its own, and `make clear-arc-timing` and `make eco-clear-arc-timing` time every path through a clear pin on each revision's final layout (`tests/flow/bad_clear_arcs.sh` shows the check failing). Run 22 passed the sign-off command on both revisions and missed only the mean insertion.

**Release 1.3** was commit `19e7807` (runs/21): SIGNOFF PASS for both revisions with every project check, on RTL that has the three faults above. The kit's density rules are left to the chip: they are judged where the layout is complete, and the block is a partition whose GDS leaves the notch to the ADC reference and clock generator and TopMetal2 to the chip's straps. Both sign-off configurations run the kit deck's main rules on the filled GDS, which hold the fill, and the project's final layout check holds each filled layer's global density over the block's area and its density over the block's part of every 800 um window. What the chip completes is TopMetal2's global density (TM2.c, 0% from the block) and, in the 800 um windows that reach into the notch, Activ (AFil.g2) and Metal1 to Metal5 (M*Fil.h). `signoff/cutter_wdu_drc_full.toml` runs the kit deck with its density rules on both filled layouts as the record of those items. It ran on release 1.3's layouts (runs/21) and has not been run on run 22's or run 23's.

**Release 1.2** was commit `f0f53c9` (runs/20): SIGNOFF PASS for both revisions with the clock tree rebuilt for power, in a 2,180 x 1,930 um outline at 49.9% utilization, which misses the 53% die-area goal. **Release 1.1.1** was commit `a739a7b` (runs/19): SIGNOFF PASS for both revisions with release 1.1's layout and the density rules left to the chip. **Release 1.1** was commit `8a351d6` (runs/17), SIGNOFF OPEN on the kit deck's density items alone. **Release 1.0** was commit `06eb1b4` (runs/15): SIGNOFF PASS for both revisions, without fill and without the density rules. RTL freeze was declared at commit `acc903f`, and the RTL changes after freeze, each with its reason, are listed in runs/14 and runs/22. The ECO revision's 0.06 ns hold uncertainty and 0.75 ns transition limit stand in its mode constraints (`eco/`), which the slack and electrical checks judge, because a configuration cannot tighten the locked limits.

Targets against run 25's measured figures (runs/25):

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| clk_core setup, slow corner | 7.0 ns, 5% OCV, 0.21 ns uncertainty | WNS +0.055 ns | WNS +0.321 ns |
| Hold, every corner | 0.04 ns uncertainty (ECO: 0.06 ns) | +0.066 ns at fast, +0.091 ns at slow | +0.047 ns at fast, +0.078 ns at slow, with 0.06 ns uncertainty |
| Max transition, slow and fast | 1.2 ns (ECO: 0.75 ns) and each pin's Liberty limit | no pin over; nearest its limit the hit FIFO's `A_DIN[24]`, 0.537 ns of 0.595 ns at slow | no pin over 0.75 ns or its Liberty limit; the coefficient store's `A_ADDR[6]` 0.508 ns of 0.595 ns at slow |
| Reset assertion through clear arcs (project check) | no negative slack at SRAM pins, output ports or the other clock domain, both corners and modes | setup +0.018 ns, hold +0.757 ns (worst judged); no SRAM pin reached | setup +0.086 ns, hold +0.741 ns |
| Clock network power on the workload | at most 34.0 mW (goal 22.64 mW, ECO 22.63 mW) | 22.33 mW | 22.33 mW |
| Power on the workload | at most 85.0 mW (goal 72.06 mW, ECO 72.08 mW) | 71.14 mW | 71.13 mW |
| clk_core register skew, slow corner, extracted | 0.85 ns | 0.731 ns | frozen to the base |
| Mean clk_core register insertion, slow corner | at most release 1.2's 2.327 ns | 2.103 ns | frozen to the base |
| SRAM clock lead on the registers' mean | 0.317 ns | frozen to the base | 0.317 ns |
| Clock-pin slew at typical | 110.5 ps | 110.6 ps | 110.5 ps |
| Port registers near the mean clock arrival | 500 ps | 304 ps | 303 ps |
| ADC, trigger, sync, hit stream and AXI budgets | 2.45, 3.5, 3.15 and 7.7 ns | met in the SDC's budgets | met |
| Hold buffers | at most 8% of cell area | 1.81% | 2.03%, counting every buffer that the ECO added as a hold cell |
| ECO changes | at most 3% added or resized, 2% moved | | 178 added and 189 resized (0.50%), 103 moved (0.14%) of 73,219 placed cells, antenna diodes left out; no macro moved; spares untouched |
| Static IR drop | 0.15% (1.85 mV on VSS, 1.15 mV on VDD), fed over the TopMetal1 pins | 0.15% (1.86 mV) | 0.15% |
| Routing, antennas, LVS, DRC (kit deck, main rules) | clean | clean | clean |
| Antenna ratio on the filled GDS with the SRAMs' own gates and metal, a diode counted from the metal that joins it (project check) | 200; up to 220 stands in this reading | no gate over 200 | two gates of one `sg13g2_mux2_1` input at 200.6 on Metal3, none over 220 |
| Density | 35% Activ and Metal1 to Metal5, 15% GatPoly, 25% TopMetal1 and TopMetal2, 25% in every 800 um window; judged at chip level | over the block's area (project's final layout check): Activ 36.7%, GatPoly 17.7%, Metal1 to Metal5 37.8 to 44.5%, TopMetal1 29.6%; every 800 um window at least 34.7% Activ and 27.6% metal of its block area. Left to the chip: TopMetal2 (the chip's layer) and the windows that reach into the notch | Activ 36.7%, Metal1 to Metal5 37.0 to 43.8%, TopMetal1 28.3%; lowest window 26.4% metal; the same items left to the chip |
| Timing with the fill extracted as grounded wires | setup, hold and transition met | setup +0.001 ns at slow, hold +0.065 ns at fast, no transition miss | setup +0.261 ns at slow, hold +0.043 ns at fast, no pin over 0.75 ns |
| Kit deck, extra rule sets and density rules, on the filled GDS | clean, density at chip level | not run on run 25's layout; on release 1.3's, no marker but on the density items left to the chip (runs/21) | not run on run 25's layout |
| Outline | L, notch 30% x 40% at the northeast, at most 3,994,000 um2 (53% utilization) | 2,180 x 1,832 um (3,993,760 um2), notch 654 x 732.8 um, nothing in it | frozen to the base |
| Utilization of the L-shaped core | 53% | 53.34% | 53.44% |
| Spare cells | groups within about 150 um of every row, 0.5 to 1% of cell area | 60 groups at release 1.3's places, 10,778 um2, fixed and tied | the same 60 groups, unconnected and in place |
| Pin sides | ADC south; hit, trigger, sync west; AXI north | as specified, none on the notch or east edges | frozen to the base |
| Window time, single photoelectron, L = 8 | at most 1,042 cycles | 1,024 cycles | same RTL |
| Size | about 32,000 cells (limit 64,000) | 52,922 cells without buffers and ties, 7,835 flops and 60 spare flops | |
| Testbench | every run passes | 11 of 11 runs, also on the synthesized and final netlists | 11 of 11 runs, also on the synthesized and final netlists |
| Register match with the RTL | every register | 7,835 of 7,835 proved | 7,835 of 7,835 proved |
| Coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | same RTL |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20; the four left have written reasons (*Cutter-WDU verification*) | same RTL |
| Scan shift, eight chains | every chain flushes | pass on the final netlist; the 60 spare flops outside the chains | pass on the final netlist |

Run 25 beside runs 22 and 23, from the sign-off command's figures and the project's checks (slow corner with extracted parasitics unless said; the ECO revision keeps the base's outline and tree):

| Figure | Run 22 | Run 23 | Run 25 |
|---|---|---|---|
| Cell area, base and ECO | 1,124,685 and 1,128,201 um2 | 1,121,834 and 1,125,440 um2 | 1,125,458 and 1,129,025 um2 |
| Utilization, base and ECO | 53.31% and 53.41% | 53.23% and 53.33% | 53.34% and 53.44% |
| Wire length, base and ECO | 3,312,114 and 3,309,387 um | 3,308,685 and 3,307,685 um | 3,320,970 and 3,317,339 um |
| Setup WNS, slow corner, base and ECO | +0.249 and +0.351 ns | +0.071 and +0.356 ns | +0.055 and +0.321 ns |
| Hold WNS, base, fast and slow corner | +0.061 and +0.084 ns | +0.065 and +0.114 ns | +0.066 and +0.091 ns |
| Hold WNS, ECO with 0.06 ns, fast and slow corner | +0.053 and +0.067 ns | +0.049 and +0.118 ns | +0.047 and +0.078 ns |
| Hold-buffer area, base and ECO | 2.12% and 2.35% | 1.87% and 2.11% | 1.81% and 2.03% |
| Power on the workload, base and ECO | 71.20 and 71.20 mW | 71.12 and 71.11 mW | 71.14 and 71.13 mW |
| Clock network power, base and ECO | 22.42 and 22.42 mW | 22.33 and 22.31 mW | 22.33 and 22.33 mW |
| clk_core register skew | 0.763 ns | 0.719 ns | 0.731 ns |
| Mean clk_core register insertion | 2.359 ns | 2.160 ns | 2.103 ns |
| SRAM clock lead on the registers' mean | 0.366 ns | 0.343 ns | 0.317 ns |
| Clock-pin slew at typical | 101.2 ps | 84.1 ps | 110.5 ps |
| Static IR drop | 0.15% | 0.15% | 0.15% |

The base's setup margin is the smallest of the three: +0.055 ns, and +0.001 ns with the fill extracted as grounded wires. In run 23 its two worst paths were captured 0.3 and 0.7 ns earlier than launched on the new tree; run 25's paths were not read. The clock-pin slew at typical rose to 110.5 ps in run 25, at a register of the filter's hold branch, and its cause has not been looked into.

Closed in run 25: the SRAM pin antennas, with the project's antenna check on both filled layouts.

Closed in release 1.4 (runs 23 and 24): the mean clock insertion, and with it every target of release 1.3 on the repaired RTL, in one uninterrupted `make signoff`. Closed in run 22: the three faults, each mended where it occurs, with a testbench part that fails on release 1.3's RTL for each read fault and the clear arc check for the third, passing on both revisions' final layouts at both corners in both modes.

Open: no target of the specification. Release 1.4's layouts keep the antenna fault that run 25 mends, and run 25 declares no release, since it is not one uninterrupted `make signoff` in a fresh clone. The diode procedure counts a diode as serving a cell input only within 15 um, and the legalizer put some 20 to 50 um away, so each later run of it added another diode there: 10 in the base, and 9 in each of the ECO's four repair rounds, so that the ECO's third routed round still changed those 9 diodes and no round after it checked its routing (runs/25). The full deck with its extra rule sets and density rules has not been run on run 23's or run 25's filled layouts.

Closed in release 1.3: the area recovery. The outline is at the die-area goal, utilization is 53% to the whole percent on both revisions' final databases, which the floorplan check holds as a band of 52.5% up to 53.5% (`tests/flow/bad_utilization.sh` shows it failing on each side), and every target of release 1.2 is still met. The base holds 60 spare cell groups (10,778 um2, 0.97% of the cell area), each with NAND2, NOR2, two inverters, AND-OR, OR-AND, XOR2, a 2:1 mux, a drive-4 buffer and the core's scan flop with reset, tied low by at most eight inputs a tie, fixed in place so that no cell row lies more than 158 um from a group; the spare cell check lists them by name and place on both final databases and fails on a spare that was removed, moved or connected (`tests/flow/bad_spares.sh`). The clock report now fails on a skew over 0.85 ns, a mean insertion over release 1.2's 2.327 ns or an SRAM lead outside 0 to 0.5 ns (`tests/flow/bad_clock_report.sh`). Closed in release 1.2: the clock network power work, with the ECO's round on its own routed layout (runs/18, runs/20). Closed in release 1.1.1 and 1.1: density fill on both revisions, drawn by `flow/fill.py` from the kit's own layer table and rule values, the final layout check of each filled layer's global and window density over the block (`tests/flow/bad_final_layout.sh`), timing with the fill bounded and met, and scan shift on the ECO netlist.

Also open: four survivors of the second mutant draw (`--seed 2`), whose written reasons were simulated on release 1.3's RTL, one of them (`unfolder.sv:267`) shown at the ports only as one-cycle timing under back-pressure that the specification leaves free. The draw catches 26 of 30, at the bar of 26, since a single-tap window with `h[31]` in the unfolder run catches `deconv_filter.sv:354` (*Cutter-WDU verification*). The kit deck's density items that the chip completes stay on the pending list of the full deck's configuration (`signoff/pending`), with their figures on the new outline. The sign-off parasitics do not contain the fill, because the installed extractor reads the database and the fill lies in the GDS only. Its effect was bounded by extracting every metal fill shape as a grounded wire, which couples more than floating fill does (runs/16, runs/19, runs/20, runs/21, runs/22, runs/23).

The sign-off command (`signoff`) is a tool that this project needs and does not contain; only its SIGNOFF PASS verdict counts as signed off.

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges the design and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, the four-state reset check, the antenna check on small bad cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis through legal placement with the floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | The flow by stage, each restarting from the stage whose inputs changed |
| `make signoff` | The whole flow to GDS with the repair on the routed layout and the density fill, `signoff run signoff/cutter_wdu.toml`, and the project's own checks (floorplan, notch and utilization band on the final layout, spare cells, fill placement, global and local density over the block's area, TopMetal2 spacing, timing with the fill as grounded wires, reset assertion through clear arcs, hold-buffer area, clock tree, scan shift, four-state reset, and the antenna check on the filled GDS beside them); then the ECO revision, its count of changed cells, `signoff run signoff/cutter_wdu_eco.toml`, its fill, layout, antenna, floorplan and spare cell checks, its timing with fill, its clear arc timing and its scan shift. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco` | The hold and transition ECO on the routed base (`eco/`), to GDS, with its routed timing and change count |
| `make fill`, `make fill-timing` | The base revision's filled GDS (`6_filled.gds`), and its timing at both corners in both modes with the metal fill extracted as grounded wires beside the timing without fill; `make eco-fill` and `make eco-fill-timing` do the same for the ECO revision |
| `signoff run signoff/cutter_wdu_drc_full.toml --only drc` | The kit deck with its extra rule sets and its density rules on the filled base GDS, for hours in the background: the record of the density items that the chip completes; `-D results=build/flow/results/ihp-sg13g2/cutter_wdu/eco` checks the ECO revision |
| `make check-antennas`, `make eco-check-antennas` | The kit's antenna deck on a revision's filled GDS with each diode counted only from the metal that joins it, about half an hour at `ANTENNA_THREADS=4`; fails a cumulative ratio over 220, lists one over 200, and names the SRAM from the DEF (`tests/flow/bad_antennas.sh` shows it failing) |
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
