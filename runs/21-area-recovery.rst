Area recovery: the outline at 53% utilization, with spare cells
===============================================================

Release 1.2 was signed off in a 2,180 x 1,930 um box at 49.9% utilization of the L-shaped core (1,099,850 um2 of cells and 723,355 um2 of SRAM over 3,653,797 um2), against the specification's 53%. The outline had been sized at RTL freeze for release 1.0's tree and repair, and release 1.2's tree gave about 50,000 um2 of cells back. This run moves the outline to 53%, adds spare cell groups to the base and closes both revisions again.

What release 1.2's layout shows
-------------------------------

Release 1.2's own databases were read without running anything on them again: the placement density of ``3_place.odb`` and ``6_final.odb`` in 50 um bins (cell area over row area, fill cells left out), and the global router's usage against the capacity that it left for routing in ``5_1_grt.odb``, per 7.2 um gcell and layer.

.. image:: 21-density-12.png
   :width: 600

.. image:: 21-congestion-12.png
   :width: 600

.. list-table:: Release 1.2's final layout by region
   :header-rows: 1

   * - Region
     - Density
     - Share of the cell area
   * - Row 1 gap (ADC)
     - 35.6%
     - 3.1%
   * - Channel M
     - 37.9%
     - 27.4%
   * - Row 2 gap
     - 61.7%
     - 5.4%
   * - Channel U
     - 44.8%
     - 24.2%
   * - Row 3 gap
     - 63.2%
     - 5.5%
   * - Cross channel
     - 54.4%
     - 11.3%
   * - Row 4 gap
     - 66.3%
     - 2.9%
   * - Channel N
     - 32.7%
     - 20.0%

- Channels M and U are dense in their central column between the SRAMs (58 to 61%) and nearly empty at their ends over and under the SRAMs: channel M below 25% west of x 450 and east of x 1,700, channel U west of x 350 and east of x 1,800. The four ends hold 458,000 um2 of rows and 10,100 um2 of cells.
- Channel N is empty northwest of the hit FIFO (241,108 um2 of rows at 1%, above y 1,600 west of x 728 and above y 1,750 to x 950) and above the coefficient store from y 1,700 (58,736 um2 at 6%). Beside the coefficient store, the Row 4 gap is the densest region of the block.
- Bins below 25% hold 805,324 um2 of rows, 30.6% of the row area.
- Global route had no overflow. Its busiest cuts were the Row 4 gap (70% of its vertical capacity) and the cross channel's west mouth (78%). Metal2 to Metal5 used 45.0, 38.5, 13.1 and 8.7% of their routing capacity.

The SRAMs keep their size and stand 20 um from the west and east core edges, so a narrower box takes a full-height strip out of the central column, about 940 um2 of cells per um of width, and narrows the Row 4 gap (its wire use would be 78% at 2,124 um and 89% at 2,069 um). A lower box takes full-width strips out of channels M, U and N in the ratio 0.34 : 0.26 : 0.40, which are the emptiest rows. The measurements pointed to keeping the width and giving up height.

The outline and its trials
--------------------------

The die-area goal of at most 3,994,000 um2 counts release 1.2's cells and SRAMs, about 11,000 um2 of spares and the ECO's 3,600 um2 at 53%, a 3,467,500 um2 L-shaped core by the floorplan check's count. Four trials went through global route at four threads, each from synthesis with the spare groups of its time, and were read against release 1.2's databases at the same stage. The clock figures are the clock report's on placement parasitics at the tree stage, and the clock power is ``scripts/power/clock_power.tcl`` at typical with the workload's gate activity, as in run 20.

