Cutter-WDU verification
=======================

The top-level testbench drives ``cutter_wdu`` through its ports alone and checks every record on the hit stream against its own scoreboard. It was written from the interface specification and the top's port list, without the RTL below the top. The parts added later for survivors of the mutant check were placed with the RTL at hand, but they check only what the specification states. The design stands once as ``dut`` with its default parameters, and the bench uses no DPI, writes no file and never looks inside the design.

Testbench
---------

The bench is in ``tb/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cutter_wdu_tb.sv``
     - Top module ``cutter_wdu_tb``: clocks, stimulus, the per-word loop and the run selection
   * - ``cutter_wdu_ref.sv``
     - Package ``cutter_wdu_ref``: baseline tracker, deconvolution and unfolder, written from the specification
   * - ``cutter_wdu_model.svh``
     - Scoreboard: bus history, capture model, trigger list, header decoding and record checking
   * - ``cutter_wdu_axi.svh``
     - AXI4-Lite master, register and store shadow, reset drivers
   * - ``cutter_wdu_tests.svh``
     - The runs
   * - ``run_bench.sh``
     - Builds the bench with Verilator in ``build/bench`` and runs every test

Both clocks come from one process. ``clk_cfg`` toggles on every rising edge of ``clk_core``, so their rising edges coincide, and the ``clk_core`` period is taken from ``+period_ns`` (7.0 ns by default). ADC words, ``trig_in``, ``sync_in`` and ``hit_ready`` change on the ``clk_core`` edge after the DUT has sampled them. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is raised only in the last part of the register run.

Note that Verilator resumes a process that waits on a clock edge ahead of the design's flops, and a nonblocking assignment made there is already seen by those flops. The AXI master and the reset drivers therefore change their outputs one eighth of a period after the edge.

Scoreboard
~~~~~~~~~~

Every word on the ADC bus is kept in a history of 65,536 words. The capture model runs 64 words behind the bus, so that an enable or a reset that the bench learns of from a write response can still be applied at the earliest word on which it may act. For each enabled channel the model computes ``d0``, ``d1``, the settled state and the triggers of every word.

A header is matched to its window from the header alone. Its epoch selects the time base origin (the word of the ``sync_in`` rising edge, or the first word after a core reset), and the first word is that origin plus the 22-bit time as a signed number. The bench then looks for the trigger: exactly ``P`` words after the first word for a full pre-trigger, or within the first ``P`` words for a shortened one, with the source, epoch and sync flag of the header. The window's 256 samples come from the history, and the predicted records are compared one by one with the records that follow the header. Pipeline latency does not enter this check.

Some words are known only within a range, and the bench allows for that:

- A channel enable acts between the acceptance of the write and 2 cycles after its response. The bench keeps the pedestal flat there, so the baseline is the same either way, and treats triggers up to the end of settling as uncertain.
- The first word after a core reset lies within 8 words of the release of ``rst_core_n``. A header counted from that origin is tried at each of those words, and only the one whose records match is kept.
- ``CH_LOST`` is checked against a range: uncertain triggers may or may not count, and a disable or configuration reset may discard up to two windows per channel.

Headers must also leave in the order that the Window queue section of the specification gives. The bench takes a window's completion word as its first word plus 127 and requires the sequence of completion word, channel and trigger word to rise from one window to the next. The check is skipped for a window counted from the uncertain origin after a core reset, and it starts again after each core reset.

The coefficient store and the registers are shadowed from the write responses. ``CH_WINDOWS``, ``CH_LOST`` and ``RECORDS`` are compared with the bench's own counts after the core has drained. Every read that answers SLVERR or DECERR must return 0.

Reference functions
~~~~~~~~~~~~~~~~~~~

At the start of every run the reference functions are checked against the committed vectors in ``tests/cases/vectors`` (``deconv.hex``, ``unfold.hex`` and ``capture.hex``, written by ``model/gen_vectors.py``). A missing file, a short file or a single differing value fails the run before the design is driven.

Stimulus
~~~~~~~~

The photoelectron pulse is typed into the bench as 20 samples in thousandths of its peak (0, 869, 1000, 881, 702, 534, 396, 290, 210, 152, 109, 78, 56, 40, 29, 21, 15, 11, 8, 5). The kernel is mostly a two-tap inverse of the pulse's decay (``h[0] = 4244``, ``h[1] = -3041``, with small taps at 4, 7, 11, 16, 23 and 31 so that every tap position is used), applied with ``S = 12``. The template is the kernel's response to one pulse, normalized to 32767 at ``D = 4``. With ``R_th = 256`` a pulse of 500 codes gives exactly one record.

A few windows use a kernel of a single tap ``h[k] = 2^S`` or ``-2^S``. Its output is then the window's samples, shifted by ``k``, with no rounding error. With a template of the single tap ``tmpl[0] = 32767`` at ``D = 0`` and ``R_th = 1``, each subtraction clears only the peak sample, so the records list the largest outputs one by one with their exact values. The samples of these windows are a flat pedestal with 20 single-sample offsets at random places and of random size (100 to 3095 codes up, or 100 to 3000 codes down), which sets and clears every bit of ``d`` on even and odd samples.

Running
-------

