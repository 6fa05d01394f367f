Reset and read repair: CH_BASELINE, TIME_LOW and reset assertion through clear arcs
===================================================================================

Three faults were found in release 1.3. Two are read faults at the registers, and the third is a class of paths that no timing check followed. Each was mended in the RTL, the flow's repairs were given the paths of the third, and both revisions were laid out again by a new run from synthesis and signed off.

Faults and repairs
------------------

``CH_BASELINE`` returned ``b`` of one word with the settled bit of the word before. ``capture_channel.sv`` drove ``baseline`` straight from the mean register, which already holds the acquired mean one cycle before an acquire word, while ``settled`` was registered from the tracker's second stage. A read near the acquire word returned the acquired ``b`` with bit 16 set (``00010899`` in the bench's re-acquire case). ``b`` is now registered beside ``settled`` from the same word.

A ``TIME_LOW`` read in the first cycles after a core reset returned the time base's offset start. ``time_base.sv`` loads the count 5 words below 0 so that the header time stamps read 0 at the first word, and the register file read that count as soon as the core left reset (``fffffffb`` to ``ffffffff``, with ``TIME_HIGH`` at ``ffff``). The time base now flags the count once it reaches 0, or once a sync clears it, and gives the register file 0 before that. The header stamps keep the offset count.

A reset that asserts on a clock edge reaches whatever a cleared flop drives through the flop's clear-to-Q arc. OpenSTA times that arc only with ``sta::set_preset_clr_arcs_enabled 1``, which neither the sign-off command nor any project script set. The coefficient store's ``A_MEN`` flop and the hit FIFO's two enable flops were cleared this way, so the SRAM enables' hold and setup at the assertion edge were never timed. These three flops now clear synchronously, like the other SRAM pin flops, which have no reset, so every SRAM pin is reached by an ordinary timed path.

The rest of the class was measured with a new project check, ``scripts/clear_arc_timing.tcl`` (``make clear-arc-timing``, ``make eco-clear-arc-timing``). It enables the arcs, times every path through a clear pin from each reset source on its own, at both corners in both modes on the final layout with the sign-off parasitics, and sorts the endpoints into SRAM pins, output ports, flops of the other clock domain, flops that the same reset holds cleared, and other flops of the reset's own domain. The first three kinds are judged and fail on a negative slack. The last two are reported and not judged, with the reason in the script: a held flop ignores its data pin until the reset ends, and a flop without reset takes cleared sources from the second edge of a reset that lasts at least four cycles, and a value kept from the first edge is no less known than after power-up, from which the four-state reset simulation starts. In shift mode the reset ports reach the clears through the ``test_mode`` bypass, and a path that goes on through a clear is timed to the next edge of the mode's clock rather than the 7.0 ns that the constraints give the ports' own reset distribution.

On release 1.3's netlist at the placed tree (placement parasitics), the check found the core reset's distribution at about 3 ns (the ``test_mode`` bypass, then six to seven buffers, most of them ``sg13g2_buf_1``), and misses at the slow corner in func mode:

.. code-block:: none

   clear_arc_timing: 4_cts.odb func slow setup port        77 endpoints, worst -0.466 ns at scan_out[3] from u_core_reset.stage[1]$_DFF_P_ FAIL
   clear_arc_timing: 4_cts.odb func slow setup crossing  1103 endpoints, worst -1.505 ns at g_capture[2].u_capture.error[17]$_DFF_P_/D from u_cfg_reset.stage[1]$_DFF_P_ FAIL
   clear_arc_timing: 4_cts.odb func slow hold  port        77 endpoints, worst 1.635 ns at axi_rdata[31] from u_cfg_reset.stage[1]$_DFF_P_ ok
   clear_arc_timing: 4_cts.odb func slow hold  crossing  1103 endpoints, worst 1.197 ns at u_coef_store.axi_state[0]$_DFF_PN1_/D from u_cfg_reset.stage[1]$_DFF_P_ ok

``hit_valid`` missed by 0.24 ns and ``hit_data`` by 0.40 ns against their 3.15 ns budget, and the register file's read data by 1.33 ns from the core counters. Every hold slack was above 1.1 ns. The crossing misses from the configuration reset were the channel register banks, cleared through their flops' clears, feeding capture's band, error and mean registers. The banks now take the configuration reset at a clock edge (their gate is open during reset), so those values reach the core through the ordinary clk_cfg to clk_core paths.

