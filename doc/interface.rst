Cutter-WDU interface
====================

Cutter-WDU takes two 12-bit samples per channel per clk_core cycle from four ADCs, removes each channel's baseline, keeps the last 256 words of each channel in a ring, and on a trigger processes a window of 256 samples. The window is deconvolved with the channel's 32-tap kernel, and a greedy unfolder finds the photoelectrons in the result. You receive one header and up to 24 photoelectron records for each window on the hit stream. This page gives everything that is seen at the ports and registers. The Cutter-WDU plan gives the structure behind it.

Ports
-----

All inputs except the clocks, the resets and ``hit_ready``, ``axi_rready`` and ``axi_bready`` are registered at the port. All outputs are driven from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core and ADC sample clock, 7.0 ns
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register clock, clk_core divided by 2, rising edges aligned with clk_core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register interface reset, active low
   * - ``adc_data``
     - in
     - 96
     - clk_core
     - Channel c in bits 24c+23 to 24c. Bits 24c+11 to 24c hold the earlier sample, bits 24c+23 to 24c+12 the later one. Samples are unsigned codes 0 to 4095.
   * - ``trig_in``
     - in
     - 1
     - clk_core
     - Global trigger. A rising edge opens a window on every channel that accepts it.
   * - ``sync_in``
     - in
     - 1
     - clk_core
     - Time sync. A rising edge clears the time base and advances the epoch.
   * - ``hit_data``
     - out
     - 32
     - clk_core
     - Record, valid while ``hit_valid`` is high
   * - ``hit_valid``
     - out
     - 1
     - clk_core
     - Record available
   * - ``hit_ready``
     - in
     - 1
     - clk_core
     - Serializer takes the record in this cycle
   * - ``axi_*``
     - both
     - 106
     - clk_cfg
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - Bypasses the reset synchronizers and holds every SRAM disabled
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - see Scan
     - Scan chains, stitched in the layout. ``scan_out`` is low in the RTL.

A word is the pair of samples of one channel sampled at one clk_core edge. ``trig_in`` and ``sync_in`` belong to the word sampled at the same edge. Every time and index below counts words or samples of the ADC bus, never pipeline cycles, so the latency through the block does not change any result.

Clocks and resets
-----------------

Both clocks run during reset. Each reset port passes through a two-flop synchronizer in its own domain, which asserts and releases the internal reset on a clock edge. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 4 clk_core cycles
     - Capture, baselines, rings' pointers and locks, window queue, filter, unfolder, hit FIFO, hit stream, time base, epoch and every counter
     - Registers, SRAM contents
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - Every register to its default (every channel disabled), the AXI slave
     - Everything in the core, SRAM contents

While ``rst_core_n`` is in effect, ``hit_valid`` is low, and every AXI access to a core resource (the coefficient store and the registers marked *core* below) answers SLVERR. A store access that is waiting when the core reset asserts also answers SLVERR. While ``rst_cfg_n`` is in effect, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and a transaction in progress is dropped without a response. A configuration reset disables every channel, with the effect of a disable described under Windows. A store write that the core has already taken when the configuration reset arrives still completes, and a store access in the first 16 clk_cfg cycles after a configuration reset ends waits until they have passed, so that a late answer to a dropped access is never taken for a new one. A store write refused for its strobes, and a store access during a core reset, answer at once, also in those cycles. The first access after either reset ends is served normally.

After ``rst_core_n`` releases, the first word is the one sampled at the third rising clk_core edge after ``rst_core_n`` goes high. The time base counts from 0 at that word, the epoch is 0, every ring is empty, and each enabled channel acquires its baseline on that word. A ``TIME_LOW`` read before the first word returns 0, with ``TIME_HIGH`` 0. The first word never holds a rising edge of ``trig_in`` or ``sync_in``.

Capture
-------

Each enabled channel handles its two samples per word in parallel. Channels that are disabled write nothing and produce no triggers.

Baseline
~~~~~~~~

