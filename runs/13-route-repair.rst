Repair on the routed layout with sign-off parasitics
====================================================

Every timing and electrical miss of run 12 came from one cause: the flow repaired against the platform's nominal wire values, while sign-off extracts the routed wires and times the slow corner at 1.12 times their capacitance and the fast corner at 0.88 times. The flow's own final report read -0.46 ns where sign-off read -1.029 ns on the same layout. This run adds a repair stage on the routed database and gives every estimate before it the sign-off corners. The stage was tried on the routed database of run 12 (commit ``7104454``), with no other change.

Estimates at the sign-off corners
---------------------------------

``flow/layer_rc.tcl`` replaces the platform's wire values in every stage from placement on. It keeps their resistance and scales their capacitance to 1.12 at the slow corner and 0.88 at the fast one. A comparison of the global-route estimate of run 12 with its extraction (23,129 nets over 5 fF) showed why this alone cannot close the layout. For nets over 0.1 pF the nominal estimate and the nominal extraction agree within 1% on the median, but a tenth of the nets over 30 fF route to twice their estimate or more, up to 3.4 times, mostly SRAM read data and the argmax's group values through crowded channels. ``u_trigger_control.run_length[27]`` was estimated at 108 fF and extracted at 171 fF.

The repair stage
----------------

The stage runs three sessions after the flow's detailed route (``make route-repair``, between ``5_2_drt.odb`` and ``5_2_route.odb``):

1. ``flow/extract.tcl`` extracts with the platform's rules and writes the slow and fast SPEF with ``adjust_rc`` at 1.12 and 0.88. It runs alone because extraction in the router's session rewrites the access wires to off-grid pins (run 11).
2. ``flow/route_repair.tcl`` reads the SPEF for the nets it leaves alone and estimates the nets it changes from incremental global routes, reads the constraints again after the parasitics, then runs ``repair_design`` (15% margins), setup repair with sizing before buffering, and hold repair. Unchanged cells are locked through ``detailed_placement``, and the wires of every net whose pins or cells changed are taken up.
3. ``flow/route_detail.tcl`` routes in a fresh session and repairs antennas.

``flow/routed_timing.tcl`` gives the flow's last figures from the same extraction, one corner a session, with the constraints read after the parasitics as sign-off reads them.

Figures
-------

Before repair, on run 12's routed database, the flow's routed timing equals sign-off's setup figures and comes within 6 ps of its hold:

.. code-block:: none

   routed_timing: 5_2_drt.odb func slow setup WNS -1.029 ns TNS -17.56 ns, hold WNS 0.005 ns TNS 0.00 ns
   routed_timing: 5_2_drt.odb func slow 45 slew and 1 load violations
   routed_timing: 5_2_drt.odb func fast setup WNS 2.513 ns TNS 0.00 ns, hold WNS -0.014 ns TNS -0.09 ns

Sign-off read -1.029 ns, 45 slew misses and hold -0.008 ns at fast on the same layout. Read before the parasitics, the port budgets counted from another reference register and fast hold read -0.053 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added or resized
     - Nets rerouted
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew misses slow
     - Load misses
     - Route
   * - Before (run 12)
     -
     -
     - -1.029
     - -0.014
     - 45
     - 1
     -
   * - 1, changed nets without an estimate
     - 120
     - 295
     - +0.113
     - +0.026
     - 12 (worst 1.55 ns)
     - 1
     - 0 violations, 19 min on 4 threads
   * - 2, changed nets from global routes
     - 124
     - 304
     - +0.001
     - -0.002
     - 9 (worst 1.30 ns)
     - 1
     - 0 violations
   * - 3, with the leftover drivers upsized
     - 125
     - 306
     - +0.112
     - -0.002
     - 0
     - 0
     - 0 violations, three antenna rounds

In trial 1 the resizer had no estimate for the nets it changed and timed them without wires (EST-0027), so some repaired nets routed to slews of 1.55 ns. Trial 2 estimates them from incremental global routes and read the constraints after the parasitics, so hold repair added 11 buffers instead of 59. It left 9 slew and 1 load miss, which ``repair_design`` had seen and neither resized nor rebuffered: a ``sg13g2_buf_1`` driving 1.30 ns into five registers, for example. Trial 3 therefore steps up the driver of each pin within the repair margin of its slew limit by one drive (``sg13g2_buf_1`` to ``sg13g2_buf_4``, a ``_1`` cell to its ``_2``), and buffers an SRAM output over its load limit at the pin. It upsized 4 drivers and buffered 1 SRAM output, and after rerouting no slew or load miss was left. Hold at the fast corner then read -0.002 ns at an SRAM address pin (``u_coef_store``, ``A_ADDR[1]``), which had been repaired to the 0.04 ns margin on a global-route estimate of its changed net. Hold repair in the stage now aims 0.04 ns above its margin, and the ECO's 0.05 ns above its uncertainty, for that estimate error. The SRAM output ``u_work_odd_buffer`` ``A_DOUT[7]`` (69 fF against 64 fF) was not repaired in either trial, so the base flow now drives every SRAM output that reaches more than 150 um from its pin through a buffer placed at the pin, before global routing.

Also tried
----------

A trunk buffer every 150 um instead of 300 um (``CTS_BUF_DISTANCE``) gave a deeper clock tree on the same placement: register insertion 2.84 to 4.21 ns at the slow corner (skew 1.37 ns) against 2.48 to 3.31 ns (0.83 ns), from placement parasitics. The run was stopped at global routing and the tree keeps 300 um.
