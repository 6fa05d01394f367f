Cutter-WDU plan
===============

Cutter-WDU is the digital back end of the detector digitizer ASIC. It takes two 12-bit samples per channel in each 7.0 ns clk_core cycle from four ADCs, removes each channel's baseline and keeps the last 1.8 us of each channel in a ring buffer. On a trigger it deconvolves a window of 256 samples with the channel's 32-tap Wiener kernel, and a greedy unfolder finds the photoelectrons in the result. You receive one header and up to 24 photoelectron records per window on a 32-bit valid/ready stream. The block is hardened flat as one level, ``cutter_wdu``, in IHP SG13G2 with eight kit SRAMs and about 32,000 cells.

What is seen at the ports and registers is specified in `Cutter-WDU interface <interface.rst>`__, which overrides this page where they differ. This page gives the structure behind it, the cycle budgets, the clocking and the floorplan. The requirement is the *Cutter-WDU partition hand-off sheet*.

Data flow
---------

Samples move from south to north through the die. The ADC bus enters at the south edge and is registered there. The four capture units and the filter sit in the southern logic channel (channel M) between the two rows of ring buffers. The filter writes the deconvolved window into the work buffers, which form the row above the middle channel (channel U), where the unfolder runs. Records leave the unfolder northwards into the hit FIFO and reach the hit stream pins on the west edge of the northern channel (channel N). The register interface, the coefficient store arbiter and the time base also sit in channel N.

Each unit is one module in a file of the same name. The SRAMs, clock gates and reset synchronizers sit behind wrappers.

.. list-table:: Units and cell budgets
   :header-rows: 1
   :widths: 16 22 8 42 12

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (planned)
   * - ADC input stage
     - ``adc_input``
     - clk_core
     - Registers the 96-bit bus, ``trig_in`` and ``sync_in`` at the south pins, then one more stage toward the capture units
     - 300
   * - Capture, x4
     - ``capture_channel``
     - clk_core
     - Baseline tracker with acquire, settle and veto, subtraction to 13-bit signed samples, self-trigger compare
     - 4,800
   * - Trigger control
     - ``trigger_control``
     - clk_core
     - Trigger acceptance, ring write addresses and locks, window queue, window and lost-trigger counters
     - 800
   * - Ring buffer, x4
     - ``ring_buffer``
     - clk_core
     - One 2P 256x32 ring per channel, two samples a word
     - 1,000
   * - Deconvolution filter
     - ``deconv_filter``, ``mac_lane`` x L
     - clk_core
     - L multiply-accumulate lanes of 13-bit sample by 16-bit tap, rounding and saturation to 16 bits
     - 8,000
   * - Work buffers
     - ``work_buffer`` x2
     - clk_core
     - Even and odd 2P 256x32, two 16-bit residual samples a word
     - 600
   * - Unfolder
     - ``unfolder``, ``unfold_lane`` x4, ``peak_select``
     - clk_core
     - Segment maxima, argmax, amplitude-scaled template subtraction, records
     - 9,000
   * - Coefficient store
     - ``coef_store``
     - clk_core
     - 1P 256x32 with kernels and templates, arbitration and write protection
     - 500
   * - Hit FIFO and stream
     - ``hit_fifo``, ``hit_stream``
     - clk_core
     - 2P 256x32 FIFO with a room flag, prefetch and skid stage for ``hit_valid`` and ``hit_ready``
     - 500
   * - Time base
     - ``time_base``
     - clk_core
     - 48-bit word counter, epoch and sync pulse
     - 150
   * - Register interface
     - ``axi_lite_slave``, ``register_file``
     - clk_cfg
     - AXI4-Lite slave, configuration and status, store handshake
     - 3,500
   * - Wrappers
     - ``sram_2p_256x32``, ``sram_1p_256x32``, ``clock_gate``, ``reset_sync``
     - both
     - Kit SRAMs, ``sg13g2_slgcp_1`` clock gates, two-flop reset synchronizers
     - 100

The units add up to about 29,000 cells before scan, clock tree and repair, and to about 32,000 after them. The first synthesis replaces these estimates.

Filter lanes
~~~~~~~~~~~~

The filter lane count L (``FILTER_LANES`` in ``cutter_pkg``) is the main sizing parameter. Each lane is about 900 cells, and each step of L moves the total by that much. The requirement accepts L from 6 to 12 and allows a single-photoelectron window 8,192/L + 18 cycles. The filter takes 32 cycles per block of L outputs and ceil(256/L) blocks per window.

