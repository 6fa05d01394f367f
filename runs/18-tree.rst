Clock gate branches and SRAM pin registers (trial)
==================================================

Release 1.1 missed the plan's clk_core register skew target of 0.85 ns at the slow corner by 0.055 ns (0.905 ns, insertion 1.911 to 2.815 ns). The release layout's register clock arrivals, read with the sign-off parasitics and grouped by the clock gate above each register, show where the spread comes from:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Arrival (ns)
     - Mean (ns)
   * - Filter hold registers (``u_deconv_filter.u_hold_clock_gate``)
     - 272
     - 1.911 to 2.173
     - 2.083
   * - Filter lanes (``u_deconv_filter.u_lane_clock_gate``)
     - 1,539
     - 2.091 to 2.373
     - 2.252
   * - Unfolder segment and template gates (48 gates)
     - 1,120
     - 2.358 to 2.777
     - 2.550
   * - No gate
     - 4,258
     - 2.294 to 2.816
     - 2.484

The two filter gates' branches are the early ones. The tree builder balances a gated branch against the free ones only coarsely, and the free branch alone spans 0.52 ns, so the skew is set by the filter's hold registers against the latest free register.

Gate branch delay
-----------------

The trial added a step to ``flow/post_cts.tcl`` that delays each clock gate's branch after the tree is built. It takes the latest register arrival, and while the earliest register below a gate arrives more than 0.75 ns before it, it puts one more ``sg13g2_buf_16`` at the gate's clock input. 0.75 ns leaves 0.1 ns for the change from placement to extracted parasitics.

The first trial ran from release 1.1's placement (``3_place.odb``) with only this change. Six buffers went in (three on the hold gate, two on the lane gate, one on a template gate), and the clock report with placement parasitics gave 0.797 ns of skew against 0.994 ns on release 1.1's own tree database, read the same way. Timing repair after the tree ended at the same setup slack within its margin (+0.012 ns against +0.026 ns).

Global routing then failed after its timing repair:

.. code-block:: none

   [WARNING GRT-0304] Fail to restore routing segments from guides for net record_write. ...
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route had put 280 gcells over capacity, every one of them a gcell of zero capacity over an SRAM: 115 over ``g_ring[2]``, 144 over ``u_coef_store``, 19 over ``u_hit_fifo`` and 2 beside ``u_work_even_buffer``. The database was written at the failure in a copy of the stage script and read. The nets over ``g_ring[2]`` run from delay cells beside the ring's write address registers (``g_ring[2].u_ring.write_address_pin``), which global placement had put in channel U, north of the macro at y 714 to 733, to the address pins on its south edge at y 567. No net can cross a macro row, so each of them went round the macro's west end through the 20 um between the core edge and the macro, where the repair's wire buffers (``wire28315`` at x 18 um and others) had been placed. That channel filled up, and the router cut through the macro. Release 1.1 had the same registers in the same place, and its repair happened to leave that channel with room.

SRAM pin registers
------------------

A second step, in ``flow/global_place.tcl``, moved every register that drives an SRAM input to its macro's pin edge after global placement and before scan stitching. A register goes to 10 um outside the edge at its pins' mean x, and detailed placement takes it to the first row outside the 40 um pin halo. In this run 257 registers were moved, and the largest displacement in detailed placement was 99.4 um (95.6 um in release 1.1).

The second trial ran from release 1.1's floorplan with both changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Trial 2
   * - Gate branch buffers
     - none
     - 6 (hold gate 3, lane gate 1, unfolder segments 21 and 22 one each)
   * - Register skew after the tree, placement parasitics
     - 0.994 ns (2.390 to 3.383 ns)
     - 0.754 ns (2.706 to 3.460 ns)
   * - Hold buffers after the tree
     - 944
     - 854
   * - Global route overflow
     - 0
     - 0
   * - Setup after global route
     - +0.004 ns
     - -0.073 ns, one endpoint in an unfolder lane
   * - Hold after global route
     - +0.029 ns
     - -0.042 ns, TNS -0.213 ns, clk_cfg paths
   * - Hold buffers at global route
     - 67
     - 381

