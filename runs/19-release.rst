Release 1.1.1: both revisions signed off, density left to the chip
==================================================================

The kit's density rules are judged at chip level, where the layout is complete: the block is a partition whose GDS leaves the notch to the ADC reference and clock generator and TopMetal2 to the chip's straps. Both sign-off configurations now leave ``decks.density`` at its default and run the kit deck's main rules on the filled GDS. The project's final layout check holds each filled layer's global density over the block's area, besides the density over the block's part of each 800 um window that it held before. ``signoff/cutter_wdu_drc_full.toml`` keeps the density rules on, as the record of what the chip completes.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``a739a7b`` with an empty ``build/``. The run took 2 h 41 min of wall time (9,677 s) and ended with exit status 0, beside trial runs of the clock tree at three threads each and, for its last hour, a second clean run at eight threads (runs/20). The ``runs/signoff.csv`` that it wrote is byte for byte the one of release 1.1.

The layout is release 1.1's, cell for cell: the same stage databases and the same figures to the last digit (setup +0.246 ns, hold +0.053 ns at the fast corner, 97.64 mW, IR drop 0.2365%).

Base revision
-------------

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 210 s
   PASS  power        4 of 4 items passed, 396 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          11 of 11 items passed, 697 s
   PASS  drc          3 of 3 items passed, 837 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed:

.. code-block:: none

   check_final_layout: Activ global density 35.38% of the block's area (limits 35 to 55%)
   check_final_layout: GatPoly global density 18.15% of the block's area (limits 15 to 100%)
   check_final_layout: Metal1 global density 47.95% of the block's area (limits 35 to 60%)
   check_final_layout: Metal2 global density 42.33% of the block's area (limits 35 to 60%)
   check_final_layout: Metal3 global density 41.15% of the block's area (limits 35 to 60%)
   check_final_layout: Metal4 global density 40.07% of the block's area (limits 35 to 60%)
   check_final_layout: Metal5 global density 48.00% of the block's area (limits 35 to 60%)
   check_final_layout: TopMetal1 global density 31.35% of the block's area (limits 25 to 70%)
   check_final_layout: Activ local density 32.7 to 38.6% over 20 windows (limits 25 to 65%)
   check_final_layout: Metal2 local density 28.3 to 51.2% over 20 windows (limits 25 to 75%)
   check_final_layout: PASS
   hold_buffers: 1196 hold buffers, 19470 um2 of 1150337 um2 cell area, 1.69% (cap 8.0%)
   clock_report: worst clk_core registers  7189 pins, insertion 1.911 to 2.815 ns, mean 2.429 ns, skew 0.905 ns, plan's target 0.850 ns missed
   clock_report: worst clk_core macros       15 pins, insertion 1.810 to 2.377 ns, mean 2.087 ns, skew 0.566 ns

ECO revision
------------

The ECO on the base added 200 cells and resized 204 (0.56%) and moved 100 (0.14%), as in release 1.1, and the sign-off command passed it:

.. code-block:: none

   eco_count: 200 added, 204 resized, 0 removed, 0.56% of the basis (limit 3.00%)
   eco_count: 100 moved, 0.14% of the basis (limit 2.00%)
   eco_count: hold cells 1.93% of 1153920 um2 cell area (cap 8.0%)
   PASS  frozen       6 of 6 items passed, 338 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  drc          3 of 3 items passed, 1048 s
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.284 ns, hold +0.042 ns at the fast corner with the ECO's 0.06 ns uncertainty, 97.65 mW (clock network 48.93 mW), clock-pin slew 75.3 ps at typical: release 1.1's figures.

The full deck's record
----------------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc`` was started on the base revision's filled GDS when the base had passed, and on the ECO revision's when the run had ended, each at low priority in its own output folder. On the base revision it took 2 h 17 min (8,242 s) and ended OPEN, every failing item on the rows of ``signoff/pending`` that name this configuration:

.. code-block:: none

   OPEN  drc          3 of 10 items passed, 8242 s
         fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
         fail rule/M1Fil.h: 3 of ... M2Fil.h: 4 of ... M3Fil.h, M4Fil.h, M5Fil.h: 3 of ...
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF PARTIAL cutter_wdu_drc_full (not signed off): 0 passed; open: drc

The kit deck's main rules and its six extra rule sets found no marker, and the density items are those of release 1.1, window for window: the three or four 800 um windows that reach into the notch on each of Activ and Metal1 to Metal5, and TopMetal2's global density. They are what the chip's layout completes.

On the ECO revision it took 2 h 22 min (8,527 s) and ended OPEN on the same rows: AFil.g2 and Metal1, Metal4 and Metal5 in three windows each, Metal2 and Metal3 in four, and TM2.c, as in release 1.1. The main rules and the six extra rule sets found no marker there either.

The final layout check's global density was seen to fail on broken copies of the release 1.1 base GDS (``tests/flow/bad_final_layout.sh``, 11 of 11 as expected):

.. code-block:: none

   bad_final_layout: no_metal3_fill_global fails as expected (check_final_layout: FAIL Metal3 global density 15.77% of the block's area, outside 35 to 60%)
   bad_final_layout: no_activ_fill fails as expected (check_final_layout: FAIL Activ global density 30.13% of the block's area, outside 35 to 55%)
   bad_final_layout: no_topmetal1_fill fails as expected (check_final_layout: FAIL TopMetal1 global density 7.89% of the block's area, outside 25 to 70%)