.. list-table:: Window cycles against the allowance
   :header-rows: 1

   * - L
     - Blocks
     - Window cycles
     - Allowance 8,192/L + 18
     - Result
   * - 6
     - 43
     - 1,376
     - 1,383.3
     - meets
   * - 7
     - 37
     - 1,184
     - 1,188.3
     - meets
   * - 8
     - 32
     - 1,024
     - 1,042.0
     - meets
   * - 9
     - 29
     - 928
     - 928.2
     - meets by 0.2 cycle
   * - 10
     - 26
     - 832
     - 837.2
     - meets
   * - 11
     - 24
     - 768
     - 762.7
     - fails
   * - 12
     - 22
     - 704
     - 700.7
     - fails

L is therefore chosen from 6 to 10, and the plan uses 8. At L = 9 the margin is a fraction of a cycle. Avoid 9 if any cycle may be added between windows.

Processing and cycle budgets
----------------------------

Capture
~~~~~~~

Each channel handles both samples of a word in parallel. The baseline is a running mean in fixed point. It is updated only while both samples lie within a veto band around it, and it is held for a hold-off time after a pulse. A mean that starts outside the band would never move into it, so the tracker acquires after a core reset, after the channel is enabled and after the veto has held past a programmable time-out. It loads the mean from the current sample pair and then updates it without the veto for a settling time. Triggers on that channel are ignored until it has settled.

Baseline-subtracted samples are 13-bit signed (-4095 to 4095) and are not clipped. They are kept at 13 bits through the rings and the filter because a 12-bit signed clip would cut off pulses above half the ADC range. The self-trigger compares both samples of a word against the channel's threshold, and the pulse polarity is set per channel.

Rings and windows
~~~~~~~~~~~~~~~~~

A ring is one circular buffer of 256 words. It holds 512 samples, which at 285.7 MS/s is 1.8 us of history. Capture writes one word per cycle at the write pointer through port A, and the filter reads through port B.