.. list-table::
   :header-rows: 1

   * - Trial
     - Box (um)
     - Tree stage: skew, mean insertion, SRAM lead (ns)
     - Clock network (mW, estimate)
     - Global route: overflow, setup WNS, hold WNS (ns)
     - Wire (um)
   * - Release 1.2
     - 2,180 x 1,930
     - 0.684, 2.670, 0.387
     - 22.50
     - 0, -0.029, -0.004
     - 4,458,729
   * - A
     - 2,124 x 1,880
     - 0.941, 2.704, 0.362
     - 23.27
     - 0, -0.035, +0.015
     - 4,518,496
   * - B
     - 2,080 x 1,920
     - 1.014, 2.662, 0.230
     - 23.47
     - 0, +0.096, +0.051
     - 4,507,351
   * - C
     - 2,180 x 1,832, M:U 300:240, tree detours taken out
     - 0.735, 2.630, 0.238
     - 22.50
     - 0, -0.038, -0.117
     - 4,480,848
   * - D
     - as C, gate delay stages capped
     - 0.662, 2.609, 0.265
     - 22.40
     - 0, +0.031, -0.043
     - 4,482,496

Trials A (release 1.2's aspect ratio) and B (narrower) both lost the tree. In trial A the latest 60 registers, the unfolder's peak select and lane 0 in the cross channel's west half, arrived at 3.17 to 3.22 ns against a median of 2.70 ns. Their path ran from ``clkbuf_2_1_0_clk_core_regs`` at (544, 1202) to ``clkbuf_4_4_0_clk_core_regs`` at (90, 1459) and back to ``clkbuf_7_32__f_clk_core_regs`` at (415, 1191): the tree builder puts each H-tree level at the centre of its region, and that region's centre lay in channel N's empty northwest corner. The detour cost 0.7 ns. Trial B put the same kind of buffer 644 um off its way (``clkbuf_2_3_0_clk_core_regs``). Both also read 0.8 to 1.0 mW more clock power than release 1.2, mostly from 40 more leaf buffers, and 1.1 to 1.3% more wire.

Trial C lowered the box instead and gave channel U a larger share, and ``flow/post_cts.tcl`` now moves an inner H-tree buffer whose route from parent to children runs more than 250 um longer through it to the nearest point of the box between its parent and its children's centre (three buffers in trial C, 305 to 428 um each). Its skew of 0.735 ns was set by the filter's lane registers at the east end of channel M (2.996 ns), whose branch had four delay stages at its clock gate to bring its earliest register up to the free registers' first percentile. The branch spans 0.5 ns, so the fourth stage made it the latest in the block. The gate delay step now stops before a stage that would make a branch's latest register later than the latest free register. Trial D, with three stages on the lane gate, read 0.662 ns, below release 1.2's 0.684 ns at the same stage, with a mean insertion 0.06 ns lower and the SRAM lead within the plan's 0 to 0.5 ns.

Trial D met setup at global route (+0.031 ns against release 1.2's -0.029 ns) with one hold endpoint at -0.043 ns, no overflow and 0.5% more wire than release 1.2 in a box 5% smaller. Trial C's hold after the global-route repair was -0.117 ns, from the wires that the incremental route gave the repaired nets. The repair on the routed layout closed -0.224 ns in release 1.2's run, so this is within its reach. Static IR drop, read by ``analyze_power_grid`` at the slow corner with placement parasitics and default activity, was 0.97% on VDD and 0.91% on VSS in trial D's tree-stage database against 1.28% and 1.03% in release 1.2's read the same way. This method reads about ten times the sign-off figure and serves only to compare. The pins keep their ranges (``flow/pins.tcl``): the 96 ADC pins over 704 um of the south edge (7.3 um apart), the 34 hit stream pins over 434 um of the west edge (12.8 um) and the test pins over 298 um.

Spare cells
-----------

Each group holds a NAND2, a NOR2, two inverters, an AND-OR, an OR-AND, an XOR, a 2:1 mux, a drive-4 buffer and an ``sg13g2_sdfrbpq_1``, with three tie-low cells for its 23 inputs. The groups stand on lines through each macro row's gaps and through each channel, one line per 250 um of channel height, about 250 um apart along each line. An earlier placement on a square grid over the L put several groups into the same row gap where the grid points fell on SRAMs and left the notch's edge uncovered (63 groups, a row point 182 um from a group); the groups are now spread along each line over the rows that it crosses. On the chosen outline there are 60 groups, 10,778 um2, and the farthest row point is 158 um from a group.

First full run
--------------

Trial D's flow ran as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``b746d6c`` with an empty ``build/``, with the die-area and utilization rows taken out of ``signoff/pending`` in the clone. Two earlier starts were stopped within 20 minutes, after CI on the same commits found the spare cells' supply pins unconnected (``global_connect`` leaves a ``dont_touch`` instance alone, so the spares now connect before ``dont_touch`` is set) and the floorplan check counting the spare flops as unstitched scan flops (they are now counted apart). Before either fix, no spare-related check had run on a database that had them.

At global route the run had setup +0.095 ns and hold -0.026 ns, with no overflow. The base revision then gave:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 151 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst wire27946/A 1.347 ns (at most 1.2), _119043_/Y 1.347 ns (at most 1.2)
   SIGNOFF FAIL cutter_wdu (not signed off): 28 passed; failed: electrical
   check_floorplan: PASS utilization 52.85% is inside the band of 52.5% up to but not including 53.5%
   check_spares: PASS, 60 groups of spare cells fixed in place and tied low
   hold_buffers: 1220 hold buffers, 19857 um2 of 1108615 um2 cell area, 1.79% (cap 8.0%)
   clock_report: clk_core register skew 0.736 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.437 ns, limit up to 2.327 ns, FAIL
   clock_report: clk_core SRAM lead on the registers' mean 0.251 ns, limit 0.000 to 0.500 ns, PASS
   Scan: the netlist holds 7846 scan flops, 60 of them spare flops, and the chains 7786

Every other item passed: setup +0.166 ns at the slow corner, hold +0.059 ns at the fast corner, 70.76 mW on the workload with 22.28 mW in the clock network (goals 72.06 and 22.64 mW), IR drop 0.14%, DRC and LVS clean, the final layout check, the four-state reset check and scan shift. The ECO revision built on top of it added 169 cells and resized 182 (0.49%) in its first round, moved 86 (0.12%) and no macro, and its own round on the routed layout added 11 and resized 9. It gave SIGNOFF PASS for ``cutter_wdu_eco`` (30 passed: setup +0.154 ns, hold +0.038 ns at the fast corner with 0.06 ns uncertainty, 70.78 mW, clock network 22.29 mW), 52.94% utilization and the spare check's PASS on its final database. Its fill timing failed: with the metal fill extracted as grounded wires, ``scan_out[7]`` reached 0.753 ns against the ECO's 0.75 ns, although it had been under the 30% margin at which the fill keeps clear of a net. The fill now keeps clear of every net that reaches an output port, since the chip sets its load (82 more nets in the ECO revision).

.. image:: 21-first-run-base.png
   :width: 600

The picture shows the first full run's base layout with the spare groups ringed. The empty ends of channels M and U are narrower than in release 1.2, and channel N's northwest corner is still the emptiest area.

Two faults came out of it.

- The slew miss was one net: ``_119043_``, an ``sg13g2_xnor2_1`` in channel N beside the notch, drove 390 um of wire to a repair buffer at 1.35 ns. The routed repair steps a driver up one drive where ``repair_design`` leaves it near its limit, but the kit has no stronger XNOR2, so nothing changed it. Such a driver now gets an ``sg13g2_buf_4`` at its pin, as an SRAM output over its load limit does. On this run's routed database the repair then left no slew violation (2 drivers buffered at the pin).
- The mean insertion was 0.11 ns over release 1.2's, although the tree below the root was 0.1 ns faster. The first buffer after the ``clk_core`` port, which the repair before the tree adds on the port's net, stood at (1264, 1255), under the coefficient store and 830 um from the pin, against (1267, 1489) above the store in release 1.2. The port's ``sg13g2_buf_4`` driver model drove a wire that had to route round the SRAM, and the buffer's output arrived at 0.530 ns (extracted) against release 1.2's 0.321 ns. ``flow/post_cts.tcl`` now moves each clock port's first buffer beside its pin. Timed on global-route parasitics, where release 1.2 reads a root of 0.497 ns and a mean register insertion of 2.897 ns and this run 0.919 and 3.074 ns, the tree from this run's placement with the buffer moved reads 0.163 and 2.808 ns.

Second full run
---------------

The second run has both fixes and the fill's port nets. It is not a release run: to reach the ECO in the time left, it reused the first run's synthesis, floorplan and placement, which the flow makes the same at eight threads from unchanged inputs, and ran the tree onward with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a copy of the working tree that equals commit ``2b236ad`` with the fill change of the commit after it and without the four outline rows in ``signoff/pending``. Release 1.3 is declared only from a fresh clone with an empty ``build/``.

.. code-block:: none

   post_cts: clk_core's first buffer wire27105 moved beside its pin, to (1509, 1818)
   route_repair: after repair, routed parasitics on unchanged nets, 0 slew and 0 load violations
   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 52.91% is inside the band of 52.5% up to but not including 53.5%
   check_spares: PASS, 60 groups of spare cells fixed in place and tied low
   fill_timing: func   slow        0.224 / 0.146             0.103 / 0.112       electrical violations 0 / 0
   fill_timing: func   fast        2.446 / 2.426             0.020 / 0.032       electrical violations 0 / 0
   hold_buffers: 1326 hold buffers, 21588 um2 of 1110788 um2 cell area, 1.94% (cap 8.0%)
   clock_report: clk_core register skew 0.736 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.227 ns, limit up to 2.327 ns, PASS
   clock_report: clk_core SRAM lead on the registers' mean 0.278 ns, limit 0.000 to 0.500 ns, PASS
   Scan: the netlist holds 7846 scan flops, 60 of them spare flops, and the chains 7786
   XCHECK PASS

.. list-table:: Base revision against release 1.2 (sign-off command and project checks)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 20)
     - Second full run
   * - Bounding box, L-shaped core
     - 4,207,400 um2, 3,653,797 um2
     - 3,993,760 um2, 3,466,384 um2
   * - Utilization
     - 49.9%
     - 52.91%
   * - Cell area
     - 1,099,850 um2
     - 1,110,788 um2 (10,778 um2 of spares)
   * - Setup WNS, slow corner
     - +0.207 ns
     - +0.224 ns
   * - Hold WNS, fast and slow corner
     - +0.036 and +0.144 ns
     - +0.023 and +0.103 ns
   * - Hold buffers
     - 1.96%
     - 1.94%
   * - Power, clock network
     - 70.65 mW, 22.20 mW
     - 70.75 mW, 22.27 mW
   * - Skew, mean insertion, SRAM lead
     - 0.792, 2.327, 0.307 ns
     - 0.736, 2.227, 0.278 ns
   * - Clock-pin slew at typical
     - 63.2 ps
     - 96.7 ps
   * - Static IR drop
     - 0.12%
     - 0.14% (1.71 mV)
   * - Timing with grounded fill, setup and hold
     - +0.146 ns slow, +0.029 ns fast
     - +0.146 ns slow, +0.032 ns fast

The ECO revision on this base added 200 cells and resized 189 in its first round (0.54%), moved 89 (0.12%) and no macro, and its round on its own routed layout added 8 and resized 21. ``make eco`` thus went through routing and both sign-offs on the 53% outline:

.. code-block:: none

   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It reads setup +0.224 ns at the slow corner, hold +0.034 ns at the fast corner with the ECO's 0.06 ns uncertainty, 70.76 mW with 22.27 mW in the clock network and IR drop 0.14%. The ECO revision's own later checks (final layout, utilization band, spare cells, timing with fill and scan shift) were still running when this record was written and are not recorded here. The full deck with its density rules was not run on either filled layout of this run.

What remains for release 1.3: one ``make signoff`` in a fresh clone with an empty ``build/`` in which both revisions and every project check pass, the full deck on both of its filled layouts with the notch windows' figures in ``signoff/pending`` re-derived on the new outline, the hand-off views, and the README, integration notes and ``runs/signoff.csv`` renewed from it.

Release run
-----------

Release 1.3 was built from commit ``19e7807`` in a fresh clone with an empty ``build/``, by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The run started at 20:39 and ended at 00:10, 3 h 31 min, longer than release 1.2's 2 h 33 min because the full deck ran beside it from 1 h 21 min in, as soon as the base's filled GDS was written. No check of ``make signoff`` failed (no ``signoff: ... FAILED`` line in the log), and the run renewed ``runs/signoff.csv``.

.. code-block:: none

   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 52.91% is inside the band of 52.5% up to but not including 53.5%
   check_final_layout: PASS
   check_spares: 60 groups, 780 cells, 180 tie nets
   check_spares: PASS, 60 groups of spare cells fixed in place and tied low
   fill_timing: func   slow        0.224 / 0.146             0.103 / 0.112       electrical violations 0 / 0
   fill_timing: func   fast        2.446 / 2.426             0.020 / 0.032       electrical violations 0 / 0
   fill_timing: PASS
   hold_buffers: 1326 hold buffers, 21588 um2 of 1110788 um2 cell area, 1.94% (cap 8.0%)
   clock_report: clk_core register skew 0.736 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.227 ns, limit up to 2.327 ns, PASS
   clock_report: clk_core SRAM lead on the registers' mean 0.278 ns, limit 0.000 to 0.500 ns, PASS
   Scan: the netlist holds 7846 scan flops, 60 of them spare flops, and the chains 7786
   XCHECK PASS
   eco_count: 208 added, 210 resized, 0 removed, 0.58% of the basis (limit 3.00%)
   eco_count: 96 moved, 0.13% of the basis (limit 2.00%)
   eco_count: 8 macros, 0 moved
   eco_count: hold cells 2.21% of 1114675 um2 cell area (cap 8.0%)
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   check_final_layout: PASS
   check_floorplan: PASS utilization 53.02% is inside the band of 52.5% up to but not including 53.5%
   check_spares: PASS, 60 groups of spare cells fixed in place and tied low
   fill_timing: func   slow        0.224 / 0.156             0.146 / 0.113       electrical violations 0 / 0
   fill_timing: func   fast        2.442 / 2.422             0.030 / 0.039       electrical violations 0 / 0
   fill_timing: PASS
   Scan: chain 7  length   597  686 bits  pass

Each figure that both records give equals the second full run's: the release run rebuilt synthesis, floorplan and placement from the committed files at eight threads, and the spare groups' places, the place of clk_core's first buffer, the sign-off figures and the ECO's counts came out the same. The ECO revision's own later checks, which the second full run did not record, all passed here: the final layout check (Activ 36.57%, Metal1 to Metal5 39.53 to 46.78%, TopMetal1 29.35% over the block's area; every window at least 34.6% Activ and 26.6% metal of its block part), the utilization band at 53.02%, the spare cell check, timing with grounded fill (setup +0.156 ns at slow, hold +0.039 ns at fast, no pin over 0.75 ns) and scan shift on its netlist.

