Cutter-WDU runs
===============

Every run is the full design at 7.0 ns with FILTER_LANES = 8 unless the table says otherwise. Timing is the slow corner in func mode, with placement parasitics. Area is the standard-cell area without fill, beside 0.723 mm2 of SRAM. Hold is the worst hold slack before hold repair unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `01 trial synthesis <01-trial-synthesis.rst>`__
     - synthesis, L = 6, 8, 10
     -
     -
     -
     -
     -
     - 47,138 / 50,232 / 53,889 cells
   * - `02 planned outline <02-outline.rst>`__, 1,800 x 1,600 um
     - global placement, trial global route
     - -0.932
     - -16.77
     -
     - 5,248
     -
     - 0.953 mm2, 67.3%
   * - `02 resized outline <02-outline.rst>`__, 2,100 x 1,860 um
     - global placement, trial global route
     - -0.550
     - -12.56
     - -0.57 slow, -0.23 fast
     - 461
     -
     - 0.952 mm2, 49.5%
   * - `03 carry-save accumulator <03-accumulator.rst>`__
     - global placement
     - +0.226
     - 0
     - -0.58 slow, -0.23 fast
     -
     -
     - 0.949 mm2, 49.4%
   * - `04 first tree and route, netlist before 03 <04-first-back-end.rst>`__
     - global route (detailed route stopped)
     - -0.537 before repair
     -
     -
     - 0
     -
     - 1.069 mm2
   * - `04 first tree and route <04-first-back-end.rst>`__
     - global route, failed
     - -0.006 after repair
     - -0.006
     - -0.031 slow, -0.066 fast after repair
     - 85
     -
     - 1.112 mm2, 1.74% hold buffers
   * - `05 cross channel at 50% <05-cross-channel-density.rst>`__
     - global route, stopped
     - -5.158 after repair
     - -751.8
     -
     - not finished
     -
     - 1.114 mm2

   * - `06 taller cross channel <06-cross-channel-height.rst>`__
     - detailed route
     - -0.101 after repair (global route parasitics)
     - -0.268
     - +0.047 after repair
     - 0
     - 0 (router)
     - 1.141 mm2, 55%, 2.06% hold buffers

   * - `07 first sign-off <07-first-signoff.rst>`__
     - final, GDS, sign-off
     - -0.527 (extracted)
     - -3.464
     - -0.132 slow, -0.093 fast
     - 0
     - 0 (router)
     - 1.142 mm2, 55.1%, 2.06% hold buffers

   * - `08 clock balance, early SRAM branch, 2,180 x 1,930 um <08-clock-balance-and-outline.rst>`__
     - global route
     - +0.125 after the tree; -0.820 at global route (argmax)
     - -54.0
     - -0.70 slow before repair, 826 hold buffers after the tree
     - 0
     -
     - 47.4% placed

   * - `09 register names <09-register-names.rst>`__
     - synthesis
     -
     -
     -
     -
     -
     - RTL match: 73 of 7,939 registers unproved (1,654 before)

   * - `10 first full sign-off from a clean checkout <10-first-full-signoff.rst>`__, commit 2bad08d
     - final, GDS, sign-off
     - -0.876 (extracted)
     - -4.32
     - -0.037 slow, -0.060 fast
     - 0
     - 0 (router), 0 (kit deck, main rules)
     - 1.144 mm2, 51.1%, 1.46% hold buffers

   * - `11 repair on the routed database, trial <11-route-repair-trial.rst>`__
     - detailed route, stopped
     - +0.022 after repair (extracted, before rerouting)
     -
     -
     -
     - 436,142 in the router's first pass
     - 196 cells added or resized

   * - `12 sign-off at RTL freeze <12-signoff.rst>`__, commit 7104454
     - final, GDS, sign-off
     - -1.029 (extracted)
     - -17.56
     - +0.005 slow, -0.008 fast
     - 0
     - 0 (router), 0 (kit deck, main rules)
     - 1.144 mm2, 51.1%, 1.51% hold buffers

   * - `13 repair on the routed layout with sign-off parasitics <13-route-repair.rst>`__, on run 12's layout
     - detailed route after repair
     - +0.113 (extracted, trial 1)
     - 0
     - +0.026 fast (trial 1)
     - 0
     - 0 (router)
     - 120 to 125 cells added or resized

   * - `14 closure run <14-closure.rst>`__, flow 7c222e7, RTL 234b6f5
     - final, GDS, sign-off
     - +0.246 (extracted)
     - 0
     - +0.151 slow, +0.032 fast
     - 0
     - 0 (router), 0 (kit deck, main rules)
     - 1.149 mm2, 1 slew miss

   * - `15 release 1.0, base revision <15-release.rst>`__, commit 06eb1b4
     - final, GDS, sign-off: SIGNOFF PASS
     - +0.246 (extracted)
     - 0
     - +0.151 slow, +0.053 fast
     - 0
     - 0 (router), 0 (kit deck, main rules)
     - 1.150 mm2, 51.3%, 1.69% hold buffers

   * - `15 release 1.0, ECO revision <15-release.rst>`__, commit 06eb1b4
     - ECO, final, GDS, sign-off: SIGNOFF PASS
     - +0.284 (extracted)
     - 0
     - +0.174 slow, +0.042 fast (0.06 ns uncertainty)
     - 0
     - 0 (router), 0 (kit deck, main rules)
     - 1.154 mm2, 51.4%, 404 cells added or resized

   * - `16 fill on the release 1.0 layouts <16-fill.rst>`__, base
     - fill, kit deck (main and density), timing with grounded fill
     - +0.079 with grounded fill
     - 0
     - +0.221 slow, +0.071 fast, with grounded fill
     -
     - 0 (main rules); 6 density windows at the notch and TM2.c
     - Activ 35.4%, Metal1 to Metal5 40.1 to 48.0%

   * - `16 fill on the release 1.0 layouts <16-fill.rst>`__, ECO
     - fill, timing with grounded fill
     - +0.203 with grounded fill
     - 0
     - +0.190 slow, +0.050 fast, with grounded fill
     -
     -
     - 11 slew misses without the net keep-out, 0 with it

   * - `17 release 1.1, base revision <17-release.rst>`__, commit 8a351d6
     - final, fill, GDS, sign-off: SIGNOFF OPEN (density items pending)
     - +0.246 (extracted); +0.079 with grounded fill
     - 0
     - +0.151 slow, +0.053 fast
     - 0
     - 0 (router), 0 (kit deck, main rules and extra sets); density: notch windows and TM2.c
     - 1.150 mm2, 51.3%, 1.69% hold buffers

   * - `17 release 1.1, ECO revision <17-release.rst>`__, commit 8a351d6
     - ECO, final, fill, GDS, sign-off: SIGNOFF OPEN (density items pending)
     - +0.284 (extracted); +0.203 with grounded fill
     - 0
     - +0.174 slow, +0.042 fast (0.06 ns uncertainty)
     - 0
     - 0 (router), 0 (kit deck, main rules and extra sets); density: notch windows and TM2.c
     - 1.154 mm2, 51.4%, 404 cells added or resized

   * - `18 trial 1, gate branch delay on release 1.1's placement <18-tree.rst>`__
     - global route, failed (GRT-0116 after repair)
     - +0.012 after the tree
     -
     -
     - 280 gcells over SRAMs
     -
     -

   * - `18 trial 2, with SRAM pin registers at their pin edge <18-tree.rst>`__
     - global route
     - -0.073 (global route)
     -
     - -0.042 (global route)
     - 0
     -
     - 381 hold buffers at global route

   * - `18 run A, base revision <18-tree.rst>`__
     - final, fill, sign-off: SIGNOFF FAIL (two pins over 1.2 ns)
     - +0.174 (extracted)
     - 0
     - +0.168 slow, +0.077 fast, extracted
     - 0
     - 0 (router); density items as run 17
     - 1.155 mm2, 1.94% hold buffers, skew 0.849 ns

   * - `18 run A, ECO revision <18-tree.rst>`__
     - ECO, final, sign-off: failed (hold, four pins over 0.75 ns)
     - +0.173 (extracted)
     - 0
     - -0.018 slow, -0.007 fast, extracted (0.06 ns uncertainty)
     -
     -
     - 421 cells added or resized

   * - `18 run B, base revision <18-tree.rst>`__
     - final, fill, sign-off: SIGNOFF OPEN (density items pending)
     - +0.174 (extracted); +0.108 with grounded fill
     - 0
     - +0.168 slow, +0.077 fast, extracted
     - 0
     - 0 (router); density items as run 17
     - 1.155 mm2, 1.94% hold buffers, skew 0.849 ns

   * - `18 run B, ECO revision <18-tree.rst>`__
     - ECO, final (stopped before sign-off)
     - +0.172 (flow's routed timing)
     - 0
     - -0.022 slow, -0.014 fast, flow's routed timing (0.06 ns uncertainty)
     -
     -
     - 413 cells added or resized

   * - `19, base revision <19-release.rst>`__
     - release 1.1.1: full flow, fill, sign-off: SIGNOFF PASS
     - +0.246 (extracted)
     - 0
     - +0.151 slow, +0.053 fast, extracted
     - 0
     - 0 (kit deck, main rules); density at chip level
     - 1.150 mm2, 1.69% hold buffers, 97.64 mW

   * - `19, ECO revision <19-release.rst>`__
     - release 1.1.1: ECO, fill, sign-off: SIGNOFF PASS
     - +0.284 (extracted)
     - 0
     - +0.042 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules); density at chip level
     - 404 cells added or resized, 97.65 mW

   * - `20, trials 1 to 9 <20-clock-power.rst>`__
     - clock tree trials from release 1.1's placement, to the tree stage and global route
     - +0.058 at global route (trial 9)
     - 0
     - -0.055 at global route (trial 9), closed by the routed repair
     -
     -
     - clock network 22.47 mW calibrated estimate (trial 9), against 48.94 mW

   * - `20, first full run, base revision <20-clock-power.rst>`__
     - full flow, fill, sign-off: SIGNOFF FAIL (six tree buffers over a fanout of 8); final layout check failed (Activ 34.92%)
     - +0.234 (extracted)
     - 0
     - +0.057 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - 70.77 mW, clock network 22.29 mW

   * - `20, second full run, base revision <20-clock-power.rst>`__
     - full flow, fill, sign-off: SIGNOFF PASS; fill timing check failed (one net at 1.291 ns with grounded fill)
     - +0.207 (extracted)
     - 0
     - +0.144 slow, +0.036 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - 70.65 mW, clock network 22.20 mW, skew 0.792 ns, mean insertion 2.327 ns, 1.96% hold buffers

   * - `20, second full run, ECO revision <20-clock-power.rst>`__
     - ECO with its routed round, final, fill, sign-off: SIGNOFF PASS (its own later checks not recorded)
     - +0.200 (extracted)
     - 0
     - +0.125 slow, +0.048 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 409 cells added or resized, 70.67 mW, clock network 22.19 mW

   * - `20, release 1.2 run, base revision <20-clock-power.rst>`__
     - full flow, fill, sign-off and every project check: SIGNOFF PASS, release 1.2
     - +0.207 (extracted)
     - 0
     - +0.144 slow, +0.036 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - 70.65 mW, clock network 22.20 mW, skew 0.792 ns, mean insertion 2.327 ns, 1.96% hold buffers

   * - `20, release 1.2 run, ECO revision <20-clock-power.rst>`__
     - ECO with its routed round, final, fill, sign-off and every project check: SIGNOFF PASS, release 1.2
     - +0.200 (extracted)
     - 0
     - +0.125 slow, +0.048 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 409 cells added or resized, 70.67 mW, clock network 22.19 mW

   * - `21, trial A, 2,124 x 1,880 um <21-area-recovery.rst>`__
     - synthesis to global route with repair
     - -0.035 at global route
     - -0.04
     - +0.015 at global route
     - 0
     -
     - 1,835,430 um2 with SRAMs; skew 0.941 ns at the tree stage (estimate)

   * - `21, trial B, 2,080 x 1,920 um <21-area-recovery.rst>`__
     - synthesis to global route with repair
     - +0.096 at global route
     - 0
     - +0.051 at global route
     - 0
     -
     - 1,835,520 um2 with SRAMs; skew 1.014 ns at the tree stage (estimate)

   * - `21, trial C, 2,180 x 1,832 um <21-area-recovery.rst>`__
     - synthesis to global route with repair
     - -0.038 at global route
     - -0.04
     - -0.117 at global route
     - 0
     -
     - 1,828,910 um2 with SRAMs; skew 0.735 ns at the tree stage (estimate)

   * - `21, trial D, 2,180 x 1,832 um <21-area-recovery.rst>`__
     - tree and global route again from trial C's placement
     - +0.031 at global route
     - 0
     - -0.043 at global route
     - 0
     -
     - 1,828,710 um2 with SRAMs; skew 0.662 ns, clock network 22.40 mW at the tree stage (estimates)

   * - `21, first full run, base revision <21-area-recovery.rst>`__
     - full flow, fill, sign-off: SIGNOFF FAIL (one net at 1.347 ns); clock report failed (mean insertion 2.437 ns); fill timing failed on the same net
     - +0.166 (extracted)
     - 0
     - +0.169 slow, +0.059 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - 1,108,615 um2, 52.85% utilization, 70.76 mW, clock network 22.28 mW, skew 0.736 ns, 1.79% hold buffers

   * - `21, first full run, ECO revision <21-area-recovery.rst>`__
     - ECO with its routed round, final, fill, sign-off: SIGNOFF PASS; fill timing failed (scan_out[7] at 0.753 ns with grounded fill)
     - +0.154 (extracted)
     - 0
     - +0.138 slow, +0.038 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 351 cells added or resized, 86 moved in the first round; 52.94% utilization, 70.78 mW, clock network 22.29 mW

   * - `21, second full run, base revision <21-area-recovery.rst>`__
     - tree to GDS from the first run's placement, fill, sign-off and every project check: SIGNOFF PASS
     - +0.224 (extracted)
     - 0
     - +0.103 slow, +0.023 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - 1,110,788 um2, 52.91% utilization, 70.75 mW, clock network 22.27 mW, skew 0.736 ns, mean insertion 2.227 ns, 1.94% hold buffers

   * - `21, second full run, ECO revision <21-area-recovery.rst>`__
     - ECO with its routed round, final, fill, sign-off: SIGNOFF PASS (its own later checks not recorded)
     - +0.224 (extracted)
     - 0
     - +0.146 slow, +0.034 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 418 cells added or resized, 70.76 mW, clock network 22.27 mW

   * - `21, release run, base revision <21-area-recovery.rst>`__
     - RTL to GDS in a fresh clone, fill, sign-off and every project check: SIGNOFF PASS (release 1.3)
     - +0.224 (extracted)
     - 0
     - +0.103 slow, +0.023 fast, extracted
     - 0
     - 0 (kit deck, main rules); full deck in the record
     - 1,110,788 um2, 52.91% utilization, 70.75 mW, clock network 22.27 mW, skew 0.736 ns, mean insertion 2.227 ns, 1.94% hold buffers

   * - `21, release run, ECO revision <21-area-recovery.rst>`__
     - ECO with its routed round, final, fill, sign-off and every project check: SIGNOFF PASS (release 1.3)
     - +0.224 (extracted)
     - 0
     - +0.146 slow, +0.034 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules); full deck in the record
     - 418 cells added or resized, 96 moved; 53.02% utilization, 70.76 mW, clock network 22.27 mW
   * - `22, reset repair, base revision <22-reset-repair.rst>`__
     - synthesis to sign-off with the repaired RTL and the reset path repair: SIGNOFF PASS; every project check passing but the clock report's mean insertion; fill and sign-off run again after the fill's net list was mended
     - +0.249 (extracted)
     - 0
     - +0.061 fast, +0.084 slow, extracted
     - 0
     - 0 (kit deck, main rules)
     - 1,124,685 um2, 53.31% utilization, 71.20 mW, clock network 22.42 mW, skew 0.763 ns, mean insertion 2.359 ns, 2.12% hold buffers
   * - `22, reset repair, ECO revision <22-reset-repair.rst>`__
     - ECO with its routed round, final, fill, sign-off and every project check: SIGNOFF PASS, after the fill's net list was mended
     - +0.351 (extracted)
     - 0
     - +0.067 slow, +0.053 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 376 cells added or resized, 102 moved; 53.41% utilization, 71.20 mW, clock network 22.42 mW
   * - `23, clock gate drive, base revision <23-clock-gate-drive.rst>`__
     - synthesis to sign-off with the large clock gates buffered; fill and sign-off run again after the fill's net list took in the tightest setup paths: SIGNOFF PASS and every project check passing
     - +0.071 (extracted)
     - 0
     - +0.065 fast, +0.114 slow, extracted
     - 0
     - 0 (kit deck, main rules)
     - 1,121,834 um2, 53.23% utilization, 71.12 mW, clock network 22.33 mW, skew 0.719 ns, mean insertion 2.160 ns, 1.87% hold buffers
   * - `23, clock gate drive, ECO revision <23-clock-gate-drive.rst>`__
     - ECO with routed rounds until one changes nothing (three), final, fill, sign-off and every project check: SIGNOFF PASS, after a first build with one routed round failed the electrical check
     - +0.356 (extracted)
     - 0
     - +0.118 slow, +0.049 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 390 cells added or resized, 102 moved; 53.33% utilization, 71.11 mW, clock network 22.31 mW
   * - `24, release run, both revisions <23-clock-gate-drive.rst>`__
     - one uninterrupted ``make signoff`` of commit ``14ea2a1``: SIGNOFF PASS for both revisions and every project check passing (release 1.4)
     - +0.071 and +0.356 (extracted)
     - 0
     - +0.065 and +0.049 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - the figures of run 23
   * - `25, SRAM pin antennas, base revision <25-sram-antennas.rst>`__
     - synthesis to sign-off with an antenna diode at the SRAM pins and the strict antenna check on the filled GDS: SIGNOFF PASS, every project check passing, no gate over the antenna limit
     - +0.055 (extracted)
     - 0
     - +0.066 fast, +0.091 slow, extracted
     - 0
     - 0 (kit deck, main rules)
     - 1,125,458 um2, 53.34% utilization, 71.14 mW, clock network 22.33 mW, skew 0.731 ns, mean insertion 2.103 ns, 1.81% hold buffers, 648 SRAM pin diodes
   * - `25, SRAM pin antennas, ECO revision <25-sram-antennas.rst>`__
     - ECO with three routed rounds, the third changing only nine diodes; final, fill, sign-off and every project check: SIGNOFF PASS, no gate over the antenna limit
     - +0.321 (extracted)
     - 0
     - +0.078 slow, +0.047 fast, extracted (0.06 ns uncertainty)
     - 0
     - 0 (kit deck, main rules)
     - 367 cells added or resized, 103 moved; 53.44% utilization, 71.13 mW, clock network 22.33 mW
   * - `26, release run, both revisions <26-release-1.5.rst>`__
     - one uninterrupted ``make signoff`` of commit ``dd94318`` in a fresh clone: SIGNOFF PASS for both revisions and every project check passing (release 1.5)
     - +0.055 and +0.321 (extracted)
     - 0
     - +0.066 and +0.047 fast, extracted
     - 0
     - 0 (kit deck, main rules)
     - the figures of run 25

The DRC count is the detailed router's own unless the kit deck is named; the deck's runs are recorded in runs 07, 10, 12, 15, 16, 17, 18, 19, 20, 21, 22, 23, 25 and 26.

RTL freeze is declared at commit ``acc903f`` (run 12), release 1.0 at commit ``06eb1b4`` (run 15), release 1.1 at commit ``8a351d6`` (run 17), release 1.1.1 at commit ``a739a7b`` (run 19), release 1.2 at commit ``f0f53c9`` (run 20), release 1.3 at commit ``19e7807`` (run 21), release 1.4 at commit ``14ea2a1`` (runs 23 and 24) and release 1.5 at commit ``dd94318`` (run 26). ``runs/signoff.csv`` is written by ``make signoff SIGNOFF_ARGS=--record`` and holds the figures of run 26 for both revisions, the last run that wrote it (the same as run 25's), and the sign-off command's record check compares later runs against them.
