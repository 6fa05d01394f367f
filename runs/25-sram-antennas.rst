SRAM pin antennas
=================

Release 1.4's filled layouts have two SRAM address nets over the kit's antenna limit when a diode or a driver counts only from the metal that joins it to the gate. This run lays both revisions out again with an antenna diode at the SRAM pins, and adds the project's antenna check that reads the filled GDS with the SRAMs' own gates and metal.

Cause
-----

The kit's antenna rule holds the metal joined to a gate, summed from Metal1 up, to 200 times the gate's area. An SRAM input's gates (0.2 um2 each) and part of its wire lie inside the macro: the SRAM's LEF gives that wire as up to 41% of the limit (``ANTENNAMAXAREACAR`` 82 on ``A_ADDR[7]``). The address pins are on Metal2 at the macro's south edge, 40 um from the first row, and a driver that is joined to the pin's wire only through Metal4 leaves the Metal2 and Metal3 wire joined to the SRAM's gates alone until Metal4 is made. The kit's antenna deck as it stands gives a net the protected limit as soon as any diffusion joins it on any layer, and the flow's antenna checker sees the macro only through its abstract, so both passed these nets.

``scripts/check_antennas.py`` runs the kit's antenna deck in the stricter reading: each layer's ratio counts the diodes that the metal up to that layer joins, and the limit stays 200. On release 1.4's base layout, rebuilt here from commit ``14ea2a1`` at eight threads (its fill report gave the same densities as run 23), it reads:

.. code-block:: none

   check_antennas: FAIL cumulative metal ratio 237.0 on Metal3 against 200, over it from Metal3 up, on a gate at (378.38, 1010.17) inside RM_IHPSG13_2P_256x32_c2_bm_bist
   check_antennas: FAIL cumulative metal ratio 237.0 on Metal3 against 200, over it from Metal3 up, on a gate at (378.38, 1008.36) inside RM_IHPSG13_2P_256x32_c2_bm_bist
   check_antennas: FAIL cumulative metal ratio 233.7 on Metal3 against 200, over it from Metal3 up, on a gate at (391.13, 997.32) inside RM_IHPSG13_2P_256x32_c2_bm_bist
   check_antennas: FAIL cumulative metal ratio 233.7 on Metal3 against 200, over it from Metal3 up, on a gate at (391.13, 995.51) inside RM_IHPSG13_2P_256x32_c2_bm_bist
   check_antennas: standing, up to 220: cumulative metal ratio 216.0 on Metal3 against 200, over it from Metal3 up, on a gate at (54.88, 535.61) inside RM_IHPSG13_2P_256x32_c2_bm_bist
   ...
   check_antennas: 62 items on 12 gates, 4 over 220, 8 over 200 up to 220
   check_antennas: FAIL, 4 failures

The four gates are the two gates each of ``A_ADDR[4]`` and ``A_ADDR[1]`` of ``u_work_even_buffer.u_sram.u_macro``, which the check names from the DEF once the macro's GDS outline is matched (0.225 um below its LEF outline); the lines above come from the check before that match was added. Eight more gates, on ``g_ring[2]``, ``g_ring[3]`` and one ``sg13g2_o21ai_1``, lay between 200.4 and 216.0. The ECO revision of release 1.4 was not rebuilt.

Fix
---