From the repository root, run every test or name some:

.. code-block:: none

   tb/run_bench.sh
   tb/run_bench.sh "test=rings" "test=reset_core seed=1"

The script builds the bench (about four minutes, most of it compiling the test process), runs each test with ``+period_ns=7.0`` added last, and prints a line per run with its time and figures. A run passes when its last line is ``BENCH PASS`` and no line says ``BENCH FAIL``. Each run has a watchdog, and the logs are kept in ``build/bench``.

The kit's SRAM models are compiled with ``FUNCTIONAL`` defined. The kit's ``sg13g2_slgcp_1`` model switches its latch only through specify delays, which Verilator ignores, so the script writes a behavioural model of that cell into ``build/bench``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - ``trig_in`` every 260 words on all four channels with one photoelectron each, ``hit_ready`` held high. Prints ``FIGURE window_cycles N``, the mean ``clk_core`` cycles between completed windows at the hit stream over at least 16 windows while windows stay queued, and checks it against ``32 * ceil(256 / L)`` (``L`` from ``ID``) and ``8192 / L + 18``. Its activity serves for power.
   * - ``+test=reset_core +seed=1``
     - Random register contents and traffic, then ``rst_core_n`` low for 4 cycles in mid-traffic with store accesses running, ``trig_in`` edges and a store read in the first cycles after the release. The assertion is swept over 48 ``clk_core`` cycles of a store write and of a store read. A long core reset checks SLVERR for every core resource and OKAY for the others. Six short core resets each carry a ``TIME_LOW`` read, issued one ``clk_cfg`` cycle later each time so that the reads land from the last cycles of the reset to the first words after it. Every read that answers OKAY is followed by a ``TIME_HIGH`` read, which must read 0, and ``TIME_LOW`` must be the count of a word between eight edges before its handshake and its response, or 0 where that word comes before the first word. Seven more core resets of 10 cycles, released just after an edge n, each carry a ``TIME_LOW`` read with its handshake at edge n + 1 to n + 7 and a ``TIME_HIGH`` read after it. All 256 store words and every channel register are read back.
   * - ``+test=reset_cfg +seed=2``
     - The same with ``rst_cfg_n`` low for 4 ``clk_cfg`` cycles: transactions dropped, readies low, registers back to their defaults, channels disabled, store contents kept.
   * - ``+test=reset_both +seed=3``
     - Both resets asserted on the same edge, each at its minimum length.
   * - ``+test=backpressure``
     - Twelve windows of 24 and 5 photoelectrons with ``hit_ready`` low until the FIFO stops filling, then triggers that find the queue and rings full, then random ``hit_ready`` and a drain. No record may be lost or repeated, and ``CH_LOST`` must match.
   * - ``+test=rings``
     - ``trig_in`` 3 words after an enable with settle 0 (shortened, first word within the enable range), a trigger 120 words after a window, both ranges of a channel locked with triggers arriving, a trigger whose remaining words reach another locked window (must be lost), and ``trig_in`` every other word across the end of a stall. Each channel in turn is then enabled with settle 0 and gets ``trig_in`` 3 words later and a self-trigger 4 words after that, so both windows start at the enable and complete in the same word, and the ``trig_in`` window must come out first. Then channels 3, 2 and 1 in turn lock two windows and stay idle while ``trig_in`` every 100 words keeps the other three channels' windows queued, for about 11, 19 and 27 filter passes. No window of the idle channel may come out a second time. Last, in two halves with the core reset released at each ``clk_cfg`` phase, a window of channel 0 placed at a searched distance after a window of channel 3 finds the smallest lead of its last word over the older header with which it still follows that header by exactly one filter pass. Channel 3 is then disabled on the word after its window's last word (the offset is searched from the ports as well) and enabled again, so that its next window fills the following 128 ring words and completes with about that lead. The newer window must follow by exactly one pass when its lead is no smaller than the reference's, and must wait when it is smaller. This is done once with the two windows alone and once behind a third window of channel 3 that opens 60 words before the older one.
   * - ``+test=unfolder``
     - Peaks at samples 0 and 255, exactly 24 photoelectrons, 30 photoelectrons (limit flag), pile-up 2 samples apart, and a saturated subtraction with ``S = 7``. Then three near-tie windows, each with one photoelectron whose deconvolved peak in segment 29 (samples 232 to 239) is a multiple of 4 and a second one in segment 30 or 31 that peaks 1, 2 or 0 codes higher (900 against 901 in segment 30, 902 in segment 31 and 900 in segment 30). The bench finds the pulse amplitudes with its own deconvolution. Only the argmax of the last group of four segments decides which photoelectron is found first, and the first record must come from the higher peak, or from segment 29 on the tie. Then five single-tap windows on channels 2 and 3 (``h[0] = 4096`` with ``S = 12``, ``h[0] = -1`` with ``S = 0``, ``h[13] = 32`` with ``S = 5``, ``h[30] = -16384`` with ``S = 14`` and ``h[31] = 256`` with ``S = 8``), each of which must read out all 20 of its sample offsets.
   * - ``+test=registers +seed=4``
     - Defaults, every strobe pattern on every read-write register, read-only writes, DECERR, store partial strobes, coefficient writes to an enabled channel and with a window in flight, store reads while the filter runs after core resets released at both ``clk_cfg`` phases, a write and a read on one address, and 24 back-to-back transactions with the response readies held high. Last, with every channel disabled and the core drained, ``test_mode`` is raised. A write to a free store word must answer and leave the word unchanged, and a core reset must then show in ``STATUS`` (bit 0 alone) and make an ``EPOCH`` read answer SLVERR. ``test_mode`` falls while ``rst_core_n`` is still low, so the synchronizer holds the core in reset until it is released as usual, and the store word is read back.
   * - ``+test=baseline``
     - Enable on a 200-code pedestal with a pulse and ``trig_in`` while settling (no window, nothing lost), a pulse after settling, a pedestal step to 400 re-acquired after the veto time-out, and negative polarity at 3800 with a pulse down to code 800. Channel 2 is then enabled on an input of 1000 and 1001 codes with ``mean_shift`` 4, ``holdoff`` 0, ``veto_band`` 10, ``settle`` 2 and ``timeout`` 1, and stepped to 2200 and 2201 codes, and ``CH_BASELINE`` is read back to back through the time-out, the acquire word, the settle words and the first track words. Each read must give the ``b`` and settled state of one word between eight edges before its handshake and its response. Twelve rounds move the step by one word each, so that the reads meet every phase of the acquire word. Then each channel in turn sees its pedestal drop from 1500 to 900 codes with a time-out of 64, 320, 192 and 384 words (``timeout`` 1, 5, 3 and 6). A ``trig_in`` window spans the re-acquire word, and the rise of ``d`` from -600 to 0 there must give the window's only record.
   * - ``+test=sync``
     - ``sync_in`` with two windows queued, one window that sees the sync after its trigger and one that sees it before, nine more syncs to wrap the epoch, ``EPOCH``, ``TIME_LOW`` and ``TIME_HIGH`` reads, and a sync 25 words before a self-trigger, inside the window's pre-trigger words, whose header must carry the sync flag.
   * - ``+test=disable``
     - A disable during an open window (no header, no count, lock released), the kernel write that then succeeds and is used, and a disable with a complete window queued (processed, kernel write refused until it leaves).

