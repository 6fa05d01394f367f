Release 1.1: filled layouts of the base and ECO revisions
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``b4debc4`` with an empty ``build/``. While it ran, the clone was brought forward to commit ``8a351d6``, before the sign-off command first ran: those commits change only ``signoff/pending``, the run records and the documents. No stage ran twice. The run took 2 h 25 min of wall time and ended with exit status 0, beside the kit deck's extra rule sets running at low priority.

An earlier run from commit ``425e261`` was stopped while its base fill ran, because the extra rule sets had found fill pieces that break the fill's width and space rules (runs/16).

The layout up to the final routing is release 1.0's: the same stage databases, byte for byte in size, and the same routed figures before fill.

Base revision
-------------

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 10 items passed, 980 s
   SIGNOFF OPEN cutter_wdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every item of drc that failed stands in ``signoff/pending``: AFil.g2 and Metal1 to Metal5 MFil.h in the windows that reach into the notch (three each, four on Metal2), and TM2.c. The main rules and every other density rule pass. Setup +0.246 ns (slow), hold +0.053 ns (fast) and +0.151 ns (slow), 97.64 mW, IR drop 0.2365% and clock-pin slew 72.63 ps are release 1.0's to the last digit, and so is every routed database's size. The mutant check caught 27 of 30 and 20 of 20 in control logic.

The project's checks passed:

.. code-block:: none

   check_final_layout: Activ fill clear of every cell
   check_final_layout: Activ local density 32.7 to 38.6% over 20 windows (limits 25 to 65%)
   check_final_layout: Metal2 local density 28.3 to 51.2% over 20 windows (limits 25 to 75%)
   check_final_layout: PASS
   fill_timing: func   slow        0.246 / 0.079             0.151 / 0.221       electrical violations 0 / 0
   fill_timing: func   fast        2.556 / 2.539             0.052 / 0.071       electrical violations 0 / 0
   fill_timing: shift  slow        0.822 / 0.520             0.226 / 0.221       electrical violations 0 / 0
   fill_timing: shift  fast        4.532 / 4.448             0.056 / 0.071       electrical violations 0 / 0
   fill_timing: PASS
   hold_buffers: 1196 hold buffers, 19470 um2 of 1150337 um2 cell area, 1.69% (cap 8.0%)
   clock_report: worst clk_core registers  7189 pins, insertion 1.911 to 2.815 ns, mean 2.429 ns, skew 0.905 ns, plan's target 0.850 ns missed

with the floorplan check, scan shift through all eight chains and the four-state reset check passing as well. The clock report now prints the plan's skew target, which the tree misses by 0.055 ns; that is recorded as open and was not a failing check.

The fill found three nets within 15% of the 1.2 ns limit and kept 2 um clear of their 56 wire segments. Its density report:

.. code-block:: none

   Activ drawn_pct 30.13 filled_pct 35.38 shapes 9725
   GatPoly drawn_pct 18.08 filled_pct 18.15 shapes 538
   Metal1 drawn_pct 24.85 filled_pct 47.95 shapes 77472
   Metal2 drawn_pct 13.51 filled_pct 42.33 shapes 59887
   Metal3 drawn_pct 15.77 filled_pct 41.15 shapes 49998
   Metal4 drawn_pct 12.43 filled_pct 40.07 shapes 116960
   Metal5 drawn_pct 7.11 filled_pct 48.00 shapes 70272
   TopMetal1 drawn_pct 7.89 filled_pct 31.35 shapes 17533


ECO revision
------------

.. code-block:: none

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  drc          3 of 10 items passed, 1017 s
   SIGNOFF OPEN cutter_wdu_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The open drc items are the same pending ones, with a fourth notch window on Metal3 as well as on Metal2. The ECO repeated release 1.0's exactly (200 added, 204 resized, 100 moved, hold cells 1.93%), with setup +0.284 ns, hold +0.042 ns at fast with 0.06 ns uncertainty and no pin over 0.75 ns. The frozen table passes with the fill in place, since fill lies in the GDS only.

.. code-block:: none

   check_final_layout: Metal2 local density 28.1 to 51.0% over 20 windows (limits 25 to 75%)
   check_final_layout: PASS
   fill_timing: func   slow        0.284 / 0.203             0.174 / 0.190       electrical violations 0 / 0
   fill_timing: func   fast        2.556 / 2.539             0.035 / 0.050       electrical violations 0 / 0
   fill_timing: shift  slow        0.880 / 0.582             0.191 / 0.190       electrical violations 0 / 0
   fill_timing: shift  fast        4.534 / 4.450             0.035 / 0.050       electrical violations 0 / 0
   fill_timing: PASS

The fill kept 2 um clear of 8 nets near the 0.75 ns limit. The scan shift passed through all eight chains of the ECO netlist.

Not run
-------

The second mutant draw (``--seed 2``) was not run again.

After the run, ``make views`` and ``make views VIEW_REVISION=eco`` in the same clone built both revisions' hand-off views (exit 0), with the filled GDS as ``cutter_wdu.gds``. The Liberty models were not compared against flat timing.


Kit deck, extra rule sets
-------------------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc`` (main rules, the six extra rule sets and density) ran on both revisions' filled GDS, started at 19:00 with the fill of commit ``b4debc4`` on copies of the release 1.0 layouts, at the lowest priority beside this run. ``strmxor`` found no difference between those GDS files and this run's ``6_filled.gds`` of each revision (base: "No differences found" in 687 s; ECO: "No differences found" in 663 s).

.. list-table::
   :header-rows: 1

   * - Revision
     - Main rules and wells
     - Extra rule sets 0 to 5
     - Density
     - Wall time
   * - Base
     - 0 markers
     - 0 markers
     - 20 markers, the pending items only (AFil.g2 3, M1Fil.h 3, M2Fil.h 4, M3Fil.h 3, M4Fil.h 3, M5Fil.h 3, TM2.c 1)
     - 7,392 s
   * - ECO
     - 0 markers
     - 0 markers
     - 21 markers, the pending items only (as the base, and M3Fil.h 4)
     - 7,412 s

.. code-block:: none

   OPEN  drc          3 of 10 items passed, 7392 s


Picture
-------

``runs/17-release-base.png`` is ``make layout-png`` on this run's base layout.