The other flops keep their asynchronous clears, since no port may accept a transfer while the logic behind it is in reset, and ``hit_valid`` and the AXI readies therefore fall right after the edge on which their reset asserts. The reset trees themselves had never been timed as data paths. ``flow/reset_repair.tcl`` now runs after the tree in a session of its own: it turns the arcs on with ``flow/reset_arcs.tcl``, which leaves out the same-domain endpoints as the check does and the reset ports and ``test_mode`` as well, since they never change while the clocks run, and repairs setup. In this run it resized 83 cells and added 14 buffers, and took the worst setup slack from -1.163 ns, at the register file's read data, to +0.201 ns:

.. code-block:: none

   reset_arcs: 7238 clk_core flops left out of its reset's clear paths
   reset_arcs: 597 clk_cfg flops left out of its reset's clear paths
   [INFO RSZ-0094] Found 170 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.163 |      -79.2 |      -15.4 |    170 | u_register_file.reg_rdata\[4\]$_DFFE_PP_/D
       final |       0 |      83 |       14 |      0 |    33 |    +0.0% |    0.201 |      -42.5 |        0.0 |      0 | u_deconv_filter.g_lane\[2\].u_lane.sum\[33\]$_DFF_P_/D

The first attempt set the arcs and exceptions inside the post-tree hook. Its repair worked (-2.188 ns to -0.024 ns), but the stage's SDC then carried the exceptions, 2.5 MB of clear pin and flop lists against 78 kB, into global routing and every later session, and the routed repair's timer sat for over 40 minutes in ``ExceptionThru::to_string`` before its first report (every stack sample there, sorting the 7,900 clear pins by name). Unsetting the exceptions in the same session had not ended after 36 minutes. Both runs were stopped. The repair's own session writes the database alone, so the SDC of every stage stays the design's own (117 kB at the tree).

Layout run
----------

The repaired RTL was laid out from synthesis by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``96ff895`` with an empty ``build/``, at twelve threads, since the earlier releases' eight would not have left time for the ECO. Later commits were pulled into the clone while it ran. They change only documents and three scripts that no stage before the fill reads: the clear arc check (antenna diodes left out, and endpoints without a capture clock judged, after its shift mode sessions stopped on the base's final layout with STA-2204) and the fill's net list (below).

.. code-block:: none

   route_repair: after repair, routed parasitics on unchanged nets, slow setup WNS 0.250 ns TNS 0.00 ns, hold WNS 0.081 ns
   routed_timing: 6_final.odb func slow setup WNS 0.249 ns TNS 0.00 ns, hold WNS 0.084 ns TNS 0.00 ns
   routed_timing: 6_final.odb func fast setup WNS 2.389 ns TNS 0.00 ns, hold WNS 0.063 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.31% is inside the band of 52.5% up to but not including 53.5%
   hold_buffers: 1457 hold buffers, 23799 um2 of 1124685 um2 cell area, 2.12% (cap 8.0%)
   clock_report: clk_core register skew 0.763 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.359 ns, limit up to 2.327 ns, FAIL
   clock_report: clk_core SRAM lead on the registers' mean 0.366 ns, limit 0.000 to 0.500 ns, PASS
   clear_arc_timing: 6_final.odb func slow setup port        74 endpoints, worst 0.622 ns at hit_data[16] from u_core_reset.stage[1]$_DFF_P_ ok
   clear_arc_timing: 6_final.odb func slow setup crossing   103 endpoints, worst 0.296 ns at u_register_file.reg_rdata[16]$_DFFE_PP_/D from u_core_reset.stage[1]$_DFF_P_ ok
   clear_arc_timing: 6_final.odb func fast hold  crossing   103 endpoints, worst 0.661 ns at u_register_file.time_high[13]$_DFFE_PN0P_/D from u_core_reset.stage[1]$_DFF_P_ ok
   Scan: chain 7  length   597  693 bits  pass
   XCHECK PASS

The sign-off command's lock check reads "not applicable" in the clone, because the clone has no copy of the locked limits beside it. It passes in the working checkout (``signoff run ... --only lock,design,bench,mutants,coverage``, all five checks passing on this RTL).

Three project checks of ``make signoff`` failed on the base revision.