Every run checks every record against the scoreboard. The AXI readies ``axi_bready`` and ``axi_rready`` are held high in the workload, backpressure, rings, unfolder, baseline, sync and disable runs and in the last three parts of the register run. They toggle at random in the reset runs and in the rest of the register run.

Results
-------

All eleven runs pass on the RTL as it stands in ``tb/run_bench.sh``, with Verilator 5.046 at ``+period_ns=7.0``. The table gives each run's windows, records and CPU time alone, without the build, from the default draw's mutant check on this bench (``build/signoff/default`` below), which runs the bench on the netlist that it simulates for its mutants, with no mutant switched on. The sign-off bench check of the same run reports 4.0 s for all runs together, against the budget of 40 s. ``signoff run signoff/cutter_wdu.toml --only lock,design,bench,coverage -j 4 --out build/signoff/cov`` passed all four checks on the bench before the ``h[31]`` window of the unfolder run, with the bench check (74 s) alongside the coverage check (75 s), which found 1136 of 1139 lines and 439 of 440 branches reached. With the window, the same command with ``--only design,bench,coverage`` and 4 threads passes its three checks, with the bench check (77 s) alongside the coverage check (79 s), which finds 1147 of 1150 lines and 445 of 446 branches reached. The lock check was not run on this bench. The sign-off command's gate-level check (``--only gatesim``) passed with an earlier version of this bench on the synthesized and final netlists of release 1.1, 22 of 22 items for the base revision (170 s) and for the ECO revision (164 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Windows
     - Records checked
     - CPU time
   * - ``test=workload``
     - pass
     - 24
     - 48
     - 0.24 s
   * - ``test=reset_core,seed=1``
     - pass
     - 38
     - 71
     - 0.42 s
   * - ``test=reset_cfg,seed=2``
     - pass
     - 42
     - 82
     - 0.71 s
   * - ``test=reset_both,seed=3``
     - pass
     - 27
     - 60
     - 0.65 s
   * - ``test=backpressure``
     - pass
     - 17
     - 291
     - 0.20 s
   * - ``test=rings``
     - pass
     - 172
     - 295
     - 1.53 s
   * - ``test=unfolder``
     - pass
     - 21
     - 180
     - 0.32 s
   * - ``test=registers,seed=4``
     - pass
     - 16
     - 32
     - 0.29 s
   * - ``test=baseline``
     - pass
     - 8
     - 15
     - 0.16 s
   * - ``test=sync``
     - pass
     - 9
     - 18
     - 0.11 s
   * - ``test=disable``
     - pass
     - 5
     - 10
     - 0.08 s

