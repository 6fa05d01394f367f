Release 1.0: sign-off of the base and ECO revisions
===================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``2753444`` with an empty ``build/``. While it ran, the clone was brought forward to commit ``06eb1b4`` before the stages that those commits change had started: the routed repair's hold target (``3caaa6c``, pulled during detailed routing) and the ECO's hold and slew margins (``9173b65`` and ``06eb1b4``, pulled before the ECO began). No stage ran twice, and the layouts are those that commit ``06eb1b4`` builds. The run took 2 h 27 min of wall time.

Base revision
-------------

.. code-block:: none

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. Every project check passed:

.. code-block:: none

   check_floorplan: utilization 51.3% (cells 1150337 um2, macros 723355 um2, L-shaped core 3653797 um2), target 53%
   check_final_layout: TM2.bR holds, no TopMetal2 line is wider than 5 um
   hold_buffers: 1196 hold buffers, 19470 um2 of 1150337 um2 cell area, 1.69% (cap 8.0%)
   clock_report: worst clk_core registers  7189 pins, insertion 1.911 to 2.815 ns, mean 2.429 ns, skew 0.905 ns

with scan shift through all eight chains and the four-state reset check passing as well.

The layout up to detailed routing is the same as run 14's, cell for cell (the same figures before repair: setup +0.247 ns, fast hold -0.060 ns, 19 slew misses). The routed repair then upsized one driver, aimed hold 0.04 ns above its margin, changed 164 cells and rerouted 366 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's routed timing
     - Sign-off
   * - Setup, func, slow
     - +0.246 ns
     - +0.246 ns (``u_unfolder.lane_index`` to the template select)
   * - Hold, func, fast
     - +0.052 ns
     - +0.053 ns
   * - Hold, func, slow
     - +0.151 ns
     - +0.151 ns
   * - Slew and load misses
     - 0
     - 0; the nearest is an SRAM input at 0.545 ns of 0.595 ns
   * - Clock-pin slew at typical
     -
     - 72.6 ps
   * - Power, IR drop
     -
     - 97.6 mW, 0.24% (2.8 mV)

The flow's last figures now agree with sign-off's within 1 ps on setup and hold.

ECO revision
------------

The ECO (``make eco``, ``eco/eco.tcl``) ran on the base's routed and repaired database with the production stepping's constraints (``eco/func.sdc``, ``eco/shift.sdc``: 0.06 ns hold uncertainty, ``set_max_transition 0.75``). Sized on the base with its sign-off extraction, 463 pins were over 0.75 ns at the slow corner and none at the fast corner, and no hold endpoint was short of the new uncertainty (worst +0.032 ns at fast), so a few hundred cells against the budget of 2,167 (3% of 72,248).

.. code-block:: none

   eco: before, 463 slew and 0 load violations, 0 hold endpoints short
   eco: after transition repair, 37 slew and 0 load violations, 1 hold endpoints short
   eco: 22 buffers at the drivers of 22 nets that still missed
   eco: after hold repair, fast setup WNS 2.561 ns TNS 0.00 ns, hold WNS 0.054 ns TNS 0.000 ns
   eco: 200 cells added, 204 resized, 100 of the base's cells moved
   eco_count: basis 72248 placed standard cells of the base, without macros, fill, taps or antenna diodes
   eco_count: 200 added, 204 resized, 0 removed, 0.56% of the basis (limit 3.00%)
   eco_count: 100 moved, 0.14% of the basis (limit 2.00%)
   eco_count: 8 macros, 0 moved
   eco_count: hold cells 1.93% of 1154100 um2 cell area (cap 8.0%)
   PASS  frozen       6 of 6 items passed
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Transition was repaired first (``repair_design`` sizes a driver before it buffers), then the drivers of nets still within the 20% margin got a buffer, then hold at both corners, and setup was checked and needed no repair. Registers and clock nets kept their cells. The changed nets were routed again in a fresh session (1,263 nets rerouted by sign-off's count), and fill, the final database and the GDS followed as for the base. The hold-cell figure counts every buffer that the ECO added, transition buffers too.

.. list-table::
   :header-rows: 1

   * - Figure, ECO constraints
     - Base layout
     - ECO revision (sign-off)
   * - Setup, func, slow
     - +0.246 ns
     - +0.284 ns
   * - Hold, func, fast (0.06 ns uncertainty)
     - +0.032 ns
     - +0.042 ns
   * - Hold, func, slow
     - +0.131 ns
     - +0.174 ns
   * - Pins over 0.75 ns, slow / fast
     - 463 / 0
     - 0 / 0 (worst 0.741 ns)
   * - Clock-pin slew at typical
     - 72.6 ps
     - 75.3 ps
   * - Mean clock arrival at port registers, slow (clk_core, clk_cfg)
     - 2.314, 2.362 ns
     - 2.312, 2.366 ns
   * - Power, IR drop
     - 97.6 mW, 0.24%
     - 97.7 mW, 0.24%

The scan shift simulation was run on the base netlist only. The ECO adds buffers on data nets and none on the chains' clocks, and sign-off proved its netlist equal to the base's synthesized netlist with ``scan_en`` at 0 only.

``make views`` and ``make views VIEW_REVISION=eco`` then built the hand-off views of both revisions in the release clone: GDS, LEF (7 layer obstructions cut to the L in each), Liberty at the slow and fast corners, netlist, SPEF at both corners and the SDC of both modes. The ECO's SDC carries its 0.06 ns hold uncertainty and 0.75 ns limit, and neither revision's SDC has an input driving cell.

Full DRC deck
-------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc``, with the kit deck's extra rule sets, ran on the layout at RTL freeze (run 12) and passed with 0 markers in 2 h 45 min (9,891 s). The extra rule sets ran on one thread each. The same run with the density rules added was started on this release's GDS at 12:32 and had not finished at the time of this record, after about an hour. Its main and extra rule sets that had finished (front-end, back-end, wells, extra sets 1, 2, 3 and 5) found 0 markers. The density rules found 101 markers: the block has no metal or active fill, and the global densities are Activ 26.5%, Metal1 21.9%, Metal2 11.9%, Metal3 13.9%, Metal4 10.9% and Metal5 6.3% against a 35% minimum. The density rules are not run by the sign-off configurations, and fill is open work.