- The grounded-fill timing found the hit FIFO's ``A_DIN[23]`` at 0.616 ns against its Liberty limit of 0.595 ns at the slow corner, in both modes. The fill's net list tightened only the design's 1.2 ns limit, so no SRAM input was ever kept clear. ``flow/fill_nets.tcl`` now keeps clear of every net into an SRAM input (2,302 more nets, most of them tie nets). The base's fill, final layout check and grounded-fill timing were run again: no electrical violation, setup +0.105 ns at the slow corner and hold +0.070 ns at the fast corner with fill, every layer's density still within its limits (Metal2 lowest at 37.81% global and 27.4% in its lowest window). The sign-off command was then run again on the new filled GDS.
- The clock report's mean insertion, 2.359 ns against release 1.2's 2.327 ns (release 1.3: 2.227 ns). The first buffer after the ``clk_core`` port sits beside its pin and drives the tree's root at 0.156 ns, as in release 1.3, so the extra insertion lies inside the tree that this run's placement gave. A new tree needs a new run from the tree onward, which did not fit here. The miss stands in ``signoff/pending``.
- On the ECO revision, the fill's net list stopped on a port over the ECO's tightened 0.75 ns limit (STA-0100, a port given to ``get_nets -of_objects``), so the ECO's filled GDS, its sign-off, its final layout check and its grounded-fill timing did not run. The port's net now comes from the database, and those four were started again.

The ECO revision: 183 cells added and 193 resized (0.51% of 73,311), 102 moved (0.14%), hold cells 2.35% of the cell area, utilization 53.41%. The clear arc check passes on it at both corners in both modes (worst judged setup +0.380 ns, hold +0.638 ns), and its scan shift passes. With the mended net list its fill, final layout check, grounded-fill timing and sign-off were run again:

.. code-block:: none

   fill_nets: 1180 pins over 0.525 ns (limit 0.750 ns less 30%) on 264 nets
   fill_nets: 81 more nets that reach an output port
   fill_nets: 2300 more nets into SRAM inputs
   check_final_layout: PASS
   fill_timing: func   slow        0.351 / 0.142             0.067 / 0.069       electrical violations 0 / 0
   fill_timing: func   fast        2.394 / 2.389             0.035 / 0.054       electrical violations 0 / 0
   fill_timing: PASS
   SIGNOFF PASS cutter_wdu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base's second fill and sign-off gave:

.. code-block:: none

   fill_nets: 152 pins over 0.840 ns (limit 1.200 ns less 30%) on 45 nets
   fill_nets: 2302 more nets into SRAM inputs
   check_final_layout: PASS
   fill_timing: func   slow        0.249 / 0.105             0.084 / 0.082       electrical violations 0 / 0
   fill_timing: func   fast        2.389 / 2.370             0.063 / 0.070       electrical violations 0 / 0
   SIGNOFF PASS cutter_wdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clear arc check was seen to fail on two broken copies of the base's final database (``tests/flow/bad_clear_arcs.sh``, 3 passed, 0 failed): twelve delay cells ahead of the ``hit_valid`` flop's clear (``setup port 74 endpoints, worst -6.653 ns at hit_valid ... FAIL``), and the coefficient store's SRAM enable flop given an asynchronous clear behind twelve delay cells, as in release 1.3's structure (``setup sram 1 endpoints, worst -4.878 ns at u_coef_store.u_sram.u_macro/A_MEN ... FAIL``).

.. list-table:: Run 22 against release 1.3 (sign-off command and project checks)
   :header-rows: 1

   * - Figure
     - Release 1.3, base and ECO
     - Run 22, base and ECO
   * - Setup WNS, slow corner
     - +0.224 and +0.224 ns
     - +0.249 and +0.351 ns
   * - Hold WNS, fast corner
     - +0.023 and +0.034 ns
     - +0.061 and +0.053 ns
   * - Cell area, utilization
     - 1,110,788 um2, 52.91%; 53.02%
     - 1,124,685 um2, 53.31%; 53.41%
   * - Power, clock network
     - 70.75 mW, 22.27 mW
     - 71.20 mW, 22.42 mW
   * - Skew, mean insertion, SRAM lead
     - 0.736, 2.227, 0.278 ns
     - 0.763, 2.359 (over 2.327), 0.366 ns
   * - Clear arc check, worst judged setup and hold
     - not run
     - +0.296 and +0.661 ns; +0.380 and +0.638 ns
   * - Timing with grounded fill, setup at slow, hold at fast
     - +0.146, +0.032 ns; +0.156, +0.039 ns
     - +0.105, +0.070 ns; +0.142, +0.054 ns

``make views`` and ``make views VIEW_REVISION=eco`` wrote both revisions' hand-off views from the run's final databases after it ended (about 2 min each), with ``SIZE 2180 BY 1832`` in both LEFs. Not done in this run: the full deck with its extra rule sets and density rules on either filled layout, and a new tree for the mean insertion. Run 22 is therefore not a release: the sign-off command passes on both revisions, and the clock report fails on the base's mean insertion.