The baseline mean ``m`` is a 20-bit unsigned number with 8 fraction bits. The baseline used for subtraction is ``b = min(4095, (m + 128) >> 8)``. For each word with samples ``s0`` and ``s1`` the tracker does exactly one of the following, in this order of precedence.

1. **Acquire** at the first word after the channel is enabled, the first word after a core reset ends while it is enabled, and the word after the one whose advance brings the veto timer to ``64 * timeout`` (when ``timeout`` is not 0): ``m = (s0 + s1) << 7``. The settle counter is loaded with ``16 * settle``, the hold-off counter and veto timer are cleared, and ``b`` for this word is taken from the new ``m``.
2. **Settle** while the settle counter is not 0: update ``m`` (below) and count the settle counter down. The veto band is not checked.
3. **Track** otherwise. The word is in band when ``|s0 - b| <= veto_band`` and ``|s1 - b| <= veto_band``. A word out of band loads the hold-off counter with ``holdoff``. An in-band word with the hold-off counter above 0 counts it down. An in-band word with the counter at 0 updates ``m`` and clears the veto timer. Every track word that does not update ``m`` advances the veto timer by one.

The update is ``m = m + ((((s0 + s1) << 7) - m) >>> mean_shift)``, with the difference taken as a signed number and shifted arithmetically (rounding toward minus infinity). The channel is settled in every track word, and not settled in acquire and settle words. ``b`` is always the value before the word's own update, except in an acquire word.

Subtraction and self-trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample becomes ``d = s - b``, or ``d = b - s`` when ``negative_polarity`` is set. ``d`` is a 13-bit signed number (-4095 to 4095) and is never clipped. A self-trigger fires at a word in which the channel is settled, ``self_trigger_enable`` is set, and a sample rises to the threshold: ``(d0 >= threshold and p1 < threshold) or (d1 >= threshold and d0 < threshold)``, where ``p1`` is ``d1`` of the channel's previous word. The comparison is signed.

A rising edge of ``trig_in`` (high in this word, low in the previous one) is a trigger at that word for every channel that is enabled, settled and has ``trig_in_enable`` set. A self-trigger and ``trig_in`` in the same word of one channel count as one trigger, with source self-trigger. Triggers on a channel that is disabled or not settled are ignored and not counted.

Baseline tracking and trigger detection run on every word of an enabled channel, also while its ring is stalled.

Rings and windows
-----------------

Each channel's ring holds 256 words. The channel writes one word per word time at its write address, which then advances by one modulo 256. A ring word holds ``d0`` in bits 12 to 0 and ``d1`` in bits 28 to 16, each as 13-bit two's complement, and zeros elsewhere.

Windows
~~~~~~~

A window is 128 consecutive ring words (256 samples). A trigger at word ``t`` with pre-trigger length ``P`` asks for the window that starts ``P`` words before ``t``. The valid run ``R`` is the number of words that the channel wrote without a break immediately before ``t``. A run starts again at enable, at the end of a core reset and at the first word written after a stall. The window's first word is ``f = t - min(P, R)``, and the window is *shortened* when ``R < P``.

A channel locks at most two windows at once. A trigger is accepted when all of the following hold, and is otherwise counted as lost in ``CH_LOST``:

- word ``t`` is written (the ring is not stalled in that word),
- fewer than two windows of the channel are locked,
- none of the ``127 - min(P, R)`` words still to be written after ``t`` for this window holds the first word of another locked window of the channel.

An accepted window locks its 128 words at once. It is *complete* when its last word ``f + 127`` has been written, and it then joins the window queue. The lock is released once the filter has read the window. This happens at a word between the window's completion and the word sampled when its header first appears on ``hit_data``. Which word is free. The ring *stalls* at a word whose write address holds the first word of a locked window. A stalled word is not written, and the valid run ends. The third rule above means that a window once accepted is always completed without a stall, so its 128 words are consecutive samples.

Two accepted windows of one channel may overlap (pile-up within one window length), and then share ring words.

