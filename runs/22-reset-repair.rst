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