In that run the workload measures 1024.0 cycles per window over 18 windows at ``L = 8`` (every interval exactly 1024), against 1024 from the specification and the limit of 1042, and prints ``FIGURE window_cycles 1024``. In the backpressure run the FIFO level stops at 254 with ``hit_ready`` low. In the core reset sweep 9 of 48 store writes and 12 of 48 store reads answer SLVERR, and no store word changes other than as its responses say. Of the six ``TIME_LOW`` reads across a core reset release, the first two land inside the reset and answer SLVERR, and the other four read 0, 0, 0 and 2, one of them taken before the first word. After the 10-cycle resets, the reads with their handshakes at n + 1 to n + 6 read 0 and the one at n + 7 reads 1, each with ``TIME_HIGH`` 0. In the baseline run's re-acquire part, 170 ``CH_BASELINE`` reads come at most 12 ``clk_core`` cycles apart, 33 of them read ``b`` 2201 unsettled and 44 settled. In the pass-end part of the rings run the reference window follows the older header by exactly 1024 cycles down to a lead of 36 words, in both halves. With the release at the ``clk_cfg`` edge the newer window of channel 3 completes with a lead of 37 or 35 words, and with the release one cycle later with 36 or 34, both with and without the third window, and its header follows after 1024 cycles for 37 and 36 and after 1034 cycles for 35 and 34.

The checks were seen to fail on bad input. The ``CH_BASELINE`` and ``TIME_LOW`` parts fail on release 1.3's RTL (commit ``19e7807``). In round 3 of the re-acquire part a read mixes the acquired ``b`` with the settled bit of the word before (``channel 2 CH_BASELINE reads 00010899 (handshake word 17705, response word 17711), no word from 17697 has it: 000103e9 from 17697 00000899 from 17703``), and after a core reset ``TIME_LOW`` reads the offset start of the time base (``TIME_HIGH reads 0000ffff after a TIME_LOW read of fffffffc, expected 0``), with handshakes at n + 1 to n + 5 reading ``fffffffb`` to ``ffffffff``. A vector file with one sample changed by 1 fails the reference check, and early versions of the stimulus, which let a ring stall or moved the pedestal while a channel settled, failed the record comparison and the header matching. A copy of the bench that expects channels of one completion word in descending order fails the queue order check in the workload and unfolder runs (``channel 1 window completed at word 2865 follows channel 0 window completed at word 2865``). A copy whose reference flips bit 4 of every odd sample fails the record comparison in the workload run. The mutants listed below as caught by the added parts fail those parts and no other run. The ``TIME_LOW`` reads after a core reset were seen to fail on the ``register_file.sv:272`` mutant, and the pass-end part of the rings run on the ``trigger_control.sv:166`` mutant, both in a copy of the bench built against the sign-off netlist with the mutant chosen by ``+signoff_mutant``, before they were kept. The check that a read answered with SLVERR or DECERR returns 0 was seen to fail on the ``register_file.sv:265`` mutant in the core reset run and in no other run, in the mutant check's own build of the bench. Its DECERR half fails the register run in a copy of the bench that sets bit 0 of the read data of every DECERR answer (``read of 018 answers DECERR with data 00000001``).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. It was run with the default draw and with a second draw (``--seed 2``), each with 4 threads.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Wall time
   * - default
     - before the idle channel and time-out parts, on the earlier RTL
     - 25 of 30
     - 16 of 20
     - 138 s (15 threads)
   * - default
     - before the near-tie part
     - 25 of 30
     - 18 of 20
     - 238 s
   * - default
     - before the ``TIME_LOW`` and pass-end parts
     - 26 of 30
     - 18 of 20
     - 252 s
   * - default
     - with the ``TIME_LOW`` part only
     - 27 of 30
     - 18 of 20
     - 252 s (3 threads)
   * - default
     - before the SLVERR read data check
     - 27 of 30
     - 19 of 20
     - 194 s
   * - default
     - before the ``test_mode`` part and the same-word pair on every channel
     - 27 of 30
     - 20 of 20
     - 184 s
   * - seed 2
     - before the sync and channel 3 parts, on the earlier RTL
     - 22 of 30
     - 20 of 20
     - 270 s
   * - seed 2
     - on the earlier RTL
     - 23 of 30
     - 20 of 20
     - 216 s
   * - seed 2
     - before the ``TIME_LOW`` and pass-end parts
     - 22 of 30
     - 20 of 20
     - 258 s
   * - seed 2
     - before the ``test_mode`` part and the same-word pair on every channel
     - 22 of 30
     - 20 of 20
     - 233 s
   * - default
     - release 1.3's RTL
     - 27 of 30
     - 20 of 20
     - 184 s
   * - seed 2
     - release 1.3's RTL
     - 25 of 30
     - 20 of 20
     - 215 s
   * - default
     - before the ``h[31]`` window
     - 26 of 30
     - 19 of 20
     - 262 s
   * - seed 2
     - before the ``h[31]`` window
     - 25 of 30
     - 20 of 20
     - 286 s
   * - seed 2
     - before the ``h[31]`` window
     - 25 of 30
     - 20 of 20
     - 242 s
   * - seed 2
     - as it stands
     - 26 of 30
     - 20 of 20
     - 224 s
   * - default
     - as it stands
     - 26 of 30
     - 19 of 20
     - 212 s

