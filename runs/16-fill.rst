Fill on the release 1.0 layouts
===============================

Release 1.0 shipped without fill, and the kit deck's density rules failed on it: Activ at 26.5% and Metal1 to Metal5 at 6 to 22% of the die against a 35% minimum. These runs developed the fill stage (``flow/fill.py``) on copies of the release 1.0 layouts of both revisions (commit ``06eb1b4``), and measured what it does to density, to the kit deck and to timing.

Fill
----

The stage reads the layer numbers from the kit's KLayout layer table and the rule values from the tables that the kit's DRC deck reads. Activ and GatPoly fill goes only between cells, because device layers may not lie over a cell in the top cell of a block. That leaves 341,900 um2 outside every cell outline, mostly the die margin and the SRAM halos, and Activ fill cut into pieces of at most 5 um at 1 um gaps reaches 35.4% there. Metal fill takes the sparsest of three kit patterns (5 by 2 um at 1.2 um, 5 by 5 um at 1.2 um, 5 by 5 um at 0.6 um) that reaches 40%, and Metal1 pieces run the full height of the gaps between the rails.

The kit deck counted the density over the whole bounding box, notch included, because the GDS had no block boundary. The stage now draws the L on prBoundary, and the deck then reads the block's 3,702,512 um2:

.. code-block:: none

   Using prBoundary (189/0) for chip area: 3702512.0 um^2.

.. list-table:: Global density, base revision (the deck's density table)
   :header-rows: 1

   * - Layer
     - Before fill, over the die
     - Before fill, over the block
     - With fill, over the block
   * - Activ
     - 26.5%
     - 30.1%
     - 35.40%
   * - GatPoly
     - 15.9%
     - 18.1%
     - 18.14%
   * - Metal1
     - 21.9%
     - 24.8%
     - 47.96%
   * - Metal2
     - 11.9%
     - 13.5%
     - 42.46%
   * - Metal3
     - 13.9%
     - 15.8%
     - 41.21%
   * - Metal4
     - 10.9%
     - 12.4%
     - 40.12%
   * - Metal5
     - 6.3%
     - 7.1%
     - 48.04%
   * - TopMetal1
     - 6.9%
     - 7.9%
     - 31.41%

The stage takes about 6.5 minutes a revision on one thread.

Kit deck on the filled base
---------------------------

``signoff run signoff/cutter_wdu.toml --only drc`` on the filled base layout (main rules and density, 822 s) passed every main rule, the fill rules among them, and failed seven density items:

.. code-block:: none

   fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 1530.00) in cutter_wdu, (1780.00, 1200.00) in cutter_wdu, (1780.00, 1530.00) in cutter_wdu
   fail rule/M1Fil.h: 3 of ... (the same three windows, and for Metal2 to Metal5)
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The three windows are those that reach into the notch. The deck's own marker text gives the coverage of the block's part of each window, all above 25%:

.. code-block:: none

   window_bbox_um    : (1380.000,1130.000) - (2180.000,1930.000)
   window_area_um2   : 135112.000
   layer_area_um2    : 46307.561
   ratio_percent     : 34.273

KLayout's density check counts the part of a window outside the boundary as empty, so this window would need 160,000 um2 of Activ in the 135,112 um2 of block that it holds. No fill can pass these windows, and they stand in ``signoff/pending`` with a 'tool:' reason. The project's final layout check now computes every window of the deck's grid over the block's part of it and passes (Activ 32.7 to 38.6%, Metal1 to Metal5 28.5 to 51.5%). TopMetal2 is the chip's layer, the block keeps fill off it, and TM2.c stands in ``signoff/pending`` too.

Timing with the fill
--------------------

The extractor reads the database, and the fill lies in the GDS only. ``flow/fill_parasitics.tcl`` loads every metal fill box into a copy of the database as a wire of a grounded net and extracts with sign-off's rules and corner factors. The extractor sees them: the total capacitance rose from 571.9 pF to 636.5 pF at the slow corner (+11.3%). Floating fill couples less than grounded fill, so these parasitics bound its effect.