Disabling a channel (by ``CH_CONTROL`` or a configuration reset) discards a window that is not complete yet and releases its lock. Windows already complete are processed normally.

Window queue
~~~~~~~~~~~~

Complete windows are processed in the order in which they completed. Windows that complete in the same word are taken in channel order, channel 0 first. Two windows of one channel complete in the same word only when both start at the beginning of a short run, and the older trigger is then taken first. The queue holds every locked window, eight at most, and never overflows. ``CH_WINDOWS`` counts windows of the channel that completed.

Time base
~~~~~~~~~

The time base ``T`` is a 48-bit count of words. A rising edge of ``sync_in`` in word ``w`` sets ``T(w) = 0`` and advances the 3-bit epoch, so that ``epoch(w)`` is the new value. Otherwise ``T`` advances by one each word.

A window's header carries ``epoch(t)`` and the low 22 bits of ``T(t) - min(P, R)``, the time of its first word. The header's sync flag is set when a ``sync_in`` rising edge falls in any of the window's 128 words. When that edge falls between the first word and the trigger word, the formula gives a time before the new sync, so the field wraps below zero modulo 2^22.

Deconvolution filter
--------------------

The window's samples are ``x[i]`` for ``i`` from 0 to 255, with ``x[2j]`` and ``x[2j+1]`` the samples ``d0`` and ``d1`` of word ``f + j``. Samples before the window are taken as 0. With the channel's kernel taps ``h[k]`` (16-bit two's complement, ``k`` from 0 to 31) and output shift ``S`` from ``CH_UNFOLD``, the deconvolved sample is

.. code-block:: none

   acc[n] = sum over k = 0..31 of h[k] * x[n - k]        (exact)
   y[n]   = sat16((acc[n] + (S > 0 ? 2^(S-1) : 0)) >>> S)

for ``n`` from 0 to 255, where ``>>>`` is an arithmetic shift and ``sat16`` clamps to -32768 to 32767.

Unfolder
--------

The unfolder starts from the residual ``r[n] = y[n]``, the channel's template ``tmpl[k]`` (16-bit two's complement, Q15, ``k`` from 0 to 31), its template peak index ``D`` and its residual threshold ``R_th`` (both from ``CH_UNFOLD``). It runs the following loop, in which at most one record is held back.

.. code-block:: none

   count = 0
   loop
     A = max of r[n] over n = 0..255, m = the lowest n at which r[n] = A
     if A < R_th or count = 24
       if a record is held: set its last flag, set its limit flag when count = 24
       and A >= R_th, and write it
       stop
     if a record is held: write it
     for k = 0..31 with 0 <= m - D + k <= 255
       q = (A * tmpl[k] + 2^14) >>> 15
       r[m - D + k] = sat16(r[m - D + k] - q), noting any clamp
     hold the record (index m, amplitude A, clipped when m - D < 0 or
     m - D + 31 > 255, saturated when a clamp occurred)
     count = count + 1

A window with exactly 24 photoelectrons above threshold therefore ends with a last record whose limit flag is clear, and a window that still has a residual peak at or above ``R_th`` after 24 records ends with the limit flag set. Each iteration takes at most 18 clk_core cycles.

Hit records
-----------

Each window gives one header, written when the unfolder starts the window, followed by its photoelectron records in the order found. A window with no photoelectron gives the header alone. Records of one window always precede the header of the next.

.. list-table:: Header record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - Type, ``2'b10``
   * - 29:28
     - Channel
   * - 27
     - Source: 1 for ``trig_in``, 0 for a self-trigger
   * - 26
     - Shortened pre-trigger
   * - 25
     - Sync in the window's span
   * - 24:22
     - Epoch at the trigger word
   * - 21:0
     - Time of the window's first word, low 22 bits, in words

