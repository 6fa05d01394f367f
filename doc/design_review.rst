Cutter-WDU design review
========================

The plan was reviewed before any design work. The reviewers had only the requirement (*Cutter-WDU partition hand-off sheet*) and the plan, and had no part in writing it. They worked concrete cases through the plan step by step, recomputed its area, cycle and timing budgets and reported only faults that they could show with a failing case. These are rows 1 to 12. The plan was then fixed.

After `Cutter-WDU interface <interface.rst>`__ was written, a second set of cases was worked through the plan in the same way, which gave rows 13 to 17. The fixes are part of the interface and of `Cutter-WDU plan <plan.rst>`__. Any later change to the architecture is reviewed in the same way and added here. Three such changes followed the first synthesis and routing trials: the outline grew from 1,800 by 1,600 um to 2,100 by 1,860 um and then to 2,180 by 1,930 um, the cross channel from 109 to 162 um, and the clock tree's ending changed (early SRAM clocks and a delayed clk_cfg). They were reviewed in the same way with the requirement and the plan alone, which gave rows 18 and 19. The reviewers found no fault in the cross channel, the notch, the row stack or the pin ranges, and the early SRAM clock left the read path 1.2 ns and every SRAM input still needing one delay cell.

The clock network power work of release 1.2 was reviewed once by reading, against the project as of release 1.1, for faults between the clock tree, the ECO and the sign-off, which gave rows 20 to 24. Each is answered in how that work was done. The area recovery of release 1.3 (the outline moved to 53% utilization, with spare cells in the base) was reviewed once by reading in the same way, against the project as of release 1.2, for faults between the outline, the spare cells, the ECO revision and the checks, which gave rows 25 to 30.