The last three rows come from ``signoff run signoff/cutter_wdu.toml --only bench,mutants -j 4 --seed 2 --out build/signoff/seed2``, run before and after the ``h[31]`` window was added to the unfolder run, and from ``signoff run signoff/cutter_wdu.toml --only bench,mutants -j 4 --out build/signoff/default`` with the window, each with 4 threads on the RTL as it stands. Their bench checks took 74 s, 71 s and 74 s alongside the mutant checks, and the three commands took 243 s, 225 s and 212 s of wall time. The window changes nothing in the default draw, which leaves the same four survivors and the same control survivor as before. The two rows before them come from the same default and seed 2 commands on the bench before the window, whose bench checks took 103 s and 89 s alongside the mutant checks, with the layout flow running beside them. The two rows before those are the same commands on release 1.3's RTL and bench, whose bench checks took 68 s and 67 s. The repair of the time base moves ``register_file.sv:272`` back among the survivors (below), and both draws change with the netlist. The seed 2 row before those is the same command on the bench before the ``test_mode`` part and the same-word pair on every channel, with a bench check of 66 s. The default row before those comes from ``signoff run signoff/cutter_wdu.toml --only bench,mutants -j 4 --out build/signoff/mut4`` on that earlier bench, which took 184 s of wall time. Its bench check (67 s) ran alongside the mutant check (184 s). The wall times of the rows added since the ``TIME_LOW`` part are those of the mutant check alone. The rows on the earlier RTL were taken before the last three RTL changes, and both draws have moved since. The default draw gained a survivor in the argmax, whose groups now compare their four segments in one step, and caught 25 of 30 until the near-tie part was added.

These survivors of the default draw are now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``trigger_control.sv:154``, a window taken from the queue stays queued (two forms, both for channel 1)
     - The idle channel part of the rings run. The stale entry comes back as the head after eight windows of other channels, and its second header fits no trigger.
   * - ``capture_channel.sv:160``, bit 6 of the channel 1 veto timer stuck at 0
     - The time-out part of the baseline run. The timer never reaches 64, so channel 1 never re-acquires.
   * - ``peak_select.sv:29``, bit 1 of segment 29 stuck at 1 where group 7 compares segment 30 with it
     - The first near-tie window of the unfolder run. Segment 29's peak of 900 is taken as 902 against the 901 of segment 30, and the first record comes from sample 234 with amplitude 900 instead of sample 242 with 901.
   * - ``trigger_control.sv:166``, ``pending[c][older_slot[c]]`` stuck at 1 in the head search over windows that complete in the current cycle, in the copy for channel 3 and its first window slot
     - The pass-end part of the rings run, behind a third window and in the half with the core reset released one ``clk_core`` cycle after a ``clk_cfg`` edge. The newer window of channel 3 completes 36 words before the older header, with the smallest lead with which the reference window of channel 0 still follows by one pass. The mutant finds it as the queue head one cycle late, so the filter misses it at the end of the pass and starts it after 10 idle cycles (``a newer window of channel 3 completed 36 words before the older header, no later than the reference window, but started after an idle filter (interval 1034 cycles)``).
   * - ``register_file.sv:265``, ``store_finish`` stuck at 1 as the condition that loads ``reg_rdata`` from the store, so the read data register follows ``store_rdata`` in every cycle without a request
     - The SLVERR read data check in the core reset run. A store read that a core reset cuts off answers SLVERR with the last store word read over AXI instead of 0 (``read of 474 answers SLVERR with data 47b350fb``). Every other read is unchanged, because the AXI slave copies ``reg_rdata`` only in the cycle after it was loaded for a request or for a finished store access.

The mutant in the head search shows at the ports only under a narrow set of conditions, which is why the earlier reason for it (at line 159) held that no port could show it. It acts only when the queue holds nothing else and the newer window of channel 3 completes in the first slot while the older window, in the second slot, does not complete in the same cycle. A channel's first window takes the first slot, so the newer window lands there only when a third window still held it as the older one was accepted and has been released since. The first word of a channel's windows never moves back from one trigger to the next, so the newer window completes after the older one, which then stays locked until the filter has read it, at least one pass after it completed. The newer window must fit into the 128 ring words after the older one before the ring stalls, so it can complete late only if the channel stops writing on the very word after the older window's last word and starts again about 130 words before that pass ends, some 900 words later. Its completion must then fall on the one cycle that decides whether the filter takes it at the end of the pass. That cycle is reached with only one of the two ``clk_cfg`` phases of the core reset release, because an enable moves the window in steps of two words.

This was first worked out on a local copy of the RTL that carries the change for every channel and slot behind a plusarg, with channel 0 and no third window. The enable was swept word by word over 91 positions with the release at the ``clk_cfg`` edge and over 19 positions with the release one cycle later. No port differs in the first sweep. In the second, the two positions that complete the window one cycle before the pass ends give a header interval of 1034 cycles instead of 1024. The pass-end part without the third window caught that copy, but not the sign-off mutant, which is in the copy for channel 3 and the first slot alone, so the part was moved to channel 3 and given the third window.