.. image:: 21-release-base.png
   :width: 600

The picture is the release's base layout (``make layout-png``), with the 60 spare groups ringed.

.. list-table:: Release 1.3 against release 1.2 (sign-off command and project checks)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 20)
     - Release 1.3, base
     - Release 1.3, ECO
   * - Bounding box, L-shaped core
     - 4,207,400 um2, 3,653,797 um2
     - 3,993,760 um2, 3,466,384 um2
     - the same
   * - Utilization
     - 49.9% base, 50.0% ECO
     - 52.91%
     - 53.02%
   * - Cell area, wire length
     - 1,099,850 um2, 3,287,502 um (base)
     - 1,110,788 um2, 3,317,190 um
     - 1,114,675 um2, 3,317,704 um
   * - Setup WNS, slow corner
     - +0.207 ns base, +0.200 ns ECO
     - +0.224 ns
     - +0.224 ns
   * - Hold WNS, fast and slow corner
     - +0.036 and +0.144 ns base, +0.048 and +0.125 ns ECO
     - +0.023 and +0.103 ns
     - +0.034 and +0.146 ns (0.06 ns uncertainty)
   * - Hold buffers
     - 1.96% base, 2.21% ECO
     - 1.94%
     - 2.21%
   * - Power, clock network
     - 70.65 mW, 22.20 mW (base)
     - 70.75 mW, 22.27 mW
     - 70.76 mW, 22.27 mW
   * - Skew, mean insertion, SRAM lead
     - 0.792, 2.327, 0.307 ns
     - 0.736, 2.227, 0.278 ns
     - frozen to the base
   * - Clock-pin slew at typical
     - 63.2 ps
     - 96.7 ps
     - 95.3 ps
   * - Static IR drop
     - 0.12%
     - 0.14% (1.71 mV)
     - 0.14% (1.71 mV)

