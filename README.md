# Cutter-WDU

Cutter-WDU is the digital back end of a four-channel PMT digitizer ASIC. It takes two 12-bit samples per channel per 7.0 ns cycle from four ADCs, tracks and removes each channel's baseline, keeps 1.8 us of history in a ring per channel, deconvolves a 256-sample window around each trigger with the channel's 32-tap kernel, and unfolds the result into photoelectron records on a 32-bit valid/ready stream. Configuration is over AXI4-Lite. The block is hardened flat as `cutter_wdu` in IHP SG13G2 with eight kit SRAMs, in an L-shaped outline that leaves the northeast corner to the chip's ADC reference and clock generator.

![Routed layout of release 1.0, base revision, north up, with the notch at the northeast](runs/15-release-base.png)

**Release 1.0** is commit `06eb1b4`. `make signoff` from a clean checkout (started at `2753444` and brought to `06eb1b4` before the stages that the later commits change, runs/15) rebuilt the block from RTL to GDS, repaired it on the routed layout, built the hold and transition ECO on top, and ran the sign-off command on both revisions and every project check (runs/15). The **base revision is signed off**: SIGNOFF PASS for `cutter_wdu`, and every project check passes. The **ECO revision** (`signoff/cutter_wdu_eco.toml`) is **signed off** too: SIGNOFF PASS for `cutter_wdu_eco`, with the clock tree, pins, ports, outline and logic held to the base by its frozen table, and its change count within budget. Its 0.06 ns hold uncertainty and 0.75 ns transition limit stand in its mode constraints (`eco/`), which the slack and electrical checks judge, because a configuration cannot tighten the locked limits. The figures below come from that run, and `runs/signoff.csv` holds its record. RTL freeze was declared at commit `acc903f`, and two RTL changes after freeze, each with its sign-off report as reason, are listed in runs/14.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| clk_core setup, slow corner | 7.0 ns, 5% OCV, 0.21 ns uncertainty | WNS +0.246 ns | WNS +0.284 ns |
| Hold, every corner | 0.04 ns uncertainty (ECO: 0.06 ns) | +0.053 ns at fast, +0.151 ns at slow | +0.042 ns at fast, +0.174 ns at slow, with 0.06 ns uncertainty |
| Max transition, slow and fast | 1.2 ns (ECO: 0.75 ns) and each pin's Liberty limit | no pin over; SRAM inputs at most 0.545 ns of 0.595 ns | no pin over 0.75 ns (worst 0.741 ns at slow) or its Liberty limit |
| Clock-pin slew at typical | 150 ps | 72.6 ps | 75.3 ps |
| Port registers near the mean clock arrival | 500 ps | 185 ps | 187 ps |
| ADC, trigger, sync, hit stream and AXI budgets | 2.45, 3.5, 3.15 and 7.7 ns | met in the SDC's budgets | met |
| Hold buffers | at most 8% of cell area | 1.69% | 1.93%, counting every buffer that the ECO added as a hold cell |
| ECO changes | at most 3% added or resized, 2% moved | | 200 added and 204 resized (0.56%), 100 moved (0.14%) of 72,248 placed cells; no macro moved |
| Static IR drop | 2% per rail | 0.24% (2.8 mV), fed over the TopMetal1 pins | 0.24% (2.8 mV) |
| Power on the workload | | 97.6 mW (clock 48.9 mW) | 97.7 mW |
| Routing, antennas, LVS, DRC (kit deck, main rules) | clean | clean | clean |
| Outline | L, notch 30% x 40% at the northeast, at most 4,207,400 um2 | 2,180 x 1,930 um (4,207,400 um2), notch 654 x 772 um, nothing in it | frozen to the base |
| Utilization | 53% | 51.3% | 51.4% |
| Pin sides | ADC south; hit, trigger, sync west; AXI north | as specified, none on the notch or east edges | frozen to the base |
| Window time, single photoelectron, L = 8 | at most 1,042 cycles | 1,024 cycles | same RTL |
| Size | about 32,000 cells (limit 64,000) | 52,775 cells without buffers and ties, 7,786 flops | |
| Testbench | every run passes | 15 of 15, also on the synthesized and final netlists | 15 of 15, also on the final netlist |
| Register match with the RTL | every register | 7,823 of 7,823 proved | 7,823 of 7,823 proved; the netlist equals the base's |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | same RTL |
| Scan shift, eight chains | every chain flushes | pass on the final netlist | not run on the ECO netlist |

Closed in the base revision: every check of the sign-off command, including setup and hold at every corner, slew and load, clock-pin slew and the register match against the RTL, which were open at RTL freeze. The kit deck's extra rule sets ran in full on the layout at RTL freeze (0 markers, 2 h 45 min) and were started on the release layout, where they had not finished at the time of this commit (runs/15). Open: the kit deck's density rules fail on the release layout, because neither revision has metal or active fill (Metal1 to Metal5 at 6 to 22% and Activ at 26.5% against a 35% minimum); the sign-off configurations do not run them. Scan shift was simulated on the base netlist only.

The sign-off command (`signoff`) is a tool that this project needs and does not contain; only its SIGNOFF PASS verdict counts as signed off.

## Using it

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which judges the design and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis through legal placement with the floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | The flow by stage, each restarting from the stage whose inputs changed |
| `make signoff` | The whole flow to GDS with the repair on the routed layout and the density fill, `signoff run signoff/cutter_wdu.toml`, and the project's own checks (floorplan and notch on the final layout, fill placement and local density, TopMetal2 spacing, timing with the fill as grounded wires, hold-buffer area, clock tree, scan shift, four-state reset); then the ECO revision, its count of changed cells, `signoff run signoff/cutter_wdu_eco.toml`, its fill and layout checks, its timing with fill and its scan shift. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco` | The hold and transition ECO on the routed base (`eco/`), to GDS, with its routed timing and change count |
| `make fill`, `make fill-timing` | The base revision's filled GDS (`6_filled.gds`), and its timing at both corners in both modes with the metal fill extracted as grounded wires beside the timing without fill; `make eco-fill` and `make eco-fill-timing` do the same for the ECO revision |
| `signoff run signoff/cutter_wdu_drc_full.toml --only drc` | The kit deck with its extra rule sets and the density rules on the filled base GDS, for hours in the background; `-D results=build/flow/results/ihp-sg13g2/cutter_wdu/eco` checks the ECO revision |
| `make views` | The base revision's hand-off views in `build/views/base`: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF at each corner and the SDC of both modes; `make views VIEW_REVISION=eco` gives the ECO revision's in `build/views/eco` |
| `make layout-png` | A picture of the base revision's final layout in `build/layout/cutter_wdu_base.png`, with the SRAMs by instance name, the cells coloured by kind, the signal wires and the notch hatched; `LAYOUT_REVISION=eco` draws the ECO revision |
| `make vectors` | Regenerates the model's vectors in `tests/cases/vectors` |

`build/` holds every generated file and is never committed.

## Documents

- `doc/interface.rst`: ports, registers, record formats, resets and the rules where requests meet.
- `doc/plan.rst`: the plan, with its cycle budgets, clocking and floorplan.
- `doc/design_review.rst`: the cases found in the plan and how each is covered.
- `doc/verification.rst`: the testbench runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