Of the second draw, the sync part catches bit 0 of the ``since_sync`` increment stuck at 1 in ``trigger_control.sv:206``, which made a sync 25 words before the trigger look older than the run. These survivors of the second draw are now caught as well:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``trigger_control.sv:285``, the older-slot register of channel 0 stuck at 1 in every cycle without an accepted trigger. The report names it ``older_slot[3]``, because the netlist numbers the unpacked array from its last element.
     - The same-word pair of the rings run, which now runs on every channel. Two windows of channel 0 that start at the enable leave with the newer one first (``channel 0 window completed at word 5619 follows channel 0 window completed at word 5619``). The pair used to run on channel 3 alone, which is why the earlier list found no cause for this survivor.
   * - ``sram_1p_256x32.sv:16``, ``!test_mode`` stuck at 1 in the select of the coefficient store's SRAM
     - The ``test_mode`` part of the register run. The store write made in ``test_mode`` reaches the SRAM (``read of 6b4 gives 7a10d8ee, expected 85ef2711``).
   * - ``reset_sync.sv:20``, the port input of the core reset bypass stuck at 1
     - The ``test_mode`` part of the register run. The core never enters reset in ``test_mode`` (``STATUS in a test_mode core reset reads 00000008``, and the ``EPOCH`` read answers OKAY).
   * - ``deconv_filter.sv:354``, bit 3 of the sample that the filter stages for lane 0 of its next block stuck at 1, at the output of ``(read_start == LAST_START) ? '0 : window_samples[lane]``, which gives 0 ahead of a new window
     - The ``h[31]`` window in the single-tap part of the unfolder run. An offset at sample 152 reads 2682 instead of 2674 (``got record 6980a7a0 (channel 2, index 152, amplitude 2682, ...), expected record 6980a720 (channel 2, index 152, amplitude 2674, ...)``), and the flat outputs at samples 0 and 8 come out as records of amplitude 8.

Each of the four fails its own part in the second draw's mutant check. In a copy of the bench built against that draw's netlist, each fails that part and no other run, and the parts were seen to fail there before they were kept.

The staging mutant reaches the outputs through ``h[31]`` alone. The filter computes the eight outputs ``y[8b]`` to ``y[8b + 7]`` of block ``b`` in eight lanes. At the start of the block lane ``i`` is loaded with the staged sample ``x[8b - 31 + i]``, which it multiplies by ``h[31]`` in the block's first cycle, and the samples then move one lane down each cycle. Lane 0's staged sample therefore enters ``acc[8b]`` only, and only with ``h[31]``. With the mutant every stage load writes 1 into its bit 3, so ``acc[8b]`` grows by ``8 * h[31]`` wherever bit 3 of ``x[8b - 31]`` is 0, in every block except the first block of the first window after a core reset, which starts from the reset value. For ``b`` from 0 to 3 that sample lies before the window, where the specification takes it as 0, so ``y[0]``, ``y[8]``, ``y[16]`` and ``y[24]`` are always affected. The specification allows any 16-bit ``h[31]``, so a port can show the mutant. The bench's main kernel has ``h[31] = 1``, and its other single-tap kernels have 0 there. An error of 8 in ``acc`` then moves ``y`` by one code only where ``acc`` lies within 8 of a rounding step, and every run of the bench before the new window passed with the mutant switched on. The new window, on channel 2 with ``h[31] = 256`` and ``S = 8``, gives ``y[n] = x[n - 31]`` exactly, with ``y[0]`` to ``y[30]`` at 0, and its records read out the 20 offsets with ``R_th = 1``. With the mutant every flat output at ``n = 8b`` reads 8, and an offset that lands on such an output with bit 3 clear reads 8 more.

A copy of the bench with this window was built outside the repository with the mutant check's own build command, against the second draw's netlist (``mutated.v``), and every run was started from all ones, as the mutant check starts them. With ``+signoff_mutant=32`` the unfolder run fails in that window (20 errors, the first at its record 3) and the other ten runs pass, and with no mutant switched on all eleven runs pass. ``tb/run_bench.sh`` passes all eleven runs on the RTL. The second draw's mutant check then reports the mutant as caught by the unfolder run.

Survivors
~~~~~~~~~

Each survivor of the default draw below was checked on the RTL as it stands and simulated with the mutant switched on. For the simulations, a copy of the bench was built against the netlist that the sign-off check writes for its mutants (``mutated.v``, one mutant chosen with ``+signoff_mutant=N``), with one addition that is not part of the bench: in every ``clk_core`` cycle it folds every output port, valid or not, into a 64-bit hash and prints the hash every 2048 cycles and at the end. Two simulations agree at the ports when every printed hash is the same.