The power goals of both configurations stay at 72.06 and 22.64 mW (base) and 72.08 and 22.63 mW (ECO): release 1.3's own figures plus 2% (72.17 and 22.72 mW) are higher.

``make views`` wrote the base revision's hand-off views from the release run's final base databases (2 min 15 s), while the ECO revision was being built, which writes nothing in the base's folder; ``make views VIEW_REVISION=eco`` wrote the ECO revision's after the run (2 min 16 s). Both LEFs have the same pins. The LEF gives ``SIZE 2180 BY 1832``, and its pin centres are those of the integration notes.

The full deck on the release layouts
------------------------------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc -D results=...`` was started at low priority on each revision's filled GDS as soon as the release run had written it: on the base at 22:01 and on the ECO revision at 23:33, each in its own output folder. The base revision's filled GDS was ``7718dda49dc03328581423da070625f2`` (MD5) and the ECO revision's ``582be044a05a1732825d58988336877c``. On the base revision it took 3 h 04 min (11,066 s, beside the release run and the ECO revision's deck) and ended OPEN, every failing item on a row of ``signoff/pending`` that names this configuration:

.. code-block:: none

   OPEN  drc          3 of 10 items passed, 11066 s
           fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 1200.00), (1600.00, 1432.00), (1780.00, 1200.00) and 1 more
           fail rule/M1Fil.h: 3 of ... at (1600.00, 1432.00), (1780.00, 1200.00), (1780.00, 1432.00)
           fail rule/M2Fil.h: 4 of ... at (1600.00, 1200.00), (1600.00, 1432.00), (1780.00, 1200.00) and 1 more
           fail rule/M3Fil.h: 4 of ... at (1600.00, 1200.00), (1600.00, 1432.00), (1780.00, 1200.00) and 1 more
           fail rule/M4Fil.h: 2 of ... at (1600.00, 1432.00), (1780.00, 1432.00)
           fail rule/M5Fil.h: 3 of ... at (1600.00, 1432.00), (1780.00, 1200.00), (1780.00, 1432.00)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1090.00, 916.00)
   SIGNOFF PARTIAL cutter_wdu_drc_full (not signed off): 0 passed; open: drc