The last column names the testbench run (described in `Cutter-WDU verification <verification.rst>`__) or the layout run in ``runs/`` that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset the baseline mean is 0 while the pedestal is 200 to 400 codes. Both samples lie outside the veto band, so the mean is not updated and the channel either triggers on the offset all the time or not at all. Enabling the channel or a pedestal step has the same effect.
     - serious
     - The tracker acquires after reset, after enable and after a veto held past a time-out. It loads the mean from the current sample pair, updates it without the veto while settling, and ignores the channel's triggers until it has settled.
     - ``test=baseline``
   * - 2
     - With fixed 128-word slots, a trigger 120 words after the previous window of the channel starts its window in words of the older window, or in words not written since enable or a stall. Photoelectrons are found in old data and get wrong times.
     - serious
     - Each channel has one circular ring of 256 words. A window locks its own range, capture stalls only at a locked address, and a window never starts before the oldest valid word. A shortened pre-trigger is flagged in the header.
     - ``test=rings``
   * - 3
     - ``rst_core_n`` falls while an AXI write to a coefficient word is on the SRAM pins. The asynchronously cleared address moves inside the macro's hold window (up to 0.85 ns), and the word lands at a wrong address although SRAM contents must survive reset. A store request held in clk_cfg flops fails in the same way at a configuration reset.
     - serious
     - Each reset is asserted and released on a clock edge by its synchronizer, and clocks run during reset. Flops on SRAM address and data pins have no reset, and the SRAM enables are cleared synchronously. A store access pending at a core reset answers SLVERR.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``; the clear arc timing check (``make clear-arc-timing``, ``make eco-clear-arc-timing``) on both revisions' final layouts, runs/22
   * - 4
     - Record 24 of a window with 30 photoelectrons is written at cycle 2 of iteration 24, before the next stop test shows whether a residual peak remained above threshold. A window with exactly 24 photoelectrons cannot be told from one cut off at 24.
     - serious
     - Each record is held for one iteration and written at the next stop test, when its flags and the stop reason are final.
     - ``test=unfolder``
   * - 5
     - A window with no photoelectron is allowed 8,192/L cycles (1,024 at L = 8), but the plan's 18-cycle switch-over between windows made it 1,042. At L = 11 and 12 the filter alone takes 768 and 704 cycles against 763 and 701 allowed.
     - serious
     - The filter prefetches the next window's first samples and tap word during the last block, so back-to-back windows take 32 x ceil(256/L) cycles. L is chosen from 6 to 10.
     - ``test=workload``
   * - 6
     - Row 4 sat directly on Row 3 and the coefficient store covered Row 3's gap. SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so about 370 nets between channels U and N (coefficients, records, configuration, clock trunk) had only two 22 um strips. Global routing would overflow about twofold.
     - serious
     - A cross channel of about 110 um is left above Row 3. The coefficient store is moved east to be flush with the notch, which opens a 120 um gap in Row 4 onto Row 3's gap.
     - Global route after placement, overflow and congestion of the gaps (``runs/``)
   * - 7
     - The plan claimed 8 free work-buffer write cycles in every 18. Back-to-back unfolder iterations leave 6 in every 16.
     - minor
     - The figure is corrected to 6 in 16, and at least 12 in any 32. The filter needs at most 5 words per 32 cycles at L = 10.
     - ``test=unfolder``, filter writes during a 24-photoelectron window
   * - 8
     - An AXI read of a coefficient word while the filter runs can return a tap word, depending on the phase of the 2:1 clock ratio at which the resets were released.
     - minor
     - The read word is held in a clk_core register until the clk_cfg side has taken it. The store handshake between the domains is four-phase and does not depend on the phase.
     - ``test=registers``, ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``, read-back during filtering after resets released at both phases
   * - 9
     - ``sync_in`` arrives while windows are queued. Windows stamped before the sync leave afterwards with no sign that the time base was cleared.
     - minor
     - Headers carry a sync epoch, and a window whose span contains the sync is flagged.
     - ``test=sync``
   * - 10
     - The SRAM input hold was taken from the best table entry (1.03 ns). With real clock slews it is 1.07 to 1.09 ns, and an early SRAM clock branch loses about 0.18 ns more to the derate.
     - minor
     - The budget uses the realistic figures. About 400 SRAM inputs need roughly one delay cell each, well inside the cap of 8% of cell area.
     - Routed run, hold-buffer area against the 8% cap by the project's script (``runs/``)
   * - 11
     - The size ceiling read as if 64,000 cells were the synthesized limit.
     - minor
     - The ceiling is reworded. The limits set 64,000, twice the estimate, and the size check allows 1.5 times that.
     - None needed
   * - 12
     - Channel U was planned at about 63% local density while channel N was at about 15%.
     - minor
     - Channel U is grown to 230 um by raising Row 3 to just below the notch.
     - Placement density map (``runs/``)
   * - 13
     - Capture stalls inside an open window because its next address holds the first word of an older locked window, and resumes only when the filter has read that window. The open window then joins samples taken about 6 us apart.
     - serious
     - A trigger is accepted only if none of its words still to be written reaches the first word of another locked window of the channel. An accepted window then completes without a stall.
     - ``test=rings``
   * - 14
     - Clipping baseline-subtracted samples to 12-bit signed (at most 2,047) cuts the top off every pulse above half the ADC range, and its charge comes out low.
     - serious
     - Samples stay 13-bit signed through the rings, and the filter lanes are 13-bit by 16-bit.
     - ``test=baseline``
   * - 15
     - A channel disabled during an open window writes no more words, so the window cannot complete and its lock stays set. Kernel and template writes for that channel then answer SLVERR until the next core reset.
     - serious
     - Disabling a channel discards its incomplete window and releases its lock.
     - ``test=disable``
   * - 16
     - The serializer holds ``hit_ready`` low until the hit FIFO is full. The plan did not say what the unfolder does with its next record.
     - serious
     - The unfolder starts a window only when the FIFO has room for 25 records. A full FIFO stalls the unfolder, the filter waits for a work slot, the rings stall and further triggers are counted as lost. No record is dropped.
     - ``test=backpressure``
   * - 17
     - With ``axi_rready`` and ``axi_bready`` registered at the port, the slave sees the handshake one cycle late and holds the response valid for another cycle, which the master takes as a second response.
     - serious
     - ``axi_rready`` and ``axi_bready`` act directly on the response registers.
     - ``test=registers``
   * - 18
     - The plan's utilization figures did not follow from its own numbers. With the stated 0.07 mm2 added after placement, 2,100 by 1,860 um would have routed at 51%, not the 55.1% quoted, and the larger box would sit 5 to 7 points under 53%. The hold-buffer cap was still derived from the early 0.6 mm2 cell estimate.
     - moderate
     - The plan now gives the measured growth from global placement to routing (0.95 to 1.14 mm2), the basis of the figure (cells without fill and macros over the L-shaped core inside the margins, halos included), and the cap at 8% of the routed cell area.
     - ``runs/`` 10, floorplan check on the final database
   * - 19
     - The clk_cfg and clk_core trees share no path, so a path between them is derated over both whole trees, about 0.18 ns at the slow corner. The delay chain took away the 0.9 ns of hold margin that the clk_core to clk_cfg paths had, and it is sized at the slow corner, where a different fast-to-slow ratio of the chain and the tree could leave the two clocks apart at the fast corner.
     - moderate
     - Hold repair in the flow covers the crossing endpoints in both directions, and sign-off judges hold at the slow and the fast corner with the derate on both trees. The chain uses the tree's own buffer, and the run records the crossing paths' hold at both corners.
     - ``runs/`` 10, slack at both corners
   * - 20
     - Balancing the SRAM clock branches with the registers removes the SRAM clock lead (up to 0.5 ns) that the read paths and SRAM input hold rely on. Run 08 saw the odd work buffer's read path at -0.07 ns and hold repair grow from 826 to 1,060 buffers when it was removed.
     - not graded
     - The SRAM lead is a target of the tree and is read in every trial beside the skew, with the SRAM read-path setup and the SRAM input hold. The step that takes the padding off the SRAM branches stays, and the clock report prints the lead beside the plan's 0.5 ns.
     - ``runs/`` 20, trials and release run; clock report
   * - 21
     - Trial power read on the synthesized netlist at the slow or fast corner, with the tree's cells unannotated, runs the gated branches at full rate and misreads power by about 20%, so no trial can tell whether the aim is met.
     - not graded
     - One estimate for every trial (``scripts/power/clock_power.tcl``), at typical, with the workload's clock gate activity measured on the RTL, calibrated once on the tree-stage and global-route databases of release 1.1.1's layout against its sign-off figure.
     - ``runs/`` 20, calibration table
   * - 22
     - Skew and insertion judged on placement estimates against sign-off figures: release 1.1's own tree reads 0.994 ns on estimates against 0.905 ns signed off, and run 18's tree gained 0.1 ns from estimate to sign-off.
     - not graded
     - Trials are compared with release 1.1.1's own databases read the same way, aim about 0.1 ns under the target on estimates, and the targets are judged on extracted parasitics in the release run.
     - ``runs/`` 20, trials table and release run
   * - 23
     - Power goals bounded in the sign-off configurations before they are reached would turn a missed aim into SIGNOFF OPEN and replace a passing release with an open one.
     - not graded
     - Release 1.2 is declared only at SIGNOFF PASS for both revisions. The ``[[goal]]`` bounds on ``clock_power_mw`` and ``power_mw`` are set at release 1.2's own figures plus 2% once reached.
     - ``signoff/cutter_wdu.toml``, ``signoff/cutter_wdu_eco.toml``
   * - 24
     - The unchanged ECO on a changed base was clean on its placement estimates and missed once routed, twice (hold -0.022 ns at work buffer SRAM data pins, 0.907 ns transitions).
     - not graded
     - The ECO runs further rounds on its own routed layout with extracted parasitics and the same margins, each routing again only what it changes, until a round changes nothing, three at most (``eco/eco.mk``). A single round left one rerouted net at 0.7725 ns against 0.75 ns in run 23.
     - ``runs/`` 20, release run; ``runs/`` 23
   * - 25
     - A die-area bound taken from release 1.2's cells alone (3,962,000 um2) puts the base at 53.2 to 53.3% once 0.5 to 1% of spares are added, and the ECO revision at up to 53.4%, which leaves 0.2 to 0.7% of cell area for any other growth before the 53.5% edge of the band. No aspect ratio recovers it, and the outline may not grow.
     - not graded
     - The bound counts the spares and the ECO's growth: at most 3,994,000 um2, a 3,467,500 um2 L-shaped core by the floorplan check's count. The chosen 2,180 by 1,832 um box gives 3,466,384 um2.
     - ``runs/`` 21, release run, floorplan check on both final databases (52.91% and 53.02%)
   * - 26
     - Spare flops with their clocks tied off appear in the placed database, where CI's constraint check (``check_setup``) reports them as unclocked registers, so every landing fails from then on.
     - not graded
     - The constraint check exempts exactly the spare flops by group name, prints their count, and still fails on any other unclocked register, as seen on a functional flop with its clock cut.
     - ``scripts/check_constraints.tcl``, ``tests/flow/bad_spares.sh``
   * - 27
     - ``dont_touch`` stops resizing and removal, not movement: detailed placement, its improvement pass, the tree's legalization and the repairs move placed cells, so a check that spares stay in their groups can trip at the end of the release run.
     - not graded
     - Spares are placed FIXED on legal sites when they are made, and the spare check compares the final databases with those places.
     - ``scripts/check_spares.tcl`` in ``make signoff``, ``runs/`` 21, release run (both revisions)
   * - 28
     - ``make signoff`` ran the floorplan check only on the base's final database, so the utilization band was never held on the ECO revision, the one nearest its upper edge.
     - not graded
     - The band (52.5% up to 53.5%) is held on both revisions' final databases, and the check is seen failing on each side of it.
     - ``tests/flow/bad_utilization.sh``, ``runs/`` 21, release run
   * - 29
     - The clock report only printed, and still compared mean insertion with release 1.1.1's 2.429 ns, so a tree that missed the skew target or gave insertion back passed every project check.
     - not graded
     - The reference is release 1.2's 2.327 ns, and the report fails on skew over 0.85 ns, mean insertion over 2.327 ns or an SRAM lead outside 0 to 0.5 ns, seen failing once on each.
     - ``tests/flow/bad_clock_report.sh``, ``runs/`` 21, release run
   * - 30
     - Once the tightened limits are copied in, a full sign-off of the delivered release reads SIGNOFF FAIL on the die-area goal with no pending row, while the requirement keeps every miss in the pending list with its figure.
     - not graded
     - The goal is listed in ``signoff/pending`` for both configurations with release 1.2's figure in the same commit as the copy, until release 1.3 is declared.
     - ``signoff/pending`` (the rows left it with release 1.3, ``runs/`` 21)
