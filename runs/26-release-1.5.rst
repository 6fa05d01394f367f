Release 1.5: the SRAM pin diodes in one uninterrupted sign-off run
==================================================================

This run lays out commit ``dd94318`` in one uninterrupted ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, in a fresh clone with an empty ``build/``, from 14:56 to 18:56 UTC. The commit holds the SRAM pin diodes and the strict antenna check of run 25 (*SRAM pin antennas*, runs/25), and the antenna check reads the kit's deck as UTF-8, so that it runs with no locale set.

Result
------

``make signoff`` ended with status 0: the sign-off command gives **SIGNOFF PASS** for both revisions, and every project check passes on both. The design is signed off as **release 1.5**, commit ``dd94318``.

.. code-block:: none

   sram_diodes: 2542 pins, 606 diodes added, 6 kept, 1930 SRAM inputs driven by a tie cell beside them
   sram_diodes: 2542 pins, 42 diodes added, 571 kept, 1929 SRAM inputs driven by a tie cell beside them
   routed_timing: 6_final.odb func slow setup WNS 0.055 ns TNS 0.00 ns, hold WNS 0.091 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.34% is inside the band of 52.5% up to but not including 53.5%
   fill_timing: func   slow        0.055 / 0.001             0.091 / 0.118       electrical violations 0 / 0
   fill_timing: func   fast        2.463 / 2.453             0.069 / 0.065       electrical violations 0 / 0
   hold_buffers: 1250 hold buffers, 20368 um2 of 1125458 um2 cell area, 1.81% (cap 8.0%)
   clock_report: clk_core register skew 0.731 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.103 ns, limit up to 2.327 ns, PASS
   clock_report: clk_core SRAM lead on the registers' mean 0.317 ns, limit 0.000 to 0.500 ns, PASS
   check_antennas: 0 items on 0 gates, 0 over 220, 0 over 200 up to 220
   check_antennas: PASS
   eco: routed round 3 still changed cells; its routing is the ECO's, unchecked by a further round
   eco_count: 178 added, 189 resized, 0 removed, 0.50% of the basis (limit 3.00%)
   eco_count: 103 moved, 0.14% of the basis (limit 2.00%)
   routed_timing: 6_final.odb func slow setup WNS 0.321 ns TNS 0.00 ns, hold WNS 0.078 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.44% is inside the band of 52.5% up to but not including 53.5%
   fill_timing: func   slow        0.321 / 0.261             0.078 / 0.122       electrical violations 0 / 0
   fill_timing: func   fast        2.461 / 2.455             0.034 / 0.043       electrical violations 0 / 0
   check_antennas: standing, up to 220: cumulative metal ratio 200.6 on Metal3 against 200, over it from Metal3 up, on a gate at (1656.01, 681.36) in a sg13g2_mux2_1
   check_antennas: 10 items on 2 gates, 0 over 220, 2 over 200 up to 220
   check_antennas: PASS

The sign-off command's lock check reads the locked limits beside the checkout and finds none beside the fresh clone, so it reports not applicable there. It was run on its own in the project's checkout at commit ``260c387``, whose limits files are those of ``dd94318`` (``signoff run signoff/cutter_wdu.toml --only lock`` and the same for ``signoff/cutter_wdu_eco.toml``): PASS for both.

Every figure of the sign-off command's two reports is the same as run 25's but the simulation times, and ``runs/signoff.csv`` as written by this run is the same file as run 25's, so the figures of run 25's record stand for this run. The layout picture drawn from this run's base layout (``make layout-png``) is byte for byte the one drawn from run 25's.

.. image:: 26-release-base.png
   :width: 600

Weaknesses
----------

Run 25's weaknesses stand, as its layouts are this run's: the diodes added again where an earlier diode lay more than 15 um away, and with them the ECO's third routed round that still changed 9 cells; base setup +0.055 ns, and +0.001 ns with the fill extracted as grounded wires; the clock-pin slew at typical of 110.5 ps, whose cause was not looked into; the ECO revision's utilization 0.06 points under the top of the floorplan check's band; and the full deck with its extra rule sets and density rules not run on these layouts.