.. list-table:: Flow's routed timing without fill and with grounded fill
   :header-rows: 1

   * - Revision, mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Transition misses
   * - Base, func, slow
     - +0.246 / +0.079
     - +0.151 / +0.221
     - 0 / 0
   * - Base, func, fast
     - +2.556 / +2.539
     - +0.052 / +0.071
     - 0 / 0
   * - ECO, func, slow, first fill
     - +0.284 / +0.204
     - +0.174 / +0.190
     - 0 / 11
   * - ECO, func, slow, with the net keep-out
     - +0.284 / +0.203
     - +0.174 / +0.190
     - 0 / 0
   * - ECO, func, fast, with the net keep-out
     - +2.556 / +2.539
     - +0.035 / +0.050
     - 0 / 0

The first fill broke the ECO revision's 0.75 ns transition limit on 11 pins of five nets under the bound:

.. code-block:: none

   u_register_file.g_channel[2].u_bank_gate.u_cell/SCE    0.750    0.793   -0.043 (VIOLATED)
   place25249/X                            0.750    0.792   -0.042 (VIOLATED)
   u_register_file.channel_cfg[69]$_DFFE_PN1P_/Q    0.750    0.759   -0.009 (VIOLATED)

Those nets were within 0.05 ns of the limit without fill. The fix keeps the fill 2 um from the wires of every net with a pin within 15% of the transition limit without fill, on its layer and the layers above and below. ``flow/fill_nets.tcl`` lists them from the slow corner's extraction (8 nets and 22 pins in the ECO revision, 3 nets and 10 pins in the base at its 1.2 ns limit), and the fill stage reads their wires from the final DEF. With that keep-out the ECO revision has no transition miss under the bound, and its density falls by under 0.2 points. Hold improves with the fill at both corners, since the fill slows the data more than the clock.

The shift mode moved the same way (base slow setup +0.822 to +0.520 ns, hold unchanged within 0.005 ns).

Checks of the checks
--------------------

``tests/flow/bad_final_layout.sh`` on the filled base layout: the final layout check passes on it and fails on each of seven broken copies (Metal3 and Activ fill in the notch, TopMetal2 fill, Activ fill over a cell, Metal4 fill over an SRAM, a close TopMetal2 pair, and all Metal3 fill removed, which leaves windows under 25%). ``scripts/fill_timing.sh`` fails on a copy of the logs with one negative setup slack and one log missing.

Extra rule sets on the first fill
---------------------------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc`` ran on the first filled layouts of both revisions, at the lowest priority beside other work. Main rules, wells and extra rule sets 1, 2 and 3 found nothing. Extra rule set 5 found 166 markers in the base and 172 in the ECO revision, all on the metal fill:

.. code-block:: none

   M2Fil.a1: 56, M2Fil.b: 70, M3Fil.a1: 12, M3Fil.b: 25, M5Fil.a1: 2, M5Fil.b: 1   (base)
   M2Fil.a1 edge-pair: (826.125,964.951;826.125,965.305)|(827,965.789;827,965.435)

Each was a piece made of two wide parts joined through a neck 0.13 um high, where the keep-outs of two wires met at a corner. Cutting off parts narrower than the minimum width keeps such a piece whole, because both of its parts are wide. The stage now drops every piece that still breaks the fill's width or space after the cut. A KLayout check of M2Fil.a1, M2Fil.b and M2Fil.c on the new Metal2 fill found none (56, 70 and 0 before), and Metal2 density fell from 42.46% to 42.33%. Extra rule sets 0 and 4 were stopped unfinished after about an hour, when the fill changed. A release run that had started with the first fill was stopped too, while its base fill ran, and started again from a clean checkout.

Not done here
-------------

The fill was not extracted as floating conductors, which the installed extractor cannot do, so only the grounded bound was measured. The kit deck's extra rule sets were started on both filled layouts and are recorded with the release.