.. list-table:: Photoelectron record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - Type, ``2'b01``
   * - 29:28
     - Channel
   * - 27:20
     - Sample index ``m`` in the window, 0 to 255
   * - 19:4
     - Amplitude ``A`` (charge), 16-bit two's complement
   * - 3
     - Last record of the window
   * - 2
     - Limit: 24 records found and a peak at or above threshold remained
   * - 1
     - Clipped: the template span reached past the window's edge
   * - 0
     - Saturated: the subtraction clamped a residual sample

Hit stream
~~~~~~~~~~

``hit_data`` and ``hit_valid`` follow the usual valid/ready rules: a record transfers in each cycle in which both ``hit_valid`` and ``hit_ready`` are high, and ``hit_data`` holds while ``hit_valid`` is high and ``hit_ready`` low. ``hit_valid`` never falls without a transfer, except by a core reset.

Records pass through a 256-word FIFO. The unfolder starts a window only when the FIFO has room for 25 records, so it never writes to a full FIFO. When the serializer holds ``hit_ready`` low, the FIFO fills, the unfolder waits at the start of its next window, the filter waits for a free work slot, the queue fills, the rings stall and further triggers are counted as lost. No record is ever dropped.

Throughput
~~~~~~~~~~

The filter handles one window in ``32 * ceil(256 / L)`` clk_core cycles, with ``L`` filter lanes (``FILTER_LANES``, reported in ``ID``), and starts the next queued window with no idle cycle. The unfolder of a window overlaps the filter of the next. With windows always queued and ``hit_ready`` high, one window completes every ``32 * ceil(256 / L)`` cycles (1,024 at ``L = 8``), against the specification's limit of ``8192 / L + 18`` cycles for a single-photoelectron window.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address. Registers are 32 bits wide, and writes honour ``axi_wstrb`` byte by byte. Address bits 1 and 0 are ignored, so every access is taken as aligned to its 32-bit word. Reserved bits read 0 and ignore writes. Writes to read-only registers are ignored and answer OKAY. Addresses that hold no register answer DECERR (``2'b11``) and read 0. Registers marked *core* are core resources. A read of a core register gives its value after one word sampled between eight clk_core edges before the read handshake and the read response.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 31:16 ``0x5744``, 15:8 revision ``0x01``, 7:0 ``FILTER_LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 0 core in reset, 1 filter busy, 2 unfolder busy, 3 hit FIFO empty, 12:4 hit FIFO level (0 to 256), 19:16 windows in flight per channel. Bits 3 and 12:4 count the records in the FIFO's memory. Up to two more can wait at ``hit_data``. Bits other than 0 read 0 during a core reset.
   * - 0x008
     - ``EPOCH``
     - RO, core
     - 2:0 current epoch
   * - 0x00C
     - ``TIME_LOW``
     - RO, core
     - Time base bits 31:0. A read also copies bits 47:32 into ``TIME_HIGH``.
   * - 0x010
     - ``TIME_HIGH``
     - RO
     - 15:0 time base bits 47:32 as of the last ``TIME_LOW`` read
   * - 0x014
     - ``RECORDS``
     - RO, core
     - Records written to the hit FIFO, headers included, modulo 2^32

Each channel ``c`` has eight registers at ``0x100 + 0x20 * c``.

.. list-table:: Channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits (default)
   * - 0x00
     - ``CH_CONTROL``
     - RW
     - 0 ``enable`` (0), 1 ``self_trigger_enable`` (0), 2 ``trig_in_enable`` (0), 3 ``negative_polarity`` (0)
   * - 0x04
     - ``CH_TRIGGER``
     - RW
     - 11:0 ``threshold``, unsigned (100), 22:16 pre-trigger ``P`` in words (32)
   * - 0x08
     - ``CH_BASELINE_CFG``
     - RW
     - 3:0 ``mean_shift`` (4), 15:8 ``holdoff`` in words (16), 27:16 ``veto_band`` (20)
   * - 0x0C
     - ``CH_TIMING``
     - RW
     - 7:0 ``settle`` in units of 16 words (8), 15:8 ``timeout`` in units of 64 words, 0 for none (16)
   * - 0x10
     - ``CH_UNFOLD``
     - RW
     - 14:0 residual threshold ``R_th`` (256), 20:16 template peak index ``D`` (4), 27:24 output shift ``S`` (12)
   * - 0x14
     - ``CH_BASELINE``
     - RO, core
     - 11:0 current ``b``, 16 settled
   * - 0x18
     - ``CH_WINDOWS``
     - RO, core
     - Windows completed, modulo 2^32
   * - 0x1C
     - ``CH_LOST``
     - RO, core
     - Triggers lost, modulo 2^32