The moved registers' SRAM inputs now have short wires, so more of their hold at the macro is made up by delay cells at global route, where the repair took 457 s against 271 s. The setup and hold misses after global route are within what the repair on the routed layout closes (runs/13). The trial was stopped there, and the full runs below took both changes through to sign-off.

Full runs
---------

Both changes were taken through ``make signoff NUM_CORES=8`` in a fresh clone of a trial branch (run A), brought forward before the sign-off command first ran to the bench's new parts and the verification notes, which touch no flow file. The layout up to global route was the second trial's, cell for cell. The sign-off command failed the base revision on two pins:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 134 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_work_even_buffer.write_pin_data[23]$_DFF_P_/D 1.275 ns (at most 1.2), _125162_/Y 1.274 ns (at most 1.2)
   SIGNOFF FAIL cutter_wdu (not signed off): 27 passed; failed: electrical; open: drc

Both are work buffer pin registers that now sit at their macro's pin edge, 300 um from the ``sg13g2_o21ai_1`` that computes their data. The repair on the routed layout found both (1.267 and 1.090 ns against its 1.02 ns aim), but repair_design left them, and its fallback only steps a driver up one size, which ``o21ai`` does not have in the library. The fill timing check failed on the same two pins. Everything else passed, and the tree reached the plan's target:

.. code-block:: none

   clock_report: worst clk_core registers  7189 pins, insertion 2.354 to 3.203 ns, mean 2.717 ns, skew 0.849 ns, plan's target 0.850 ns met
   hold_buffers: 1374 hold buffers, 22448 um2 of 1154862 um2 cell area, 1.94% (cap 8.0%)
   eco_count: 211 added, 210 resized, 0 removed, 0.58% of the basis (limit 3.00%)

Every branch came out later than in release 1.1 (the free registers 2.554 to 3.203 ns against 2.294 to 2.816 ns), and the gated branches by more, so the skew fell by 0.056 ns where the tree step had aimed for 0.15 ns. From the tree's placement parasitics to the extracted ones, the gap between the filter's hold registers and the latest register grew from 0.75 to 0.85 ns, which is 0.1 ns more than the step allows for.

A third change to ``flow/route_repair.tcl`` puts a ``sg13g2_buf_4`` beside such a driver instead. Run on the same routed database, the repair buffered both drivers and left no slew violation (``route_repair: 1 drivers upsized, 2 buffered``, then ``0 slew and 0 load violations``). Run B started from a clean clone with all three changes.

The ECO on run A's base added 211 cells and resized 210 (0.58%), moved 105 (0.14%), and its repair ended with hold at +0.056 ns at the fast corner and no transition over the 0.75 ns limit on its estimates. Routed, the ECO revision failed:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 168 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst _202525_/A 0.9564 ns (at most 0.75), place23720/A 0.9531 ns (at most 0.75)
   FAIL  slack        37 of 39 items passed, 172 s
         fail hold/func/slow_1p08V_125C: -0.018177 ns (at least 0), u_work_odd_buffer.write_pin_data[26]$_DFF_P_/Q to u_work_odd_buffer.u_sram.u_macro/B_DIN[26]; 3 of 15985 endpoints miss, by 0.0308 ns in all
         fail hold/func/fast_1p32V_m40C: -0.006528 ns (at least 0), u_work_odd_buffer.write_pin_data[26]$_DFF_P_/Q to u_work_odd_buffer.u_sram.u_macro/B_DIN[26]; 3 of 15985 endpoints miss, by 0.01431 ns in all

The hold misses are the moved work buffer pin registers again. Their data now reaches the SRAM over a short wire, the ECO's transition repair put a ``sg13g2_buf_8`` on the way (``eco_wire28897``), and the path lost 0.067 ns of hold from the placement estimate to the routed wire, more than the ECO's 0.05 ns margin. Run A was stopped after this result.