A trigger (the channel's self-trigger, or ``trig_in`` for every enabled channel) asks for a window of 128 words that starts a pre-trigger length P (0 to 127 words) before the trigger word. Trigger control counts the unbroken run of written words since the channel was enabled, reset or resumed after a stall, and a window never starts before the oldest word of that run. A window whose pre-trigger was shortened in this way is flagged in its header.

An accepted window locks its 128 words, and up to two windows per channel can be locked at once. Two windows of one channel may overlap. Capture stalls when its next address holds the first word of a locked window. While it is stalled the words are lost, triggers on that channel are counted as lost, and the run of valid words starts again when writing resumes.

A stall inside an incomplete window would join samples from before and after the stall into one window. A trigger is therefore accepted only if none of its words still to be written reaches the first word of another locked window. An accepted window then always completes without a stall. A lock is released when the filter has read the window. Disabling a channel discards its incomplete window and releases that lock, which lets you write the channel's kernel and template again.

The macro has no collision logic. Port B therefore reads only locked words that have already been written through port A, and a read and a write do not meet on one address.

Window queue
~~~~~~~~~~~~

Trigger control keeps a queue of complete windows with their channel, first word, time stamp, sync epoch and trigger source (``window_t`` in ``cutter_pkg``). The queue has eight entries, one for each lock (four channels by two), and cannot overflow. Windows that complete in the same cycle are queued in channel order.

Filter
~~~~~~

The filter is output-stationary. For each block of L outputs it runs 32 cycles. In each cycle one tap is broadcast to all lanes while an L-sample shift register moves one sample older, and each lane accumulates the exact sum of 32 products (34 bits). Samples before the window's first sample are taken as zero, since the pre-trigger samples are baseline.

A block needs L + 31 samples, which is at most floor((L + 31)/2) + 1 ring words (21 at L = 10), read from port B within the block's 32 cycles. Taps come from the coefficient store, one word of two taps every other cycle. One pass over the 16 kernel words takes one block. The tap is registered once per group of four lanes to avoid a flop driving all L lanes.

During the last block of a window the filter prefetches the next window's first samples and its first tap word, so back-to-back windows run with no idle cycle between them. At the end of each block the results are rounded, saturated to 16 bits and moved to an output register, and they are written to the work buffers while the next block runs.

Work buffers
~~~~~~~~~~~~

Output sample n goes to word n/2 of the window, and words alternate between ``u_work_even_buffer`` and ``u_work_odd_buffer``, so one address reads four consecutive samples from the pair. A window takes 64 words in each buffer. The buffers hold four window slots, of which two are used in turn. The filter writes window k+1 while the unfolder works on window k.

Port A is the unfolder's read port. Port B is its write-back port, and the filter writes through port B in the cycles that the unfolder leaves free. The unfolder writes back in cycles 7 to 16 of its 18-cycle iteration, which leaves 8 free write cycles in every 18, at least 6 in any 16 and at least 12 in any 32. The filter produces L outputs per 32-cycle block, which is L/2 words across both buffers (5 at L = 10), so it finds enough free cycles.

Unfolder
~~~~~~~~

For each window the unfolder reads the whole window once in 64 cycles and fills 32 segment maxima of 8 samples each (value and position, held in flops). The channel's template (32 samples of 16 bits, 16 store words in alternate cycles) is loaded into a register bank during the same 64 cycles. Each photoelectron iteration then runs this fixed schedule.

.. list-table:: Unfolder iteration
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 1
     - Argmax of the 32 segment maxima, in two pipeline stages
   * - 2
     - Stop test (amplitude below the residual threshold, or 24 found), span start, previous record written to the hit FIFO
   * - 2 to 11
     - Read of the touched segments, four samples a cycle (up to 5 segments, 10 reads)
   * - 3 to 15
     - Template samples, amplitude products in four lanes, rounding, subtraction from the read data
   * - 7 to 16
     - Write-back through port B
   * - 9 to 17
     - Refresh of the touched segments' maxima, one segment every other cycle

The iteration takes 18 cycles, exactly the specification's limit. A 16-cycle schedule was tried first, but the template select, the 16 by 16 multiply and the maxima refresh each needed 7 to 9 ns in one cycle after placement, so each got its own stage. The next peak cannot be picked before the subtraction has landed. The argmax, the 16 by 16 amplitude multiply and the work-buffer round trip therefore all sit in this loop. The argmax is split over two cycles, and the multiply starts from the template bank while the read is in flight.

A record is held for one iteration and written at the next stop test. Its flags (saturated subtraction, clipped span, last record and the stop reason) are then final. This is how a window with 24 photoelectrons is told from one cut off at 24.

The unfolder's worst time per window is 64 + 24 x 18 + 10 = 506 cycles, where the last 10 cycles cover the final argmax, stop test and record write. Even with the template load added in series (32 cycles, 538 in total), this is less than the filter's 832 cycles at L = 10, so the window rate is set by the filter alone.

Hit FIFO and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

A window gives one header and up to 24 records, 25 words in the 256-word hit FIFO. The unfolder starts a window only when the FIFO has room for 25 records, and so it cannot write to a full FIFO. When the serializer holds ``hit_ready`` low, the FIFO fills, the unfolder waits at the start of its next window and the filter waits for a free work slot. The queue then fills, the rings stall and further triggers are counted as lost. No record is dropped.

Throughput
~~~~~~~~~~

With the filter and unfolder overlapped and the filter's switch-over hidden by the prefetch, a window takes 32 x ceil(256/L) cycles whatever its photoelectron count. At L = 8 that is 1,024 cycles (7.2 us) against the allowed 1,042. Four channels sharing the filter each get about 34 kHz, above the 20 kHz dark rate plus physics given in the requirement (*Size and throughput*).

The testbench measures this as ``FIGURE window_cycles N``, the mean number of cycles between completed windows over at least 16 back-to-back single-photoelectron windows spread over all channels, with ``hit_ready`` held high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``g_ring[0..3].u_ring``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Capture write
     - Filter read
   * - ``u_work_even_buffer``, ``u_work_odd_buffer``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Unfolder read
     - Unfolder write-back, filter write
   * - ``u_hit_fifo``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Unfolder write
     - Stream read
   * - ``u_coef_store``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - Filter taps in even cycles, template load and AXI in odd cycles
     -

All eight macros run on clk_core. In the wrappers the bit masks are tied on, the BIST inputs are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1. In the coefficient store's odd cycles a template load goes before an AXI access. An AXI access waits at most for one template load (16 words in alternate cycles, 32 cycles).

SRAM read path
~~~~~~~~~~~~~~

Each SRAM output is captured in a flop placed at the macro pins with no logic in between. The budget at the slow corner is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 7.00
   * - 2P clock-to-output, 5.32 ns (0.1 ns clock slew, about 10 fF) plus 5% derate
     - 5.59
   * - Setup uncertainty
     - 0.21
   * - Setup of ``sg13g2_sdfrbpq_1`` with a fast data edge
     - about 0.32
   * - Left for the wire to the flop and clock skew
     - about 0.88

Less than 1 ns is left, so no gate fits between the macro and its flop. The 1P macro is faster and is treated in the same way.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the macro's ``DIN`` hold is 1.07 to 1.09 ns at 0.1 to 0.2 ns clock slew, and its ``ADDR`` hold is 0.85 ns. An SRAM clock branch that leaves the tree early loses about 0.18 ns more to the derate on the split. About 400 SRAM inputs are driven by logic (tied pins excluded), and each needs roughly one delay cell (``sg13g2_dlygate4sd3_1``, 16.3 um2). That is about 6,500 um2, well inside the hold-buffer cap derived under Budgets.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - Port ``clk_core``, shared with the ADC sample clock
     - 7.0 ns
     - Everything except the register interface
   * - clk_cfg
     - Port ``clk_cfg``, divided by 2 from clk_core in the clock generator, rising edges aligned with clk_core at the ports
     - 14.0 ns
     - AXI slave and register file

The SDC declares clk_cfg as a clock generated from clk_core, divided by 2, at the ``clk_cfg`` port. Paths between the domains are therefore timed as synchronous paths of 7.0 ns and need no synchronizer. Setup uncertainty is 0.21 ns on both clocks. Hold uncertainty is 0.04 ns, and 0.06 ns after the ECO.

The clk_core trunk enters at the north edge next to the notch corner. It reaches channel U through Row 4's gap and the cross channel, and channel M through the central gaps of Rows 3 and 2. Clock gates (``clock_gate`` instances) gate the filter, the unfolder, the template bank and the register banks.

The tree builder makes each clock's tree with clusters of at most 8 sinks and 50 um across, since the library limits every net to a fanout of 8, and a trunk buffer every 700 um. It gives the SRAM clock pins and the clock gates branches of their own and balances them, and the gated branches, against the free ones with delay buffers. Its cells are ``sg13g2_buf_16`` throughout, which the tree then keeps wherever the load is a long wire: the upper levels, the branch roots, the delay buffers, the clock gates' and SRAMs' leaves. The steps in ``flow/post_cts.tcl`` follow, before timing repair:

- The dummy loads that the tree builder hangs on leaf nets to even out their delays are taken out.
- Each clock port's first buffer, which the repair before the tree places along the port's net, goes beside its pin. The port is timed with an ``sg13g2_buf_4`` driving it, and on the 53% outline that buffer stood under the coefficient store, so the port drove a wire routed round the SRAM and every register arrived 0.2 ns later.
- A leaf buffer more than 100 um from the centre of its sinks goes to its sink nearest its parent. The builder puts a cluster's buffer on the nearest free site when the cluster's centre falls on an SRAM or a blockage, which for the unfolder registers beside the notch was the core's top row.
- A buffer of the tree's last level (``clkbuf_*__f_*``) more than 200 um from the centre of its leaves goes to that centre, so that the long wire from the tree's tap is driven into one buffer input and the leaves get a sharp edge.
- An inner H-tree buffer whose route from its parent to its children runs more than 250 um longer through it goes to the nearest point of the box between its parent and its children's centre. The builder puts each level at the centre of its region, empty rows included, and in a trial of the 53% outline one such buffer stood 450 um off its way and made 60 registers 0.5 ns late.
- Each leaf buffer takes the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose slowest clock pin switches within 0.10 ns at the slow corner (about 65 ps at typical). Eight clock pins and their cluster wire need only an ``sg13g2_buf_4``, which switches 0.04 pJ a cycle inside itself against 0.14 pJ and presents 3.7 fF to its parent against 17 fF. In run 23's layout 1,110 leaves are ``sg13g2_buf_4``, 10 ``sg13g2_buf_8`` and 3 ``sg13g2_buf_16``.
- Each clk_core clock gate with more than 64 clock pins below it gets an ``sg13g2_buf_16`` beside its output. The gate cell (``sg13g2_slgcp_1``) has the drive of a small gate, and the builder puts the gated tree's root in the middle of its registers. In run 22 the filter's lane gate drove its two roots, 200 and 400 um away, in 0.6 ns, so its branch was the latest and the builder padded every other branch to match it, eight stages on the register tree's root alone.
- The builder's delay chains at the top of each branch then lose stages of about 0.1 ns while the mean arrival of their registers stays later than that of the registers which no delay stage serves. In run 23 this took two stages off the register tree's root and one off a gated branch, and lowered the mean register insertion at the tree stage by 0.19 ns against run 22 on the same placement.
- Each clk_core clock gate whose earliest register arrives more than 0.05 ns before the free registers' first percentile gets ``sg13g2_buf_16`` stages at its clock input until it does not, eight at most, and never so many that the branch's latest register comes after the latest free register. The tree builder balances a gated branch against the free ones only coarsely, and the filter's hold and lane gates come out earliest once their outputs are buffered (3 stages and 1 in run 23's layout).
- A register clock pin that the tree left on a long trunk wire (over 0.12 ns of slew at the slow corner, with the slow corner's wire capacitance) gets a buffer beside it, so that its edge meets the 150 ps limit at typical once the wire is routed.
- The clk_core tree, with its gates and SRAM branches, comes out deeper than the small clk_cfg tree, which would leave every clk_cfg to clk_core path short of hold. A chain of ``sg13g2_buf_16`` between the ``clk_cfg`` port and its tree delays clk_cfg until the two clocks' mean register arrivals agree within 50 ps. The chain has the same cells as the tree, so it follows it across corners.
- The delay buffers that serve only SRAM clock pins are taken out until those pins lead the registers' mean arrival by up to 0.5 ns. The early SRAM clock gives the read path its margin and takes 0.5 ns off the 1.3 ns that each SRAM input must hold after the launching register's edge (1.09 ns of ``DIN`` hold, 0.18 ns of derate on the split and 0.04 ns of uncertainty). A branch whose padding also serves registers keeps it.

The tree was planned for power (``runs/``, run 20). In release 1.1 every tree cell was ``sg13g2_buf_16``, and the clock network drew 48.9 mW of the block's 97.6 mW on the workload: 28.3 mW in the 1,117 leaf buffers, 20.9 mW of it inside them, and 3.3 mW in 864 dummy loads. Light leaves and no dummy loads were expected to save about 20 mW, and the longer trunk segments about 2 mW more. Release 1.2's clock network draws 22.2 mW, and the block 70.7 mW.

The skew target for clk_core's registers is 0.85 ns at the slow corner with extracted parasitics. The clock report fails when the skew is over it, when the mean register insertion is over release 1.2's 2.327 ns, or when the SRAM clock pins' lead on the registers' mean is outside 0 to 0.5 ns. Each figure is compared as printed, to 1 ps. Release 1.1's tree, built of ``sg13g2_buf_16`` with a trunk buffer every 300 um, missed the target at 0.905 ns (insertion 1.911 to 2.815 ns). Release 1.2's tree meets it at 0.792 ns (insertion 2.020 to 2.811 ns, mean 2.327 ns), with the SRAM clock pins 0.307 ns ahead of the registers' mean. Run 23's tree, with the large gates buffered, gives 0.719 ns (insertion 1.872 to 2.590 ns, mean 2.160 ns) with a lead of 0.343 ns, and run 25's, with the SRAM pin diodes, 0.731 ns (insertion 1.816 to 2.547 ns, mean 2.103 ns) with a lead of 0.317 ns. Paths between registers far apart on the tree are closed by timing repair, after the tree and again on the routed layout with the sign-off parasitics.

Every estimate from placement on uses the sign-off corners' wire capacitance (``flow/layer_rc.tcl``: 1.12 times nominal at the slow corner, 0.88 at the fast one). A tenth of the longer nets still route to twice their estimate, so a repair stage after detailed routing extracts the layout, repairs slew, load, setup and hold against it, and routes the changed nets again. SRAM outputs that reach more than 150 um from their pins are driven through a buffer at the pin, since an extracted read-data wire can exceed the macro's 64 fF output limit.

Store handshake
~~~~~~~~~~~~~~~

The register file reaches the coefficient store through a four-phase handshake. The clk_cfg side raises ``store_request`` and holds the address and data. The core serves it in a free store cycle, loads the read word and response into clk_core registers and raises ``store_ack``. The clk_cfg side takes the word and lowers its request, and the core then lowers ``store_ack``. Each side holds its level until the other has answered, so a request is seen once whatever the phase of the 2:1 ratio at which either reset was released. Register values that the core uses are clk_cfg flops read directly over the synchronous crossing, and they take effect within two clk_core cycles of the write response.

Resets
~~~~~~

Each reset port passes through a two-flop synchronizer in its own domain that both asserts and releases the internal reset on a clock edge. An assertion between edges would move SRAM address and enable pins inside the macro's hold window (up to 0.85 ns after the edge) and corrupt a stored word, which must survive the reset. For the same reason the flops that drive SRAM address and data pins have no reset, and the flops that drive SRAM enables are cleared synchronously by the synchronized reset, so that the reset reaches every SRAM pin through an ordinary timed path. Clocks must run during reset.

The other flops are cleared asynchronously. A reset that asserts on an edge then reaches ``hit_valid``, the AXI valids and readies, and the clk_cfg register values that clk_core flops read, through the flops' clear-to-Q arcs. OpenSTA leaves these arcs out of every path unless they are enabled, so ``scripts/clear_arc_timing.tcl`` enables them and times every path through a clear pin, setup and hold, at both corners in both modes on each revision's final layout, and fails on a negative slack at an SRAM pin, an output port or a flop of the other domain (``make clear-arc-timing`` and ``make eco-clear-arc-timing``). Paths into flops of the reset's own domain are reported and not judged, since those flops are either held by the same reset or hold no value that the reset defines. The flow repairs the judged paths once after the clock tree, in a session of its own (``flow/reset_repair.tcl``), because the exceptions that leave out the rest name every clear pin and slow every later session that reads them.

The minimum reset lengths and what each reset clears are given in `Cutter-WDU interface <interface.rst>`__ under *Clocks and resets*. While a domain is in reset no port behind it accepts a transfer, and an AXI access to a core resource during a core reset answers SLVERR.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Port budgets
   * - ``func``
     - 0, 0
     - clk_core 7.0 ns, clk_cfg 14.0 ns
     - As in `Cutter-WDU integration notes <integration.rst>`__
   * - ``shift``
     - 1, 1
     - Both ports at 20 MHz (50 ns) from the tester, in phase
     - 20 ns input and output on all ports

Scan
----

All flops are muxed-D scan flops (``sg13g2_sdfrbpq_1``), stitched into eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold clk_core flops and chain 7 holds the clk_cfg flops. No chain crosses a domain. The scan ports are declared in the RTL, where ``scan_out`` is tied low, and the flow stitches the chains.

``scan_en`` is the test enable of the clock gates and opens them during shift. ``test_mode`` bypasses the reset synchronizers to let the resets be driven from their ports. It also holds the SRAM enables low in the wrappers to keep shift away from the arrays.

Floorplan
---------

The figures below are those of ``flow/outline.tcl``, which derives every position from the bounding box.

Outline
~~~~~~~

The outline is an L. With a bounding box of W by H, the northeast notch of 0.3 W by 0.4 H is left to the chip's ADC reference and clock generator. No cells, wires or grid are placed in it. The block is W = 2,180 um by H = 1,832 um, and the notch is 654 by 733 um (x 1,526 to 2,180, y 1,099 to 1,832). Coordinates below are in um from the die's southwest corner and are rounded. Rows stay 5 um inside the die edge and the notch.

Utilization is the standard cells (fill aside) and the macros over the L-shaped core inside the 5 um margins, as the floorplan check counts it. The area follows from release 1.2's routed layout at 53%:

- Macros: seven 2P at 702.8 x 137.0 um (96,267 um2 each) and one 1P at 416.6 x 118.8 um (49,488 um2), 723,355 um2 in all.
- Cells: 1,099,850 um2 in release 1.2's final base layout, with the tree, the repair and the hold buffers in.
- Spare cells: about 11,000 um2 (see *Spare cells* below).
- ECO growth: about 3,600 um2, what release 1.2's ECO added.
- L-shaped core: (723,355 + 1,099,850 + 11,000 + 3,600) / 0.53 = 3,467,500 um2.

The core is the bounding box less the margins and the notch, (W - 10) x (H - 10) - 0.3 W x 0.4 H. The floorplan check holds the placed database to at most 53% and each revision's final database to 53% to the whole percent (52.5% up to but not including 53.5%).

How the width and height were chosen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's box of 2,180 by 1,930 um gave 49.9%. Its final layout (``runs/``, run 21) shows where the room was:

- Channels M and U were dense in their central column between the macros (58 to 61%) and nearly empty at their ends over and under the SRAMs (below 25% density west of x 450 and east of x 1,700 in channel M). Channel N was empty above y 1,750 and west of the hit FIFO's middle. The central gaps of Rows 2 to 4 and the cross channel were the densest parts of the block (54 to 66%).
- At global route the busiest cuts were the Row 4 gap (70% of its vertical capacity) and the cross channel's west mouth (78%), with no gcell over capacity.

A narrower box takes a full-height strip out of the central column, because the SRAMs keep their size and their place at the edges. That strip holds about 940 um2 of cells per um of width, and it narrows the Row 4 gap, whose wire use would reach 78% at 2,124 um and 89% at 2,069 um. A lower box takes full-width strips out of channels M, U and N in the ratio 0.34 : 0.26 : 0.40, which are the emptiest rows in the block, and leaves the gaps and the cross channel as they are. The width therefore stays at 2,180 um, and the height falls to 1,832 um, which gives a 3,993,760 um2 box and a 3,466,384 um2 core.

Channel U was denser than channel M in release 1.2 (44.8% against 37.9%), so the height between Rows 1 and 3 is now shared 300 to 240 rather than 310 to 230. The cross channel keeps 160 um and the macros keep 20 um from the west and east core edges, because the cross channel's mouth and the Row 4 gap are where the wiring is busiest.

Four trials went through global route before this outline was chosen (``runs/``, run 21). At 2,124 by 1,880 um (release 1.2's aspect ratio) and at 2,080 by 1,920 um the tree builder put an inner H-tree buffer into an empty corner, 0.7 ns off the way of its registers, and both routed 1.1 to 1.3% more wire than release 1.2. At 2,180 by 1,832 um the wire grew by 0.5%, and with the two tree steps that it led to (*Clocks, resets and modes*) the tree's skew, insertion and clock power stayed at or under release 1.2's.

Macro rows
~~~~~~~~~~

The SRAMs have all signal pins on one long edge and their power pins on Metal4 verticals. They stay unrotated (R0 or MX) so that the horizontal Metal5 straps cross their power pins. In R0 the pins face south. The 2P macros sit 20 um in from the west and east core edges.

.. list-table::
   :header-rows: 1

   * - Row, from the south
     - y
     - Contents
     - Pins face
   * - Row 1
     - 8 to 145
     - ``g_ring[0].u_ring`` west, ``g_ring[1].u_ring`` east
     - north (MX), channel M
   * - Channel M
     - 145 to 522
     - Capture x4, ring wrappers, filter
     -
   * - Row 2
     - 522 to 659
     - ``g_ring[2].u_ring`` west, ``g_ring[3].u_ring`` east
     - south (R0), channel M
   * - Channel U
     - 659 to 956
     - Unfolder, work buffer wrappers
     -
   * - Row 3
     - 956 to 1,093
     - ``u_work_even_buffer`` west, ``u_work_odd_buffer`` east, below the notch
     - south (R0), channel U
   * - Cross channel
     - 1,093 to 1,255
     - Traffic between Row 3's gap and channel N, west of the notch
     -
   * - Row 4
     - 1,255 to 1,392
     - ``u_hit_fifo`` at the west edge, ``u_coef_store`` at x 1,104 to 1,521, flush with the notch
     - north (MX), channel N
   * - Channel N
     - 1,392 to 1,826
     - Register interface, hit stream, coefficient store arbiter, time base
     -

Macro halos are 40 um where the pins face logic.

Gaps and cross channel
~~~~~~~~~~~~~~~~~~~~~~

No signal can cross a macro row vertically, because the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally. The gaps in the rows carry all nets between channels.

Rows 1 to 3 leave a central gap of 724 um (x 728 to 1,452). The ADC pins sit on the south edge inside Row 1's gap, so the 96-bit bus reaches channel M without crossing a macro. The gaps of Rows 2 and 3 carry the filter's writes to the work buffers. Row 4 leaves a gap of 376 um (x 728 to 1,104) that opens onto Row 3's gap through the cross channel. The cross channel and Row 4's gap carry records, coefficients, configuration and the clock trunk between channels U and N. The cross channel is 162 um tall. At the plan's 109 um, global routing left 85 overflow points at its mouth beside the central gap, where the unfolder's wiring turns north, and at 162 um it routed with none (``runs/``).

At global placement the logic gathers in the central gap and in channel N, and the outer ends of channels M and U stay sparse (``runs/``).

Power grid
~~~~~~~~~~

The grid has Metal1 followpins joined directly to vertical TopMetal1 straps (3.0 um wide, 75.6 um pitch), and horizontal Metal5 straps (2.0 um wide, 20 um pitch) over the SRAMs that join their Metal4 power pins to TopMetal1. The TopMetal1 straps are the block's supply pins. The grid stops at the notch. The core has no Metal5 straps, because next to them pdngen could not place the rails' via stacks up to TopMetal1 (PDN-0179), and a layer parallel to the rails adds little to them.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed in the base so that a later RTL fix can be made in metal only. Each group holds what a small fix in this design needs: one 2-input NAND (``sg13g2_nand2_1``), one 2-input NOR (``sg13g2_nor2_1``), two inverters (``sg13g2_inv_1``), an AND-OR (``sg13g2_a21o_1``), an OR-AND (``sg13g2_o21ai_1``, the kit's only one, inverting), an XOR (``sg13g2_xor2_1``), a 2:1 mux (``sg13g2_mux2_1``), a buffer of drive 4 (``sg13g2_buf_4``) and the core's scan flop with reset (``sg13g2_sdfrbpq_1``). The group's 23 inputs are tied low by three ``sg13g2_tielo`` cells, at most eight inputs each, inside the library's fanout limit. A group is 47.5 um of one row, 180 um2.

The groups are placed after global placement on lines across the block: one line through each macro row's gaps at the row's mid-height, and in each channel one line for every 250 um of its height (two in channel M, one in channel U, one in the cross channel and two in channel N). Along each line the groups are spread evenly about 250 um apart over the rows that the line crosses, and every other line is offset by half a step. On this outline that gives 60 groups and 10,778 um2, about 1% of the cell area, and no row point lies more than 158 um from a group. ``flow/spare_cells.tcl`` prints each group's name and place.

Spare inputs are tied and outputs left open. The gates, ties and tie nets are ``dont_touch``, which stops sizing and removal. Every spare is placed FIXED on a legal site when it is made, because ``dont_touch`` does not stop detailed placement, the tree's legalization or the repairs from moving a cell. The spare flops are left without ``dont_touch``, which would stop the tree builder, and their clock, scan inputs and reset are tied low, so they hold 0 outside every scan chain and every clock tree. The constraint check exempts exactly these flops from its unclocked-register rule, the scan check names them as outside the chains, and a project check on both revisions' final databases fails if a spare was removed, moved or connected.

Layers
~~~~~~

Signals route on Metal2 to Metal5, with Metal1 used for cell pins and followpins. TopMetal1 carries only the grid, and TopMetal2 is left to the chip. The LEF abstract shows the notch free of obstructions.

Fill
~~~~

Density fill is added to each revision's GDS after its final routing, to the kit's global minimums over the block's own area (35% on Activ and Metal1 to Metal5, 25% on TopMetal1), with the L drawn as the block boundary. Device-layer fill goes only between cells, and no fill goes over the SRAMs, into the notch or on TopMetal2. Metal fill keeps 2 um from the wires of nets within 30% of their transition limit, and its effect on timing is bounded by extracting it as grounded wires. The integration notes give the figures.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position
   * - ADC bus (``adc_data[95:0]``)
     - South
     - Row 1's gap, 10 um clear of the macros
   * - Trigger and sync (``trig_in``, ``sync_in``)
     - West
     - Beside channel M
   * - Hit stream (``hit_*``)
     - West
     - Beside channel N
   * - Test (``scan_*``, ``test_mode``)
     - West
     - Beside channel U
   * - AXI4-Lite (``axi_*``)
     - North
     - West of the notch
   * - Clocks and resets
     - North
     - Next to the notch corner

No pins are placed on the notch edges or on the east edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cells
     - About 32,000, set by L at the first synthesis. The limits set a ceiling of 64,000 (twice the estimate), and the size check allows 1.5 times that.
   * - Utilization
     - 53% over the L-shaped core, cells and macros
   * - SRAM read path
     - 5.59 ns derated clock-to-output, setup and 0.21 ns uncertainty in 7.0 ns, about 0.88 ns left for wire and skew
   * - SRAM input hold
     - 1.07 to 1.09 ns (``DIN``) and 0.85 ns (``ADDR``) at the slow corner, plus about 0.18 ns on an early SRAM clock branch
   * - Hold buffers
     - At most 8% of cell area, about 91,000 um2 at the routed 1.14 mm2
   * - IR drop
     - 2% of the supply on VDD and on VSS, shared with the chip's grid
   * - Transition
     - 1.2 ns on all nets, 0.75 ns after the ECO

The level is ``cutter_wdu``, the modes are ``func`` and ``shift``, the clocks are ``clk_core`` and ``clk_cfg``, and the port prefixes are ``adc_``, ``trig_``, ``sync_``, ``hit_``, ``axi_``, ``scan_`` and ``test_``. The locked limits use these names, and they must not change.
