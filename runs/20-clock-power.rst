Clock network power and a planned clk_core tree
===============================================

Release 1.1 drew 97.64 mW on the sign-off workload, and 48.94 mW of it was the clock network: every buffer, inverter and clock gate whose output carries a clock, with the switching of the nets that they drive. Release 1.1.1 has the same layout (runs/19), so its figures are release 1.1's.

Where the clock power goes
--------------------------

The sign-off command's power table of the release run (``power/instances.tsv``) was joined with a table of the tree written from the sign-off database and its typical SPEF (``scripts/power/tree_table.tcl``): each clock cell's master, its level below the clock port, what its output net drives, and that net's pin and wire capacitance. ``scripts/power/breakdown.py`` groups the cells by the names that the tree builder and ``flow/post_cts.tcl`` give them.

.. code-block:: none

   kind                         master            count  internal switching  total mW  pin pF wire pF
   leaf buffer                  sg13g2_buf_16      1117    20.916     7.374    28.292   24.85   14.14
   last tree level              sg13g2_buf_16       530     4.056     5.430     9.487   24.30   18.42
   upper tree levels            sg13g2_buf_16       182     3.094     2.392     5.486    8.38    6.85
   delay buffer (balancing)     sg13g2_buf_16        62     1.233     0.412     1.645    1.10    0.96
   dummy load                   sg13g2_buf_16        75     1.414     0.000     1.414    0.00    0.00
   dummy load                   sg13g2_buf_8        144     1.383     0.000     1.383    0.00    0.00
   dummy load                   sg13g2_inv_4        232     0.286     0.000     0.286    0.00    0.00
   sink buffer (after tree)     sg13g2_buf_8         34     0.190     0.018     0.208    0.10    0.05
   branch root                  sg13g2_buf_16        58     0.087     0.070     0.157    5.06    2.17
   clk_cfg delay chain          sg13g2_buf_16        10     0.104     0.026     0.130    0.17    0.08
   clock gate                   sg13g2_slgcp_1       54     0.115     0.004     0.120    0.94    0.12
   dummy load                   sg13g2_inv_1/2/8/16, buf_1/2  413     0.214     0.000     0.214
   wire repair and root buffers sg13g2_buf_16         4     0.063     0.056     0.119    0.11    0.29
   all                                              33.156    15.782    48.942   65.02   43.07

- Every buffer of the tree is ``sg13g2_buf_16``, the tree builder's choice when it is given no list. Its own switching (internal power) is 33.2 mW, two thirds of the clock network, against 15.8 mW for charging all the clock nets.
- The 1,117 leaf buffers alone draw 28.3 mW, 20.9 mW of it inside the cells. A leaf drives at most eight clock pins (about 24 fF with its cluster wire), which an ``sg13g2_buf_4`` drives within 60 ps of slew at typical for 0.037 pJ a cycle against the ``sg13g2_buf_16``'s 0.144 pJ (typical Liberty, 40 fF).
- The leaves' inputs load the level above with 17 fF each, 19 pF in all, which the last tree level charges every cycle.
- The tree builder hung 864 dummy loads on leaf nets to even out their delays: 3.3 mW inside the cells and more in the capacitance that they add.
- The 7,786 register clock pins are about 23 pF of the 65 pF of pin capacitance; the rest is the inputs of tree buffers and dummy loads. Wire is 43 pF.
- By level, 20.9 mW sits at level 16, where most leaves are (the free branch of clk_core is 16 cells deep, with a chain of delay buffers ahead of it that balances it against the gated branches).

What the plan changes, and the saving expected from each, against the 48.9 mW:

- Leaves of ``sg13g2_buf_4``, larger only where a leaf's load needs it: about 14 mW inside the leaves and 3 mW of switching in the level above.
- No dummy loads: about 3.3 mW, and the capacitance that they add.
- Trunk buffers 700 um apart in place of 300 um: fewer tree buffers and a shallower tree (about 2 mW, and less insertion).
- The tree's upper levels, clock gates, delay chains and SRAM branches keep ``sg13g2_buf_16``: their loads are long wires, and trials that sized them down moved insertion and skew far off (trial 4 below).

The power estimate for trials
-----------------------------