Run B
-----

Run B was the same flow with the change to the repair on the routed layout, again in a fresh clone. Up to the repair it was run A, cell for cell. The repair then buffered both ``o21ai_1`` drivers and ended with no slew violation, and the base revision came out as release 1.1 did, with only the density items open:

.. code-block:: none

   route_repair: 1 drivers upsized, 2 buffered, 0 SRAM outputs buffered at the pin
   OPEN  drc          3 of 10 items passed, 984 s
   SIGNOFF OPEN cutter_wdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   fill_timing: func   slow        0.174 / 0.108             0.168 / 0.198       electrical violations 0 / 0
   fill_timing: func   fast        2.282 / 2.255             0.076 / 0.063       electrical violations 0 / 0
   clock_report: worst clk_core registers  7189 pins, insertion 2.354 to 3.203 ns, mean 2.717 ns, skew 0.849 ns, plan's target 0.850 ns met

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run B
   * - Setup, slow corner
     - +0.246 ns
     - +0.174 ns
   * - Hold, fast and slow corner
     - +0.053 / +0.151 ns
     - +0.077 / +0.168 ns
   * - clk_core register skew (clock report)
     - 0.905 ns
     - 0.849 ns
   * - Clock-pin slew at typical
     - 72.6 ps
     - 110.5 ps
   * - Port registers from the mean arrival
     - 185 ps
     - 276 ps
   * - Power on the workload
     - 97.64 mW
     - 98.66 mW
   * - Static IR drop
     - 0.24%
     - 0.21%
   * - Hold buffers
     - 1.69%
     - 1.94%
   * - Mutants (default draw, bench after release 1.1)
     -
     - 27 of 30, 20 of 20

The scan shift through all eight chains, the four-state reset check, the final layout check and the floorplan check passed as well.

The ECO on run B's base added 204 cells and resized 209 (0.57%) and moved 105 (0.14%), and ended on its estimates with hold at +0.056 ns at the fast corner and no slew violation. Routed, it missed as run A's did, on the same paths, by the flow's own routed timing:

.. code-block:: none

   routed_timing: 6_final.odb func fast setup WNS 2.283 ns TNS 0.00 ns, hold WNS -0.014 ns TNS -0.02 ns
   routed_timing: 6_final.odb func slow setup WNS 0.172 ns TNS 0.00 ns, hold WNS -0.022 ns TNS -0.03 ns
   routed_timing: 6_final.odb func slow 4 slew and 0 load violations

The hold misses are ``u_work_odd_buffer.write_pin_data[26]`` and ``[27]`` to the SRAM's ``B_DIN``, and the four slew pins are one net of ``u_trigger_control.since_sync`` (0.907 ns against 0.75 ns). Run B was stopped there, before the sign-off command ran on the ECO revision.

Not adopted
-----------

The flow stays as it was in release 1.1. The ECO is a script on the routed base database, and the base's scripts stay as they are so that ``make`` rebuilds exactly the database that the ECO patches and that the ECO's frozen table compares against. All three changes move the base's placement and tree, so adopting them means a new base revision, an ECO brought back to closure on it, and both signed off again. That was not done in this run.

The trial's flow changes are kept as ``runs/18-tree.diff`` (against the release 1.1 flow). A next attempt needs, besides them:

- a gate branch target about 0.1 ns tighter than 0.75 ns, for the growth from placement to extracted parasitics seen in run A,
- a larger hold margin in the ECO at SRAM data pins, or a routed check of the ECO's new nets before it ends, for the 0.067 ns that the work buffer data paths lost,
- a look at the clock trunk, which reached the free registers 0.26 to 0.39 ns later than in release 1.1, at the clock-pin slew at typical (110 ps in run A against 73 ps, limit 150 ps) and at the port registers' distance from the mean arrival (274 ps against 185 ps, limit 500 ps).