A write to a channel register acts from one word sampled between two clk_core edges before its write handshake and the edge at which ``axi_bvalid`` rises. Which word is free, and it can differ between the fields of one write. A configuration reset returns ``CH_UNFOLD`` to its defaults, and windows still in flight use the defaults from then on. Change ``CH_TRIGGER``, ``CH_BASELINE_CFG`` and ``CH_TIMING`` only while the channel is disabled if you need exact results, and ``CH_UNFOLD`` only while the channel has no window in flight. When ``P`` is raised while the channel is enabled, ``R`` counts on from the old ``P``, so the windows of triggers in the following words can be shortened.

Coefficient store
-----------------

The store holds 256 words at byte addresses 0x400 to 0x7FC (word ``w`` at ``0x400 + 4w``). Channel ``c`` owns words ``64c`` to ``64c + 63``.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - ``64c + j``, j = 0 to 15
     - Kernel taps ``h[2j]`` in bits 15:0 and ``h[2j+1]`` in bits 31:16
   * - ``64c + 16 + j``, j = 0 to 15
     - Template ``tmpl[2j]`` in bits 15:0 and ``tmpl[2j+1]`` in bits 31:16
   * - ``64c + 32`` to ``64c + 63``
     - Free for software, not used by the datapath

Store accesses follow these rules:

- Only full-word writes are taken. A write with ``axi_wstrb`` other than ``4'hF`` answers SLVERR and changes nothing.
- A write to a kernel or template word of a channel that is enabled, or has a window in flight (locked, queued, in the filter or in the unfolder), answers SLVERR and changes nothing. Words 32 to 63 of a channel can be written at any time. A window leaves flight when the unfolder stops on it, at the latest 24 clk_core cycles after its last record, or 120 cycles after a header without records, first appears on ``hit_data``. ``STATUS`` bits 19:16 show it.
- Reads are allowed at any time and return the stored word, also while the filter and unfolder use the store.
- Every store access answers within 32 clk_core cycles after the core takes it. The store's cycles alternate between the filter's tap reads and the other users. In the other users' cycles a template load for the unfolder goes before an AXI access, except that an AXI access that has waited 24 cycles goes next, so that the bound holds while a 16-word template load is under way.
- During a core reset every store access answers SLVERR.

The contents survive both resets and are undefined after power-up.

AXI transactions
----------------

The slave serves one transaction at a time. It takes a write when both the address and the data channel are valid, and raises ``axi_awready`` and ``axi_wready`` together for one cycle. A write counts as waiting as soon as either of its channels is valid. When a write and a read are both waiting, the write is served first, so a read that arrives with or after a write to the same address returns the new value. ``axi_bresp`` and ``axi_rresp`` are OKAY (``2'b00``), SLVERR (``2'b10``) or DECERR (``2'b11``). A read that answers SLVERR returns ``axi_rdata`` 0, as one that answers DECERR does. A response is removed in the cycle after ``axi_bready`` or ``axi_rready`` is seen high with it, because these two inputs act on the response registers directly.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz in phase. Every flip-flop is a muxed-D scan flop on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold clk_core flops, chain 7 the clk_cfg flops. ``scan_en`` forces every clock gate open. ``test_mode`` drives the internal resets from the reset ports and holds every SRAM disabled. A store access made while ``test_mode`` is high still answers, but the store's SRAM is neither written nor read, so the stored words keep their values and the read data is undefined.
