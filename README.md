# Cutter-WDU

Cutter-WDU is the digital back end of a four-channel PMT digitizer ASIC. It takes two 12-bit samples per channel per 7.0 ns cycle from four ADCs, tracks and removes each channel's baseline, keeps 1.8 us of history in a ring per channel, deconvolves a 256-sample window around each trigger with the channel's 32-tap kernel, and unfolds the result into photoelectron records on a 32-bit valid/ready stream. Configuration is over AXI4-Lite. The block is hardened flat as `cutter_wdu` in IHP SG13G2 with eight kit SRAMs, in an L-shaped outline that leaves the northeast corner to the chip's ADC reference and clock generator.

![Release 1.5, base revision (run 26): the eight SRAMs by name, the cells by kind, the 60 spare cell groups ringed, signal wires, and the notch at the northeast](runs/26-release-base.png)

**Release 1.5** is commit `dd94318`, signed off by run 26 (runs/26): one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone with an empty `build/`, with **SIGNOFF PASS** for `cutter_wdu` (28 passed) and `cutter_wdu_eco` (29 passed) and every project check passing on both revisions. The sign-off command's lock check finds no locked limits beside a fresh clone; run on its own in the project's checkout at commit `260c387`, whose limits files are those of `dd94318`, it passes for both configurations. The flow puts an `sg13g2_antennanp` at every SRAM input that no tie cell beside it drives and at every cell input that an SRAM output drives (`flow/sram_diodes.tcl`). The project's antenna check runs the kit's antenna deck on both filled layouts in a stricter reading, in which a diode or a driver counts only from the metal that joins it to the gate, with the SRAMs' own gates and metal; it fails a cumulative ratio over 220 and lists one over 200 (`make check-antennas`, `make eco-check-antennas`, both in `make signoff`). It finds no gate over 200 in the base and two gates of one `sg13g2_mux2_1` input at 200.6 in the ECO revision. Release 1.4's base layout (commit `14ea2a1`), rebuilt from its commit, fails this check: the two gates each of `A_ADDR[4]` and `A_ADDR[1]` of `u_work_even_buffer.u_sram.u_macro` reach 237.0 and 233.7 on Metal3 against 200 (runs/25).

Targets against release 1.5's measured figures, from run 26, whose figures are run 25's (runs/25, runs/26):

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
| SRAM clock lead on the registers' mean | 0 to 0.5 ns | 0.317 ns | frozen to the base |
| Clock-pin slew at typical | 150 ps | 110.5 ps | 110.6 ps |
| Port registers near the mean clock arrival | 500 ps | 304 ps | 303 ps |
| ADC, trigger, sync, hit stream and AXI budgets | 2.45, 3.5, 3.15 and 7.7 ns | met in the SDC's budgets | met |
| Hold buffers | at most 8% of cell area | 1.81% | 2.03%, counting every buffer that the ECO added as a hold cell |
| ECO changes | at most 3% added or resized, 2% moved | | 178 added and 189 resized (0.50%), 103 moved (0.14%) of 73,219 placed cells, antenna diodes left out; no macro moved; spares untouched |
| Static IR drop | 2% per rail | 0.15% (1.85 mV on VSS, 1.15 mV on VDD), fed over the TopMetal1 pins | 0.15% (1.86 mV) |
| Routing, antennas, LVS, DRC (kit deck, main rules) | clean | clean | clean |
| Antenna ratio on the filled GDS with the SRAMs' own gates and metal, a diode counted from the metal that joins it (project check) | 200; up to 220 stands in this reading | no gate over 200 | two gates of one `sg13g2_mux2_1` input at 200.6 on Metal3, none over 220 |
| Density | 35% Activ and Metal1 to Metal5, 15% GatPoly, 25% TopMetal1 and TopMetal2, 25% in every 800 um window; judged at chip level | over the block's area (project's final layout check): Activ 36.7%, GatPoly 17.7%, Metal1 to Metal5 37.8 to 44.5%, TopMetal1 29.6%; every 800 um window at least 34.7% Activ and 27.6% metal of its block area. Left to the chip: TopMetal2 (the chip's layer) and the windows that reach into the notch | Activ 36.7%, Metal1 to Metal5 37.0 to 43.8%, TopMetal1 28.3%; lowest window 26.4% metal; the same items left to the chip |
| Timing with the fill extracted as grounded wires | setup, hold and transition met | setup +0.001 ns at slow, hold +0.065 ns at fast, no transition miss | setup +0.261 ns at slow, hold +0.043 ns at fast, no pin over 0.75 ns |
| Kit deck, extra rule sets and density rules, on the filled GDS | clean, density at chip level | not run on release 1.5's layout; on release 1.3's, no marker but on the density items left to the chip (runs/21) | not run on release 1.5's layout |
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

Closed: every target in the table, on both revisions of release 1.5, with SIGNOFF PASS and every project check, the SRAM pin antennas among them.

Open:

- The diode procedure counts a diode as serving a cell input only within 15 um, and the legalizer put some 20 to 50 um away, so each later call added another diode there: 10 in the base, and 9 in each of the ECO's four repair rounds. The ECO's third routed round changed only those 9 diodes, and no round after it checked its routing (runs/25, runs/26).
- The base's setup margin is +0.055 ns, and +0.001 ns with the fill extracted as grounded wires; release 1.5's worst paths were not read.
- The clock-pin slew at typical is 110.5 ps, at a register of the filter's hold branch, against 84.1 ps in release 1.4; its cause has not been looked into.
- The ECO revision's utilization, 53.44%, is 0.06 points below the top of the floorplan check's band (52.5% up to 53.5%).
- The kit deck with its extra rule sets and density rules (`signoff/cutter_wdu_drc_full.toml`) ran on release 1.3's layouts (runs/21) and has not been run on release 1.4's or release 1.5's. The density items that the chip completes stay on that configuration's pending list (`signoff/pending`): TopMetal2's global density (TM2.c, 0% from the block, the chip's layer) and, in the 800 um windows that reach into the notch, Activ (AFil.g2) and Metal1 to Metal5 (M*Fil.h). Both main sign-off configurations run the kit deck's main rules on the filled GDS, and the project's final layout check holds each filled layer's global density over the block's area and its density over the block's part of every 800 um window.
- Four survivors of the second mutant draw (`--seed 2`), whose written reasons were simulated on release 1.3's RTL, one of them (`unfolder.sv:267`) shown at the ports only as one-cycle timing under back-pressure that the specification leaves free. The draw catches 26 of 30, at the bar of 26 (*Cutter-WDU verification*).
- The sign-off parasitics do not contain the fill, because the installed extractor reads the database and the fill lies in the GDS only. Its effect is bounded by extracting every metal fill shape as a grounded wire, which couples more than floating fill does (the table's row on timing with the fill).

The ECO revision's 0.06 ns hold uncertainty and 0.75 ns transition limit stand in its mode constraints (`eco/`), which the slack and electrical checks judge, because a configuration cannot tighten the locked limits. RTL freeze was declared at commit `acc903f`; the RTL changes after freeze, each with its reason, are listed in runs/14 and runs/22. The releases and their commits are listed in runs/index.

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