The deck ran 862 rules: its main rules, the six extra rule sets and the density rules, with no marker outside the density items. The markers stand at the centres of the four 800 um windows at x 1,200 and 1,380 um and y 800 and 1,032 um, which reach furthest into the notch. The deck's density report gives, for each, the block's part of the window and the layer's area in it; the layer covers 35.7 to 51.7% of the block's part, and 9.4 to 24.8% of the full 640,000 um2 window against the rule's 25%:

.. list-table:: The four notch windows (base revision, the deck's density report)
   :header-rows: 1

   * - Window (lower left)
     - Block's part
     - Needed from the block alone
     - Activ
     - Failing metal layers
   * - (1,200, 800)
     - 402,621 um2
     - 39.7%
     - 39.5% (24.8% of the window)
     - Metal2, Metal3
   * - (1,200, 1,032)
     - 292,653 um2
     - 54.7%
     - 36.0%
     - Metal1 to Metal5
   * - (1,380, 800)
     - 312,477 um2
     - 51.2%
     - 40.8%
     - Metal1, Metal2, Metal3, Metal5
   * - (1,380, 1,032)
     - 160,749 um2
     - 99.5%
     - 37.4%
     - Metal1 to Metal5

The ECO revision's density rules ended with the same four windows, and Metal4 also in the window at (1,380, 800), at 24.8% of the full window; those figures are in the reasons of ``signoff/pending``. When this record was written, the deck's main rules (front, back and well tables) and five of its six extra rule sets had ended on the ECO revision's filled layout with no marker (their KLayout reports, read directly); the sixth extra rule set, on one thread like the others, was still running after 2 h 25 min, so the sign-off command's verdict for the full deck on the ECO revision is not recorded here.
