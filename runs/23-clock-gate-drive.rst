Clock gate drive: a new tree for the repaired RTL
=================================================

Run 22 laid out the reset and read repair with every check passing but one: the clock report's mean clk_core register insertion was 2.359 ns, over release 1.2's 2.327 ns. This run builds the tree again with the large clock gates driven by a buffer, and lays both revisions out from synthesis in a fresh clone.

Cause
-----

The tree builder balances every branch to the latest one with chains of delay buffers (``delaybuf_*``). On run 22's final layout (slow corner, extracted), the branches without any delay stage were those of the filter's lane and hold gates, and the others carried from 6 to 11 stages, eight of them on the register tree's root alone (0.85 ns):

.. code-block:: none

   wire27799 (port buffer)          0.156 ns
   clkbuf_0_clk_core                0.510 ns
   clkbuf_2_2_0_clk_core            0.649 ns
   clkbuf_leaf_13_clk_core          0.834 ns
   u_lane_clock_gate (slgcp_1)      1.443 ns   drives two gated tree roots, 200 and 400 um away
   clkbuf_0_..g_lane[0].u_lane.clk  1.834 ns
   lane registers                   2.177 to 2.493 ns, mean 2.386 ns

The gate cell, ``sg13g2_slgcp_1``, has the drive of a small gate. The builder puts a gated tree's root in the middle of its registers, so the lane gate drove two long wires and two ``sg13g2_buf_16`` inputs and took 0.6 ns, and the builder padded every other branch to match.

Fix
---

``flow/post_cts.tcl`` now puts an ``sg13g2_buf_16`` beside the output of each clk_core gate with more than 64 clock pins below it (the lane and hold gates), then takes stages off the builder's delay chains at the top of each branch while the mean arrival of their registers stays later than that of the registers that no delay stage serves. The later steps are unchanged: early gate branches are delayed to the free registers' first percentile, clk_cfg is delayed to clk_core's mean, and the SRAM branch loses padding until it leads by up to 0.5 ns.

.. code-block:: none

   post_cts: 2 clock gate outputs buffered
   post_cts: 2 of 8 stages taken off the chain at delaybuf_66_clk_core, its registers' mean 2.786 ns against 2.525 ns
   post_cts: 1 of 6 stages taken off the chain at delaybuf_60_clk_core, its registers' mean 2.642 ns against 2.525 ns
   post_cts: 3 stages before u_deconv_filter.u_hold_clock_gate.u_cell, earliest register now 2.444 ns against 2.454 ns
   post_cts: 1 stages before u_deconv_filter.u_lane_clock_gate.u_cell, earliest register now 2.455 ns against 2.454 ns
   post_cts: mean register arrival clk_core 2.701 ns, clk_cfg 2.102 ns
   post_cts: 24 delay buffers taken off the SRAM branch, SRAM clocks 2.206 to 2.619 ns against the registers' 2.701 ns

The fix was tried at the tree stage on run 22's placement, which the flow makes the same at eight threads from the same inputs. The clock report there (estimated parasitics, slow corner) gave a mean insertion of 2.602 ns against 2.795 ns, the same skew (0.855 ns at this stage), an SRAM lead of 0.326 ns against 0.403 ns, setup WNS after the stage's repair of +0.069 ns against -0.023 ns, and 810 hold buffers against 994. Two earlier attempts in a hook before the tree were dropped. A buffer inserted at each gate's output before the builder ran made its latency balancing add 400 delay buffers and put the registers at 8.3 ns. Moving each large gate to the middle of its registers before the tree gave exactly the same tree. In run 22's final layout the lane gate already stood there.

Layout run
----------

The run is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``8c5ec99`` with an empty ``build/``. The testbench window for the second mutant draw was pulled into the clone before the sign-off command read the testbench. The fill's net list and the ECO's routed rounds were mended during the run, as below. Each mend was pulled into the clone, and the targets that ``make signoff`` lists were run again for what it changed, so the results are those of commit ``14ea2a1``'s flow. The base revision gave:

.. code-block:: none

   routed_timing: 6_final.odb func slow setup WNS 0.071 ns TNS 0.00 ns, hold WNS 0.114 ns TNS 0.00 ns
   routed_timing: 6_final.odb func fast setup WNS 2.464 ns TNS 0.00 ns, hold WNS 0.066 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.23% is inside the band of 52.5% up to but not including 53.5%
   hold_buffers: 1287 hold buffers, 21014 um2 of 1121834 um2 cell area, 1.87% (cap 8.0%)
   clock_report: clk_core register skew 0.719 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.160 ns, limit up to 2.327 ns, PASS
   clock_report: clk_core SRAM lead on the registers' mean 0.343 ns, limit 0.000 to 0.500 ns, PASS
   clear_arc_timing: 6_final.odb func slow setup crossing   103 endpoints, worst 0.101 ns at u_register_file.reg_rdata[16]$_DFFE_PP_/D from u_core_reset.stage[1]$_DFF_P_ ok
   clear_arc_timing: 6_final.odb func fast hold  crossing   103 endpoints, worst 0.671 ns at u_register_file.time_high[13]$_DFFE_PN0P_/D from u_core_reset.stage[1]$_DFF_P_ ok
   XCHECK PASS

The setup margin fell from +0.249 ns to +0.071 ns. The two worst paths run inside the filter's lane branch and from a late free register into the unfolder's lanes, each captured about 0.3 and 0.7 ns earlier than launched. With the fill extracted as grounded wires they reached -0.040 and -0.005 ns, and the fill timing check failed. The fill now keeps clear of every net on the worst path to each endpoint with less than 0.3 ns of setup slack without fill, about twice the largest loss that grounded fill has caused (0.144 ns in run 22). That listed 70 more nets on 4 endpoints of the base. The base's fill, final layout check, fill timing and sign-off command were run again (``make fill-timing``, ``make check-final-layout``, ``make signoff-command``):