``scripts/power/clock_power.tcl`` reads a stage database at the typical corner with placement parasitics (or a SPEF), walks the clock network from both clock ports, and gives its pins the workload's activity: a free branch switches twice a cycle at a duty of 0.5, and every pin below a clock gate switches at the gate's rate of gated edges per clock edge on the workload. ``scripts/power/gate_activity.sh`` measures those rates by running the bench's workload on the RTL with a probe bound to every ``clock_gate`` (the filter's lane gate passes 88% of edges, its hold gate 25%, the unfolder and register bank gates 0.09 to 0.17%). Data inputs get 0.02 transitions a cycle. The script prints the power of the clock network's cells and of the registers.

Calibrated once on release 1.1's own databases, read the same way:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock network, estimate
     - Sign-off
   * - Tree stage (``4_1_cts.odb``), placement parasitics
     - 49.208 mW
     - 48.942 mW (factor 0.9946)
   * - Global route (``5_1_grt.odb``), placement parasitics
     - 49.209 mW
     - 48.942 mW (factor 0.9946)
   * - Final database with the sign-off typical SPEF
     - 49.000 mW
     - 48.942 mW

The estimate's registers figure depends on the data activity, which is only a default here, so a trial's total power is taken as the sign-off total of 97.64 mW less the calibrated fall in clock power, less the change in the registers' estimate scaled to their sign-off figure (36.55 mW of sequential power against an estimated 99.21 mW).

Skew and insertion are read by the clock report (``scripts/clock_report.tcl``) on the tree stage's database with placement parasitics, as runs/18 read them, and by branch with each register's clock gate. Release 1.1's tree reads 0.994 ns of register skew and a mean insertion of 2.749 ns that way, against 0.905 ns and 2.429 ns at sign-off.

Trials
------

Each trial ran from release 1.1's placement (``3_place.odb``) through the tree step and its ``flow/post_cts.tcl``, at three threads.

.. list-table:: Tree stage, placement parasitics, slow corner for timing, typical for power
   :header-rows: 1

   * - Trial
     - Change
     - Clock power (calibrated)
     - Register skew
     - Mean insertion
     - SRAM lead
   * - Release 1.1
     - 
     - 48.94 mW
     - 0.994 ns
     - 2.749 ns
     - 0.343 ns
   * - 1
     - Tree builder's sink buffer ``sg13g2_buf_4``, no dummy loads
     - 29.45 mW
     - 1.439 ns
     - 2.999 ns
     - 0.350 ns
   * - 3
     - 1, with each leaf sized for its load
     - 26.74 mW
     - 1.268 ns
     - 2.964 ns
     - 0.378 ns
   * - 4
     - 3, with the levels above the leaves sized down too
     - 22.32 mW
     - 1.826 ns
     - 3.582 ns
     - 0.468 ns
   * - 5
     - Tree built as released, then dummy loads out and leaves sized
     - 26.38 mW
     - 0.940 ns
     - 2.755 ns
     - 0.348 ns
   * - 6
     - 5, trunk buffers 500 um apart
     - 23.26 mW
     - 0.861 ns
     - 2.711 ns
     - 0.337 ns
   * - 7
     - 6, leaves moved to their sinks
     - 22.26 mW
     - 0.971 ns
     - 2.687 ns
     - 0.328 ns
   * - 8
     - 7, trunk buffers 700 um apart
     - 22.29 mW
     - 0.986 ns
     - 2.574 ns
     - 0.349 ns
   * - 9
     - 8, last tree level moved to its leaves, early clk_core gate branches delayed
     - 22.47 mW
     - 0.684 ns
     - 2.667 ns
     - 0.385 ns

Trial 2 gave the tree builder ``sg13g2_buf_8`` besides ``sg13g2_buf_16`` and came out cell for cell as trial 1. What each trial showed:

- Trial 1: the tree builder also drives the clock gates' and SRAMs' clock pins through the sink buffer, across clusters up to 1,400 um wide, so those branches became slow and it padded every other branch to match: 0.25 ns more insertion, 307 register pins over the 0.12 ns slew at which ``flow/post_cts.tcl`` buffers a pin, and 0.663 ns at an SRAM clock pin.
- Trial 3: sizing each leaf after the tree (``sg13g2_buf_4``, then ``sg13g2_buf_8``, then ``sg13g2_buf_16``, the first whose slowest pin switches within 0.10 ns at the slow corner) left 1,038 leaves at ``sg13g2_buf_4``, but the padding stayed.
- Trial 4: the levels above sized the same way fell to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` on wires of hundreds of microns and gave 0.9 ns more insertion.
- Trial 5: building the tree as released and sizing after it keeps the release's balance: the same skew and insertion as release 1.1 within 0.06 ns, at 26.4 mW.
- Trials 6 and 8: with light leaves, longer trunk segments serve and cut insertion.
- Trial 7: 83 leaves lay more than 100 um from their sinks. The tree builder puts a cluster's buffer on the nearest free site when the cluster's centre falls on an SRAM or a blockage, and for the unfolder's lane 3 registers beside the notch that was the core's top row, 250 um above its sinks and 1,000 um from its parent. Each such leaf now goes to its sink nearest its parent.
- Trial 9: the last tree level sat on the tree builder's taps, for those same registers 700 um south of them; 58 such buffers go to the centre of their leaves. The filter's hold and lane gate branches were the earliest (2.107 ns against the free registers' first percentile of 2.527 ns in trial 8), and get ``sg13g2_buf_16`` stages at the gate's clock input until their earliest register is within 0.05 ns of that point: 4 stages on the hold gate and 3 on the lane gate. A first run of trial 9 also delayed the four register bank gates, which belong to clk_cfg, by 8 stages each and left clk_cfg at 1.158 ns of skew; the step now takes clk_core's gates only (0.464 ns on clk_cfg, against 0.690 ns in release 1.1).

Trial 9 was taken forward. By branch, at the tree stage, the hold registers arrive 2.507 to 2.934 ns, the lane registers 2.510 to 3.072 ns, the unfolder's gated registers 2.575 to 2.881 ns and the free registers 2.280 to 3.088 ns. The latest are still the lane 3 registers beside the notch (2.98 to 3.09 ns), whose clock comes over a 700 um wire.

At global route, trial 9 had no overflow, setup WNS +0.058 ns and hold WNS -0.055 ns (12 endpoints, TNS -0.35 ns) by the flow's global-route figures, with 34 hold and 103 setup buffers added there (release 1.1: setup +0.004 ns, hold +0.029 ns, 67 hold buffers). The repair on the routed layout closes hold of that size. Its clock network read 22.59 mW (22.47 mW calibrated) and its registers 98.95 mW against release 1.1's 49.21 and 99.18 mW at the same stage, which puts the block's total at about 71.1 mW on the workload. Register skew 0.684 ns, mean insertion 2.667 ns and SRAM lead 0.384 ns read as at the tree stage.

First full run
--------------

Trial 9's flow, with the ECO's second round on its own routed layout (``eco/eco.mk``), ran as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``d0ae145`` with an empty ``build/``. Its tree, global route and timing repair were trial 9's cell for cell at eight threads as at three. On the routed layout the repair went from hold -0.224 ns (slow) and -0.119 ns (fast) to +0.124 and +0.080 ns, with setup at +0.293 ns. The sign-off command failed the base revision on one item only:

.. code-block:: none

   FAIL  electrical   13 of 19 items passed, 153 s
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_deconv_filter.g_lane[0].u_lane.clk/X 16 (at most 8), clkbuf_0_u_deconv_filter.hold_clock/X 16 (at most 8)
   SIGNOFF FAIL cutter_wdu (not signed off): 28 passed; failed: electrical

With trunk segments of 500 or 700 um the tree builder gives the first level of the filter's two gated trees and of the four register bank trees 16 branches; with 300 um it never did. Every other figure of that run met its target:

.. list-table:: First full run, base revision, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - First full run
   * - Power on the workload
     - 97.64 mW
     - 70.77 mW
   * - Clock network power
     - 48.94 mW
     - 22.29 mW
   * - Setup, slow corner
     - +0.246 ns
     - +0.234 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.057 ns
   * - Clock-pin slew at typical
     - 72.6 ps
     - 65.8 ps
   * - Port registers from the mean arrival
     - 185 ps
     - 255 ps
   * - Static IR drop
     - 0.24%
     - 0.13%

The project's final layout check failed too: the Activ fill left the block at 34.92% against the kit's 35%. The smaller clock cells took 0.4 points off the drawn Activ (29.7% against 30.1%), and the fill, 5 um squares 1.0 um apart on a fixed grid, added 5.2 points as before. The check was added with release 1.1.1 and caught it here.

The ECO on that base showed what its second round is for. The first round, on placement estimates, added 187 cells and resized 198 (0.54%). Routed and extracted, its hold at the fast corner was +0.033 ns with the ECO's 0.06 ns uncertainty, short of its 0.05 ns margin, and two nets came within the slew margin of 0.75 ns. The second round added 5 cells and resized 12, took hold to +0.054 ns, and routed 38 nets again.

Two changes followed, and a second clean run was started from them:

- ``flow/post_cts.tcl`` splits every tree buffer that drives more than eight loads into copies on the same input net, one for each group of at most eight loads sorted by x, each at its group's centre. On trial 9's placement this split six buffers and left no clock net over a fanout of 8, with register skew 0.684 ns, mean insertion 2.670 ns, SRAM lead 0.387 ns and 22.37 mW (calibrated) at the tree stage. The register bank trees' skew on clk_cfg rose from 0.464 to 0.820 ns there, since each copy hangs on the gate's output net.
- ``flow/fill.py`` places the Activ fill as 5 um squares 0.6 um apart, which the kit deck's AFil.b (0.42 um, ``sg13g2_maximal.drc``) allows; the rule table's AFil_b of 1.0 um is not what the deck checks. Of nine grid offsets it takes the one that places the most fill. On the first full run's final layout this gave 35.76% Activ, the final layout check passed, the sign-off command's DRC passed (main rules, 718 s), and a KLayout script with the deck's three Activ filler rules (AFil.a, AFil.a1, AFil.b) found nothing on it; the same script flagged a copy with two squares 0.3 um apart and one square 6 um wide.

Second full run
---------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``d6da30e`` (the tree with the split) with an empty ``build/``, brought forward to ``727b929`` (the Activ fill) before its fill stage ran. The sign-off command passed the base revision, and the clock report met every target of the tree:

.. code-block:: none

   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_report: worst clk_core registers  7189 pins, insertion 2.020 to 2.811 ns, mean 2.327 ns, skew 0.792 ns, plan's target 0.850 ns met, mean against release 1.1.1's 2.429 ns: -0.102 ns
   clock_report: worst clk_core macros       15 pins, insertion 1.910 to 2.215 ns, mean 2.019 ns, skew 0.305 ns, SRAM lead on the registers' mean 0.307 ns, plan's up to 0.500 ns kept
   clock_report: worst clk_cfg  registers   597 pins, insertion 2.037 to 2.581 ns, mean 2.349 ns, skew 0.544 ns
   hold_buffers: 1325 hold buffers, 21593 um2 of 1099849 um2 cell area, 1.96% (cap 8.0%)
   check_final_layout: Activ global density 35.75% of the block's area (limits 35 to 55%)

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1.1 (run 19)
     - Second full run
   * - Power on the workload
     - at most 85.0 mW
     - 97.64 mW
     - 70.65 mW
   * - Clock network power
     - at most 34.0 mW
     - 48.94 mW
     - 22.20 mW
   * - clk_core register skew, slow, extracted
     - at most 0.85 ns
     - 0.905 ns
     - 0.792 ns
   * - Mean register insertion, slow, extracted
     - below 2.429 ns
     - 2.429 ns
     - 2.327 ns
   * - SRAM clock lead on the registers' mean
     - up to 0.5 ns
     - 0.342 ns
     - 0.307 ns
   * - Setup, slow corner
     - met
     - +0.246 ns
     - +0.207 ns
   * - Hold, fast corner
     - met
     - +0.053 ns
     - +0.036 ns
   * - Clock-pin slew at typical
     - 150 ps
     - 72.6 ps
     - 63.2 ps
   * - Port registers from the mean arrival
     - 500 ps
     - 185 ps
     - 257 ps
   * - Static IR drop
     - 2%
     - 0.24%
     - 0.12%
   * - Hold buffers
     - at most 8%
     - 1.69%
     - 1.96%

The calibrated estimate of trial 9 at global route (22.47 mW of clock network, about 71.1 mW in all) came within 1.3% and 0.7% of these.

One project check failed: the timing with the fill extracted as grounded wires found three pins of one data net at 1.291 to 1.297 ns at the slow corner, against 1.2 ns, in both modes; without fill they are at 0.918 ns. The fill keeps 2 um clear of the nets within 15% of the transition limit, and at 15% it kept none clear on this layout. Run again on this layout with the margin at 30% (52 nets kept clear), the fill timing passed (setup +0.146 ns, hold +0.029 ns at the fast corner, no transition miss) and so did the final layout check (Metal1 to Metal5 at least 40.6% of the block's area, and at least 28.3% of the block's part of every window); the kit deck was not run on that fill. The fill stage now takes 30% (``flow/fill_nets.tcl``). A release needs a clean run with that change.

The ECO on that base, with its second round on its own routed layout, also passed the sign-off command:

.. code-block:: none

   eco: 183 cells added, 206 resized, 91 of the base's cells moved     (first round, placement estimates)
   eco: 11 cells added, 10 resized, 2 of the base's cells moved        (round on the routed layout)
   eco_count: 194 added, 215 resized, 0 removed, 0.57% of the basis (limit 3.00%)
   eco_count: 92 moved, 0.13% of the basis (limit 2.00%)
   eco_count: hold cells 2.21% of 1103438 um2 cell area (cap 8.0%)
   PASS  frozen       6 of 6 items passed, 225 s
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

ECO revision: 70.67 mW (clock network 22.19 mW), setup +0.200 ns, hold +0.048 ns at the fast corner with the 0.06 ns uncertainty, worst transition at the slow corner 0.505 ns (SRAM input), clock-pin slew 63.2 ps. Its own fill and checks after the sign-off command had not ended when this record was written; its fill used the 15% margin too.

With the base's figures, the ``[[goal]]`` bounds were set in ``signoff/cutter_wdu.toml`` at 22.64 mW of clock network and 72.06 mW in all (the figures plus 2%), and ``signoff run --only power,goals`` on this layout passed both (22.196 and 70.65 mW).

Release run
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``f0f53c9`` with an empty ``build/`` and ended in 2 h 33 min with every step passing. Through detailed routing and the routed repair the base revision is the second full run's to the last digit (the same clock report, the same sign-off figures), and its fill now keeps clear of the nets within 30% of the transition limit.

.. code-block:: none

   SIGNOFF PASS cutter_wdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_final_layout: PASS
   fill_timing: func   slow        0.207 / 0.146             0.144 / 0.161       electrical violations 0 / 0
   fill_timing: func   fast        2.296 / 2.276             0.039 / 0.029       electrical violations 0 / 0
   fill_timing: PASS
   hold_buffers: 1325 hold buffers, 21593 um2 of 1099849 um2 cell area, 1.96% (cap 8.0%)
   clock_report: worst clk_core registers  7189 pins, insertion 2.020 to 2.811 ns, mean 2.327 ns, skew 0.792 ns, plan's target 0.850 ns met, mean against release 1.1.1's 2.429 ns: -0.102 ns
   clock_report: worst clk_core macros       15 pins, insertion 1.910 to 2.215 ns, mean 2.019 ns, skew 0.305 ns, SRAM lead on the registers' mean 0.307 ns, plan's up to 0.500 ns kept
   Scan: chain 7  length   597  686 bits  pass
   XCHECK PASS
   eco: 183 cells added, 206 resized, 91 of the base's cells moved     (first round)
   eco: 11 cells added, 10 resized, 2 of the base's cells moved        (round on the routed layout)
   eco_count: 194 added, 215 resized, 0 removed, 0.57% of the basis (limit 3.00%)
   eco_count: 92 moved, 0.13% of the basis (limit 2.00%)
   SIGNOFF PASS cutter_wdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   fill_timing: func   fast        2.298 / 2.283             0.050 / 0.045       electrical violations 0 / 0
   fill_timing: PASS

.. list-table:: Release 1.1.1 (run 19) against release 1.2 (this run), sign-off figures
   :header-rows: 1

   * - Figure
     - Target
     - 1.1.1 base
     - 1.2 base
     - 1.1.1 ECO
     - 1.2 ECO
   * - Power on the workload
     - at most 85.0 mW
     - 97.64 mW
     - 70.65 mW
     - 97.65 mW
     - 70.67 mW
   * - Clock network power
     - at most 34.0 mW
     - 48.94 mW
     - 22.20 mW
     - 48.93 mW
     - 22.19 mW
   * - clk_core register skew, slow, extracted
     - at most 0.85 ns
     - 0.905 ns
     - 0.792 ns
     - 0.905 ns (tree frozen)
     - 0.792 ns (tree frozen)
   * - Mean register insertion, slow, extracted
     - below 2.429 ns
     - 2.429 ns
     - 2.327 ns
     - as base
     - as base
   * - SRAM clock lead on the registers' mean
     - up to 0.5 ns
     - 0.342 ns
     - 0.307 ns
     - as base
     - as base
   * - Setup, slow corner
     - met
     - +0.246 ns
     - +0.207 ns
     - +0.284 ns
     - +0.200 ns
   * - Hold, fast corner
     - met (ECO: 0.06 ns uncertainty)
     - +0.053 ns
     - +0.036 ns
     - +0.042 ns
     - +0.048 ns
   * - Clock-pin slew at typical
     - 150 ps
     - 72.6 ps
     - 63.2 ps
     - 75.3 ps
     - 63.2 ps
   * - Port registers from the mean arrival
     - 500 ps
     - 185 ps
     - 257 ps
     - 187 ps
     - 261 ps
   * - Static IR drop
     - 2%
     - 0.24%
     - 0.12%
     - 0.24%
     - 0.12%
   * - Hold cells
     - at most 8%
     - 1.69%
     - 1.96%
     - 1.93%
     - 2.21%
   * - Cells added or resized, moved
     - 3%, 2%
     -
     -
     - 0.56%, 0.14%
     - 0.57%, 0.13%

The clock network's figures of the ECO revision are those of the base, whose tree the frozen table holds. Both ``[[goal]]`` bounds passed in both configurations: 22.196 mW against 22.64 and 70.65 mW against 72.06 in the base, 22.191 mW against 22.63 and 70.67 mW against 72.08 in the ECO revision.

The mean clock arrival at the port registers, which the integration notes give to the chip's clock generator, is 2.22, 1.43 and 0.99 ns for clk_core and 2.24, 1.44 and 1.00 ns for clk_cfg at the slow, typical and fast corners (release 1.1.1: 2.31, 1.50 and 1.04 ns for clk_core). The ECO revision's means differ by at most 5 ps.

Release 1.2 is declared at commit ``f0f53c9``, and ``runs/signoff.csv`` now holds this run's figures for both revisions. CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on the commit that records it, in 12 min.

The full deck's record
----------------------

``signoff run signoff/cutter_wdu_drc_full.toml --only drc`` was started on the base revision's filled GDS as soon as the release run had written it, and on the ECO revision's once that was written, each at low priority in its own output folder. On the base revision it took 2 h 15 min (8,106 s) and ended OPEN, every failing item on the rows of ``signoff/pending`` that name this configuration:

.. code-block:: none

   OPEN  drc          3 of 10 items passed, 8106 s
         pass deck: ran 862 KLayout rules, density
         fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 1530.00), (1780.00, 1200.00), (1780.00, 1530.00)
         fail rule/M1Fil.h: 2 of ... M2Fil.h: 3 of ... M3Fil.h: 3 of ... M4Fil.h: 2 of ... M5Fil.h: 3 of ...
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF PARTIAL cutter_wdu_drc_full (not signed off): 0 passed; open: drc

The kit deck's main rules and its six extra rule sets found no marker, so the Activ fill squares at 0.6 um (AFil.b, 0.42 um) are clean on the release layout. The density items are the windows that reach into the notch, two or three on each layer, and TopMetal2's global density. Against release 1.1.1 (runs/19) the window at x 1,200 to 2,000 um and y 800 to 1,600 um (marker at 1600, 1200), which failed on Metal2, now passes on every layer, and Metal1 and Metal4 also pass the window marked at (1780, 1200). The cause was not looked into; the layout and its fill differ from release 1.1.1's there.

On the ECO revision it took 2 h 14 min (8,058 s) and ended OPEN on the same rows: AFil.g2, Metal1 and Metal4 in two windows, Metal5 in three, Metal2 and Metal3 in four (the large window included, as in release 1.1.1's ECO revision), and TM2.c. The main rules and the six extra rule sets found no marker there either. The ECO revision's fill keeps 2 um clear around 241 nets against the base's 52, because its transition limit is 0.75 ns, and its lowest window is at 27.0% of its block area on Metal2 by the final layout check. The reasons in ``signoff/pending`` now give these figures.