- ``hit_fifo.sv:89``, the read landing flag ``read_landed`` without reset. Its only input is ``read_access``, which the core reset clears at once, so the first ``clk_core`` edge inside a core reset clears the flag too. This holds in ``test_mode`` as well, where the reset comes straight from the port, because a core reset lasts at least 4 cycles. In the one cycle before that edge the flag can still be 1. It then writes ``read_data`` into prefetch place 0, because the reset holds the tail at 0, while the count, the tail and the read pointer that it also feeds are held by the reset. After the reset the first record that lands is written into place 0 at the same edge that raises the prefetch count from 0, so the stale word is never presented to the hit stream. From the first edge inside the reset on, the mutant differs from the RTL only in that one unread word. Simulated: all eleven runs started from all ones, as the mutant check starts them, and the workload and both core reset runs started from random states with two seeds (``+verilator+rand+reset+2``, seeds 2 and 3), agree at the ports with and without the mutant.
- ``deconv_filter.sv:446``, bit 2 of ``hold_count`` inverted where it enters the decrement, which becomes ``(hold_count ^ 4) - 1``. The count is cleared by the reset, is loaded with 8 only (``L`` for a full block, and 256 - 31 * 8 = 8 for the last one), and is read only as ``hold_count != 0`` in ``hold_advance``. From 8 the mutated count runs 8, 11, 14, 9, 12, 7, 2, 5, 0. It is non-zero for exactly the same 8 advances as the RTL's 8, 7 and so on down to 0, and it then stays at 0 because no advance happens at 0. A load in mid-count restarts both at 8. The zero test therefore gives the same sequence for every input, and no port can differ. Simulated: all eleven runs agree at the ports with and without the mutant, and so does the core reset run from a random start (seed 2).
- ``deconv_filter.sv:317``, bit 4 of ``fetched_high`` inverted at the flop output. The flop holds its value through a multiplexer that reads this same output, so the stored bit flips at every lane clock edge without a fetch, and the reader sees it inverted once more. The odd sample is therefore right in the cycle after the first hold edge and wrong one cycle later. Within a window pass a ring word arrives in every other cycle, across block and window boundaries alike, because a block has an even length of 32 cycles, and every odd sample that enters a sum is read exactly one hold edge after its load. The register is read later only before the first word of a window that starts from an idle filter, where the block load at block cycle 5 overwrites the samples, and after the last word of a pass, where no sum that reaches the hold chain takes them. Simulated: all eleven runs agree at the ports with and without the mutant, and so does the core reset run from a random start (seed 2). A local copy of the RTL that replaces every odd sample read away from its first hold edge by a random 13-bit value (7 to 124 such reads per run) passes all eleven runs, so none of those reads reaches a record.

- ``register_file.sv:272``, ``reg_request && !reg_write && global_space`` stuck at 0, so a ``TIME_LOW`` read never copies the high time bits into ``TIME_HIGH``, and in the control draw ``register_file.sv:278``, the same copy made in every cycle without a ``TIME_LOW`` read instead of in those with one. ``TIME_HIGH`` reads 0 in every run with and without either mutant. Bits 47 to 32 of the time base stay 0 until it passes 2^32 words (30 s at 7.0 ns), which no simulation of the bench reaches, and the time base gives the registers 0 until it reaches 0 at the first word after a core reset, so the offset count that used to show ``FFFF`` there is no longer seen. A test would need the time base preset above 2^32, which no port or register can do. These two were not simulated with the mutant switched on.

The default draw's mutant check on this bench leaves these four survivors, and the control draw the one at line 278. The first three were not simulated again with the parts added since.

On release 1.3's RTL the second draw left five survivors on that bench. Each was simulated in the same way, with the copy of the bench and the port hash built against the second draw's netlist. Every run of the bench was compared from all ones, and the workload, the three reset runs and the register run also from random starts with seeds 2 and 3. The hash was seen to differ on each of the three mutants above in the run that catches it. Five more runs, which are not part of the bench, were added to that copy to reach the conditions that the reasons depend on:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``probe2``
     - All four channels with the single-tap kernel ``h[0] = 4096`` (``S = 12``) and the single-tap template at ``D = 0``, three rounds of four windows with up to 24 photoelectrons each, placed so that nearly every template span covers five segments and ends on an even one, and ``STATUS`` read back to back while the windows are processed
   * - ``probe3``
     - Settle 0 and ``trig_in`` on all four channels, and 13 core resets with a ``trig_in`` edge at each of 13 consecutive words around the first word after the release, then 13 more with ``trig_in`` high from the assertion of the reset up to each of those words
   * - ``probe4``
     - Four rounds of windows with six photoelectrons on every channel, with 400 store reads and 133 store writes back to back while each round unfolds, so that AXI accesses meet template loads
   * - ``probe5``
     - Four windows like those of ``probe2``, filtered and unfolded while ``test_mode`` is high
   * - ``probe6``
     - Steps of 12 windows like those of ``probe2``, with ``hit_ready`` low until the hit FIFO stops the unfolder and then high from a word that moves by 16 words from one step to the next, 256 steps in all, so that the unfolder runs late against the following filter pass