.. code-block:: none

   fill_nets: 70 more nets on the paths to 4 endpoints under 0.300 ns of setup slack
   fill_timing: func   slow        0.071 / 0.026             0.114 / 0.131       electrical violations 0 / 0
   fill_timing: func   fast        2.464 / 2.462             0.066 / 0.058       electrical violations 0 / 0
   fill_timing: PASS

The sign-off command on the new filled GDS gave ``SIGNOFF PASS cutter_wdu: 28 passed``, with the same figures as before, and the final layout check passed (Metal2 lowest at 37.84% global and 27.4% in its lowest window).

The ECO revision's first build failed the sign-off command's electrical check: its routed round had buffered or resized 20 cells and routed 40 nets again, and one of those nets reached 0.7725 ns against the ECO's 0.75 ns limit at the slow corner (``place24926/A``). The round's own timing had judged those nets on placement estimates. ``eco/eco.mk`` now repeats the routed round on each new routing until a round changes nothing, three rounds at most, and the ECO was built again from its first round with ``make eco`` and the ECO's checks from the list of ``make signoff``:

.. code-block:: none

   eco: 172 cells added, 199 resized, 97 of the base's cells moved
   eco: routed round 1
   eco: 13 cells added, 7 resized, 5 of the base's cells moved
   eco: routed round 2
   eco: before, 3 slew and 0 load violations, 0 hold endpoints short
   eco: 0 cells added, 1 resized, 1 of the base's cells moved
   eco: routed round 3
   eco: routed round 3 changed nothing, its input routing stands
   eco_count: 185 added, 205 resized, 0 removed, 0.53% of the basis (limit 3.00%)
   eco_count: 102 moved, 0.14% of the basis (limit 2.00%)
   routed_timing: 6_final.odb func slow setup WNS 0.356 ns TNS 0.00 ns, hold WNS 0.118 ns TNS 0.00 ns
   routed_timing: 6_final.odb func slow 0 slew and 0 load violations
   SIGNOFF PASS cutter_wdu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   fill_timing: func   slow        0.356 / 0.239             0.118 / 0.121       electrical violations 0 / 0
   fill_timing: func   fast        2.462 / 2.460             0.056 / 0.051       electrical violations 0 / 0

The ECO revision's final layout check, floorplan check (53.33%), spare cell check, fill timing, clear arc check (worst judged setup +0.547 ns, hold +0.651 ns) and scan shift all pass.

.. image:: 23-release-base.png
   :width: 600

The picture shows the base's final layout with the spare groups ringed.

.. list-table:: Run 23 against run 22 (sign-off command and project checks, slow corner with extracted parasitics unless said)
   :header-rows: 1

   * - Figure
     - Run 22, base and ECO
     - Run 23, base and ECO
   * - Setup WNS, slow corner
     - +0.249 and +0.351 ns
     - +0.071 and +0.356 ns
   * - Hold WNS, fast corner
     - +0.061 and +0.053 ns
     - +0.065 and +0.049 ns
   * - Cell area, utilization
     - 1,124,685 um2, 53.31%; 53.41%
     - 1,121,834 um2, 53.23%; 53.33%
   * - Power, clock network
     - 71.20 mW, 22.42 mW
     - 71.12 mW, 22.33 mW; 71.11 mW, 22.31 mW
   * - Skew, mean insertion, SRAM lead
     - 0.763, 2.359 (over 2.327), 0.366 ns
     - 0.719, 2.160, 0.343 ns
   * - Hold buffers
     - 2.12% and 2.35%
     - 1.87% and 2.11%
   * - Clear arc check, worst judged setup and hold
     - +0.296 and +0.661 ns; +0.380 and +0.638 ns
     - +0.101 and +0.671 ns; +0.547 and +0.651 ns
   * - Timing with grounded fill, setup at slow, hold at fast
     - +0.105, +0.070 ns; +0.142, +0.054 ns
     - +0.026, +0.058 ns; +0.239, +0.051 ns

``make views`` and ``make views VIEW_REVISION=eco`` wrote both revisions' hand-off views from the run's final databases after it ended, with ``SIZE 2180 BY 1832`` in both LEFs, each timing view from a session with one corner loaded.

Not done in this run: the full deck with its extra rule sets and density rules on either filled layout. A start on the base's first filled GDS was stopped when the fill changed.

Run 23 is not one uninterrupted ``make signoff``. Run 24 repeated it in a fresh clone of ``14ea2a1`` with an empty ``build/`` and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, from synthesis to the ECO revision's checks without a stop. The flow gives the same results at the same thread count from the same inputs, and run 24 matched run 23. Every check that ``make signoff`` runs passed, and its ``runs/signoff.csv`` equals run 23's:

.. code-block:: none

   SIGNOFF PASS cutter_wdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   fill_timing: func   slow        0.071 / 0.026             0.114 / 0.131       electrical violations 0 / 0
   clock_report: clk_core register skew 0.719 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.160 ns, limit up to 2.327 ns, PASS
   eco_count: 185 added, 205 resized, 0 removed, 0.53% of the basis (limit 3.00%)
   eco_count: 102 moved, 0.14% of the basis (limit 2.00%)
   SIGNOFF PASS cutter_wdu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   fill_timing: func   slow        0.356 / 0.239             0.118 / 0.121       electrical violations 0 / 0

Release 1.4 is declared at commit ``14ea2a1``.
