Closure run: sign-off parasitics throughout, and the RTL changes after freeze
============================================================================

This run rebuilt the block from synthesis with every closure change of run 13 and two RTL changes after freeze, and ran the sign-off command on its layout. It was a development build of the flow at commit ``7c222e7`` with the RTL of commit ``234b6f5``, and its repair stage did not yet have the driver upsizing of commit ``e9b09f5``.

RTL changes after freeze
------------------------

Both changes name a sign-off report as their reason, keep the behaviour of the interface specification, and passed bench (15 of 15), coverage (99.7% lines, 99.5% branches), mutants (26 of 30 and 18 of 20, unchanged), the model's self-checks and the four-state reset check.

- ``rtl/mac_lane.sv`` (sign-off ``rtl``, 73 registers unproved in run 12). A proof with Yosys ``sat`` on the compressor tree shows that bits 33 to 29 of ``product_save`` are always 1, bits 33 to 30 of ``product_carry`` always 0, and bit 29 of ``product_carry`` always the inverse of bit 28 of ``product_save``. Synthesis kept no flop for them, so the sign-off's register match found RTL bits with no partner. The lane now stores bits 28 to 0 and rebuilds the others as constants. An assertion checks those values against the tree, and a bounded proof (8 cycles) shows the lane's sum unchanged.
- ``rtl/trigger_control.sv`` (sign-off ``slack``, -1.029 ns from ``run_length[27]``, a drive-1 flop into 193 fF). Each channel's ``run_length`` has a second, kept copy with the same reset and next value, which drives only the two clash compares. Both are kept, so the netlist has 28 flops of each.

Figures
-------

Sign-off on this layout (``signoff run signoff/cutter_wdu.toml``, pending list empty):

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_store.u_sram.u_macro/A_DIN[5] 0.628 ns (at most 0.5952)
   FAIL  record       14 of 16 items passed
           fail setup_slack_ns: 0.24595, recorded as -1.0289 (within 0.14)
   SIGNOFF FAIL cutter_wdu (not signed off): 28 passed; failed: electrical, record

The record fails because ``runs/signoff.csv`` still holds run 12's figures. The one electrical miss is the SRAM input that the repair stage's own view still showed over its limit after ``repair_design``; the upsizing step added afterwards handles such pins (run 13, trial 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (sign-off)
     - This run, flow's routed timing
     - This run (sign-off)
   * - Setup, func, slow
     - -1.029 ns, 57 endpoints
     - +0.246 ns
     - +0.246 ns (ring read data and the unfolder's template select)
   * - Hold, func, fast
     - -0.008 ns
     - +0.042 ns
     - +0.032 ns
   * - Pins over their slew limit, slow
     - 45
     - 1
     - 1 (an SRAM input at 0.628 ns against 0.595 ns)
   * - SRAM output load
     - 68.6 fF against 64
     - within limits
     - within limits
   * - Clock-pin slew at typical
     - 213 ps
     -
     - 72.8 ps
   * - Register match
     - 73 of 7,940 unproved
     -
     - 7,823 of 7,823 proved
   * - Cells without buffers and ties, flops
     - 52,704, 7,766
     -
     - 52,775, 7,786
   * - Power on the workload, IR drop
     - 97.4 mW, 0.29%
     -
     - 97.6 mW, 0.24%

The flow's last figures and sign-off's agree within 10 ps on the same database, against 0.57 ns in run 12.

Before the repair stage the routed layout read +0.247 ns of setup and -0.060 ns of hold at the fast corner with 19 slew misses. The repair changed 70 cells and rerouted 178 nets, and left setup at +0.246 ns.

Clock tree
----------

From ``make clock-report`` with the sign-off extraction (func mode):

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Run 12, slow, placement estimate
     - This run, slow
     - This run, fast
   * - clk_core registers, insertion and skew
     - 2.48 to 3.31 ns, 0.83 ns
     - 1.91 to 2.82 ns, 0.91 ns
     -
   * - clk_core SRAM clock pins
     - 2.29 to 2.77 ns
     - 1.81 to 2.38 ns
     -
   * - clk_core, all sinks (``report_clock_latency``)
     -
     - 1.64 to 2.82 ns, 1.18 ns
     - 0.74 to 1.32 ns, 0.57 ns
   * - clk_cfg, all sinks
     -
     - 2.16 to 2.83 ns, 0.68 ns
     - 0.97 to 1.29 ns, 0.32 ns

Sign-off's own skew figure is 0.862 ns. The 0.12 ns threshold buffered 34 register clock pins (5 in run 12). The skew of clk_core's registers stays at the plan's target of about 0.85 ns, and the repairs close the paths that it costs.