- ``adc_input.sv:30``, the ``trig_in`` delay line without reset. The delay line and the previous ``trig_in`` level in the trigger logic both reset high, so that a ``trig_in`` held through a reset is no edge at the first word. The edge test of every later word compares two levels sampled after the release, which the reset values never reach. Without the reset, the previous level seen at the first word is the one sampled in the last cycle of the reset, so ``trig_in`` low in the reset and high at the first word becomes an edge there. The first word after a core reset is an acquire word for every enabled channel, and a channel is not settled in an acquire word, so that edge is ignored by the RTL and the mutant alike. In ``test_mode`` the reset comes straight from its port, but the delay line, the capture stages and the first word all count from the same release. Simulated: every run and ``probe3`` agree at the ports.
- ``coef_store.sv:79``, the idle state taken for the waiting state in the overdue test, which then also applies ``axi_age >= 24`` in the idle state. The age is cleared in every idle cycle and counts only while an access waits, so it can be 24 or more in the idle state only in the first idle cycle after an overdue access. The test acts only while a store request is present, and that cycle cannot have one. The done state is left on the first ``clk_core`` edge that sees the request low. The request comes from a ``clk_cfg`` flop, so it falls just after a ``clk_cfg`` edge and is first seen low on the ``clk_core`` edge before the next one. The first idle cycle ends on that next ``clk_cfg`` edge, before a new request can have risen. A configuration reset holds the request low for 16 ``clk_cfg`` cycles, and a core reset clears the age. The mutant therefore serves every access in the same cycle as the RTL, as long as ``clk_cfg`` rises with every other rising edge of ``clk_core``, as the specification requires. Simulated: every run and ``probe4`` agree at the ports.
- ``clock_gate.sv:10``, the clock of the gate cell of template word 4 in the unfolder inverted. The cell's latch then follows the enable while ``clk_core`` is high, and the gated clock rises on the falling edge of the same cycle. The word register therefore takes the output register of the store, which changes only on rising edges, half a cycle before the RTL takes the same value. The template words are read only by the iterations, which start after the last template word has been taken, so no read falls into that half cycle. With ``scan_en`` high every gate is open, and the register would take every store word half a cycle early. The specification gives no result for ``scan_en`` high outside shift mode, and the sign-off configuration holds it at 0. Simulated: every run and ``probe2`` agree at the ports.
- ``sram_2p_256x32.sv:23``, read port B of the channel 2 ring enabled in every cycle, also in ``test_mode``. The filter takes a ring word three cycles after it asked that ring for it, and only in a cycle that its fetch pipeline marks as due and inside the window. The RTL makes that read too, at the same address. The extra reads change the macro output only in cycles whose word nothing takes, and in the kit's model a read never changes the array. In ``test_mode`` the mutant reads ring 2 while the RTL holds it disabled, but the filter then writes its results into the work buffers, which ``test_mode`` holds disabled as well. Simulated: every run, ``probe2`` and ``probe5`` agree at the ports.
- ``unfolder.sv:267``, bit 1 of the last word that an iteration reads (``read_final_word``) stuck at 1 in every cycle after it was loaded. When the template span ends on an even segment, the iteration reads one segment more. That segment lies past the span (template offsets of 32 and more), so its correction is 0, its words are written back as they were read, and its maximum is loaded again with the value it holds, in step 1 of the next iteration, after peak selection has read the maxima. Records and their order therefore do not change. The two extra write-backs keep port B of the work buffer busy in 12 of the 18 steps of an iteration instead of 10, and a filter write that meets them waits up to two cycles longer. With ``hit_ready`` high the unfolder has finished a window long before the filter ends the next one, so the delay never reaches a port: every run, ``probe2`` and ``probe5`` agree at the ports. It reaches the ports when the hit FIFO holds the unfolder back until it iterates while the filter writes the last words of the next window. In ``probe6`` 2 of the 256 steps differ. In one the next header and its 24 records leave one cycle later, and in the other a ``STATUS`` read sees the filter busy bit one cycle longer (``000c000e`` against ``000c000c``). The specification does not fix either to the cycle, so no check written from it can see this mutant. It stays open. In ``probe5`` every window stops at its first stop test, so iterations in ``test_mode``, where the work buffers return a stale word, were not reached.

On the RTL as it stands the second draw sets ``adc_input.sv:30`` aside by its own rule, without proof, and counts it neither as caught nor as a survivor. In its place it draws ``deconv_filter.sv:354``, which survived the bench before the ``h[31]`` window and is now caught (above). The draw leaves ``clock_gate.sv:10``, ``sram_2p_256x32.sv:23``, ``coef_store.sv:79`` and ``unfolder.sv:267`` as above, and with 26 of 30 it meets the bar of 26.

Not checked
-----------

The bench does not exercise scan shift, ``test_mode`` beyond a core reset and a store write, the 48-bit time base beyond 32 bits (``TIME_HIGH`` is only seen at 0), the copy of the high time bits into ``TIME_HIGH``, the wrap of the 22-bit header time, or unaligned AXI addresses. The exact word on which an enable, a disable or a reset release acts is checked only within the ranges above.

The re-acquire part of the baseline run saw release 1.3's mixed ``CH_BASELINE`` read in one of its twelve rounds, because the mixed value lasts one ``clk_core`` cycle and reads come every 12 cycles. Its other symptom, the first track word's ``b`` with bit 16 still clear, reads the same as a settle word and cannot be told apart by a per-word check. In the ``TIME_LOW`` part, a read that answers SLVERR is skipped without checking that its handshake came before the reset ended, and the hit stream is idle across the seven 10-cycle resets.

Segment maxima that differ in their lowest bits are placed on purpose only in the last argmax group, with segment 29 against segments 30 and 31. A fault in the low bits of the other groups' comparators, or of the second stage that compares the eight group winners, is caught only if some window happens to hold maxima that close.

The specification gives the header time both as the low 22 bits of ``T(t) - min(P, R)`` and as "counted from the older sync" when a ``sync_in`` edge falls in the window. The two differ when the edge falls between the first word and the trigger word. The bench follows the formula, which gives a negative time modulo 2^22 in that case.

Known misses
------------

None on the design as it stands.