``flow/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` at each SRAM input that no tie cell within 90 um drives, and at each cell input on a net that an SRAM output drives. The diode is placed at the pin and legalized, which lands an SRAM pin's diode in the first row below the 40 um pin halo. A tie cell in those rows is the only driver of its pin and its output diffusion protects it in the same way: all 1,930 tied SRAM inputs have their tie cell within 85 um. The procedure runs before global routing (``flow/global_route.tcl``), and again after the routed repair (``flow/route_repair.tcl``) and in each ECO round (``eco/eco.tcl``), for pins that a repair moved onto a new net behind a new buffer.

``make signoff`` runs the check on both filled layouts beside its other checks (``make check-antennas``, ``make eco-check-antennas``). ``tests/flow/bad_antennas.sh``, part of ``make ci``, shows it failing on a long wire without a diode and on a long wire whose diode joins only through Metal2, which the kit's deck as it stands passes (0 items), and passing a wire at 205 as standing.

Layout run
----------

The run is ``make cts NUM_CORES=8`` from an empty ``build/`` in the checkout at commit ``1ed5811``, then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit ``4e5b956``, which changes no input of the stages up to the tree. The ECO revision's antenna check ran with the check of commit ``b80c3ec``, which only names the SRAM instance.

.. code-block:: none

   sram_diodes: 2542 pins, 606 diodes added, 6 kept, 1930 SRAM inputs driven by a tie cell beside them
   route_repair: after repair, routed parasitics on unchanged nets, slow setup WNS 0.060 ns TNS 0.00 ns, hold WNS 0.088 ns
   sram_diodes: 2542 pins, 42 diodes added, 571 kept, 1929 SRAM inputs driven by a tie cell beside them
   routed_timing: 6_final.odb func slow setup WNS 0.055 ns TNS 0.00 ns, hold WNS 0.091 ns TNS 0.00 ns
   routed_timing: 6_final.odb func fast setup WNS 2.463 ns TNS 0.00 ns, hold WNS 0.069 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.34% is inside the band of 52.5% up to but not including 53.5%
   check_antennas: 0 items on 0 gates, 0 over 220, 0 over 200 up to 220
   check_antennas: PASS
   fill_timing: func   slow        0.055 / 0.001             0.091 / 0.118       electrical violations 0 / 0
   fill_timing: func   fast        2.463 / 2.453             0.069 / 0.065       electrical violations 0 / 0
   hold_buffers: 1250 hold buffers, 20368 um2 of 1125458 um2 cell area, 1.81% (cap 8.0%)
   clock_report: clk_core register skew 0.731 ns, limit up to 0.850 ns, PASS
   clock_report: clk_core mean register insertion 2.103 ns, limit up to 2.327 ns, PASS
   clock_report: clk_core SRAM lead on the registers' mean 0.317 ns, limit 0.000 to 0.500 ns, PASS
   clear_arc_timing: 6_final.odb func slow setup crossing   103 endpoints, worst 0.018 ns at u_register_file.reg_rdata[16]$_DFFE_PP_/D from u_core_reset.stage[1]$_DFF_P_ ok

The base's final database holds 648 of the procedure's diodes (3,527 um2) and 157 of the router's antenna repair.

The ECO revision added 9 diodes in its repair, at pins whose base diode lay more than 15 um away (see Weaknesses), and again 9 in each routed round, so its third round changed those 9 cells and nothing else:

.. code-block:: none

   sram_diodes: 2542 pins, 9 diodes added, 604 kept, 1929 SRAM inputs driven by a tie cell beside them
   eco: 178 cells added, 179 resized, 98 of the base's cells moved
   eco: routed round 1
   eco: 18 cells added, 8 resized, 4 of the base's cells moved
   eco: routed round 2
   eco: 9 cells added, 2 resized, 1 of the base's cells moved
   eco: routed round 3
   eco: 9 cells added, 0 resized, 0 of the base's cells moved
   eco: routed round 3 still changed cells; its routing is the ECO's, unchecked by a further round
   eco_count: 178 added, 189 resized, 0 removed, 0.50% of the basis (limit 3.00%)
   eco_count: 103 moved, 0.14% of the basis (limit 2.00%)
   eco_count: hold cells 2.03% of 1129025 um2 cell area (cap 8.0%)
   routed_timing: 6_final.odb func slow setup WNS 0.321 ns TNS 0.00 ns, hold WNS 0.078 ns TNS 0.00 ns
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   check_floorplan: PASS utilization 53.44% is inside the band of 52.5% up to but not including 53.5%
   fill_timing: func   slow        0.321 / 0.261             0.078 / 0.122       electrical violations 0 / 0
   fill_timing: func   fast        2.461 / 2.455             0.034 / 0.043       electrical violations 0 / 0
   check_antennas: standing, up to 220: cumulative metal ratio 200.6 on Metal3 against 200, over it from Metal3 up, on a gate at (1656.01, 681.36) in a sg13g2_mux2_1
   check_antennas: 10 items on 2 gates, 0 over 220, 2 over 200 up to 220
   check_antennas: PASS

The two gates at 200.6 are the ``A0`` input of ``_130046_``, on ``u_deconv_filter.hold_value[142]``, which an ECO transition buffer drives and which has no SRAM pin. The ECO revision's final layout check, spare cell check, clear arc check (worst judged setup +0.086 ns, hold +0.741 ns) and scan shift pass, and ``make signoff`` ended with every check passed.

.. list-table:: Run 25 against run 23 (sign-off command and project checks, slow corner with extracted parasitics unless said)
   :header-rows: 1

   * - Figure
     - Run 23, base and ECO
     - Run 25, base and ECO
   * - Setup WNS, slow corner
     - +0.071 and +0.356 ns
     - +0.055 and +0.321 ns
   * - Hold WNS, fast corner
     - +0.065 and +0.049 ns
     - +0.066 and +0.047 ns
   * - Cell area, utilization
     - 1,121,834 um2, 53.23%; 53.33%
     - 1,125,458 um2, 53.34%; 1,129,025 um2, 53.44%
   * - Power, clock network
     - 71.12 mW, 22.33 mW; 71.11 mW, 22.31 mW
     - 71.14 mW, 22.33 mW; 71.13 mW, 22.33 mW
   * - Skew, mean insertion, SRAM lead
     - 0.719, 2.160, 0.343 ns
     - 0.731, 2.103, 0.317 ns
   * - Clock-pin slew at typical
     - 84.1 and 91.1 ps
     - 110.5 and 110.6 ps
   * - Hold buffers
     - 1.87% and 2.11%
     - 1.81% and 2.03%
   * - Clear arc check, worst judged setup and hold
     - +0.101 and +0.671 ns; +0.547 and +0.651 ns
     - +0.018 and +0.757 ns; +0.086 and +0.741 ns
   * - Timing with grounded fill, setup at slow, hold at fast
     - +0.026, +0.058 ns; +0.239, +0.051 ns
     - +0.001, +0.065 ns; +0.261, +0.043 ns
   * - Antenna check, gates over 200
     - not run (release 1.4's base rebuilt: 4 over 220, 8 up to 220)
     - 0; 2 at 200.6

.. image:: 25-release-base.png
   :width: 600

The picture shows the base's final layout with the spare groups ringed.

Weaknesses
----------

- The procedure counts a diode as serving a cell input only within 15 um of it. In the dense rows of the SRAM read logic the legalizer put some diodes 20 to 50 um away, so each later run of the procedure added another diode there: 10 of the routed repair's 42 in the base, and 9 in the ECO's repair and in each of its three routed rounds (36, all on nets that already had two). The antenna figure is not worse for them, but the ECO's third routed round changed these 9 cells, so the ECO ended after its three rounds without a round that changed nothing; the sign-off command and the project's checks judge the routing that it left.
- Base setup is +0.055 ns and +0.001 ns with the fill extracted as grounded wires, smaller than in any release; the clear arc check's worst judged setup is +0.018 ns. The ECO revision's utilization, 53.44%, is 0.06 points under the top of the floorplan check's band.
- The clock-pin slew at typical rose from 84.1 to 110.5 ps (limit 150 ps), at a register of the filter's hold branch; its cause was not looked into.
- The run is not one uninterrupted ``make signoff`` in a fresh clone, so it declares no release.
- The full deck with its extra rule sets and density rules was not run on these layouts.
- The check reads only the items that the deck lists, which are the gates over 200, so it gives no figure for the margin under the limit.
