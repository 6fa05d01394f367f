Cutter-WDU integration notes
============================

Cutter-WDU is the whole digital back end of the digitizer ASIC. It takes the 96-bit bus of the four ADCs at its south edge, sends photoelectron records to the chip's serializer on a 32-bit valid/ready stream and is configured over AXI4-Lite. It is a hard block, ``cutter_wdu``, in IHP SG13G2, with clk_core at 7.0 ns and clk_cfg at 14.0 ns.

Two revisions are delivered. The base revision goes into the engineering run, and the ECO revision, which meets tighter hold and transition targets, goes into the production stepping. The outline, pins, macros and clock tree are frozen for the ECO, so the chip floorplan is the same for both.

The ports and registers are specified in `Cutter-WDU interface <interface.rst>`__, and the structure and floorplan in `Cutter-WDU plan <plan.rst>`__.

Views
-----

``make views`` builds the base revision's views into ``build/views/base``, and ``make views VIEW_REVISION=eco`` the ECO revision's into ``build/views/eco``, after ``make signoff`` (or ``make final`` and ``make eco``) has built the layouts. Each Liberty model is written in an OpenROAD session that loads only its own corner, with that corner's parasitics, and reads the mode's constraints without their input driving cells and without the clock source latency, which the chip level times itself. The parasitics are those of the sign-off corners: the routed layout extracted with the platform's rules and scaled to 1.12 times the capacitance at the slow corner and 0.88 times at the fast one.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS (``cutter_wdu.gds``)
     - Full layout of the block, with its density fill and the L drawn as its boundary
   * - LEF (``cutter_wdu.lef``)
     - Abstract with the bounding box as its size, signal pins, TopMetal1 supply pins, and obstructions on every routing layer over the L only. The notch is free of obstructions.
   * - Liberty (``cutter_wdu_slow.lib``, ``cutter_wdu_fast.lib``)
     - Timing models of the block's ports in the ``func`` mode, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C)
   * - Netlist (``cutter_wdu.v``)
     - Gate-level Verilog with scan chains stitched
   * - SPEF (``cutter_wdu_slow.spef``, ``cutter_wdu_fast.spef``)
     - Parasitics of the routed block at each corner
   * - SDC (``cutter_wdu_func.sdc``, ``cutter_wdu_shift.sdc``)
     - The block's constraints for each mode, as read after the tree and written out flat. The ECO revision's carry its 0.06 ns hold uncertainty and 0.75 ns transition limit.

What was checked on them: the GDS is the filled one that the sign-off command passed through DRC (the kit deck's main rules) and LVS. The kit's density rules are judged at chip level, where the layout is complete (Fill and density below); the project's final layout check holds the block's own part of them. The netlist is the final layout's, which the sign-off command proved equivalent to the synthesized netlist and simulated with the testbench. The SPEF comes from the flow's extraction with sign-off's corner factors, and the flow's routed timing on it agreed with sign-off's within 1 ps of setup and hold slack (release 1.0, base revision). The LEF's obstructions were cut to the L by the script that writes it, which fails if it finds no full-box obstruction to cut. The Liberty models were not simulated or compared against flat timing of the block.

Outline and pins
----------------

The outline is an L. The northeast notch, 30% of the width by 40% of the height, is left for the ADC reference and clock generator. The block places no cells, wires or grid in it. Since release 1.3 the block's bounding box is 2,180 by 1,832 um (3,993,760 um2), with the origin at its southwest corner, and the notch is 654 by 732.8 um, from x 1,526.0 to 2,180.0 and y 1,099.2 to 1,832.0. The L's vertices are (0, 0), (2,180, 0), (2,180, 1,099.2), (1,526, 1,099.2), (1,526, 1,832) and (0, 1,832). The rows lie 5 um inside the die edges and the notch edges. Release 1.2's bounding box was 2,180 by 1,930 um with a 654 by 772 um notch, so the chip floorplan must take the block 98 um lower and the notch 39.2 um lower. The LEF of the delivered revision gives the final size.

The signal pins lie on Metal2 on the south and north edges and on Metal3 on the west edge. The positions are pin centres in the block's coordinates, from release 1.3's final layout (``runs/``, run 21).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position
     - Pin centres (um)
   * - ADC bus (``adc_data[95:0]``)
     - South
     - Central gap between the two ring buffers of the bottom row
     - x 771.4 to 1,441.4
   * - Trigger and sync (``trig_in``, ``sync_in``)
     - West
     - Lower part, beside the capture logic
     - y 228.9 (``trig_in``) and 382.6 (``sync_in``)
   * - Hit stream (``hit_data``, ``hit_valid``, ``hit_ready``)
     - West
     - Upper part, beside the north channel
     - y 1,478.0 to 1,577.9
   * - Test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - West
     - Middle, beside the unfolder channel
     - y 659.0 to 664.9 (``scan_out``) and 948.8 to 956.3 (the rest)
   * - AXI4-Lite (``axi_*``)
     - North
     - West of the notch
     - x 881.8 to 1,460.6
   * - Clocks and resets
     - North
     - Next to the notch corner
     - x 1,471.2 (``rst_core_n``), 1,472.2 (``rst_cfg_n``), 1,511.5 (``clk_cfg``), 1,515.4 (``clk_core``)

No pins are placed on the notch edges or on the east edge.

ADC bus
~~~~~~~

The four ADCs abut the south edge. Their bus enters through the central gap of the bottom SRAM row and is registered next to the pins. Channel c uses bits 24c+23 to 24c, with the earlier sample in the low 12 bits. The ADCs are clocked by clk_core, and their data must arrive within the input delay given under Port timing.

Power
-----

The block's supply pins (VDD and VSS) are its vertical TopMetal1 straps. Inside the block the grid runs down through horizontal Metal5 straps to Metal1 followpins, and it stops at the notch. The block draws no TopMetal2.

TopMetal2 belongs to the chip. You must connect the chip's TopMetal2 straps to the block's TopMetal1 pins. Where a TopMetal2 line is wider than 5 um and runs side by side with another for more than 50 um, keep them 5 um apart (the kit's TM2.bR). This applies to the chip's straps and rings over the block too.

IR drop
~~~~~~~

The static IR drop limit is 2% of the supply on each rail. The block's drop from its pins and the chip's drop to those pins add, so the 2% is shared between the block and the chip's grid. The routed block of run 25 (``runs/``) dropped 0.15% (1.85 mV) on VSS and 0.10% (1.15 mV) on VDD on the workload, with its TopMetal1 pins taken as ideal sources, and the chip's grid may use what remains of the 2%.

Fill and density
----------------

The delivered GDS is filled to the kit's density rules over the block's own area. Fill is added to the GDS after the final routing of each revision, on the kit's filler layers (datatype 22), and the database, the LEF and the netlist have none. The block boundary is drawn on the kit's prBoundary layer as the L, so that the density rules count the block's own area and not the notch.

The kit's density rules are judged where the layout is complete, at chip level. The block is a partition: its GDS leaves the notch to the ADC reference and clock generator and TopMetal2 to the chip's straps, so a density window that reaches into either is completed by the chip's layout, not by the block. The sign-off configurations of both revisions therefore run the kit deck's main rules on the filled GDS, which hold the fill, and leave the density rules off. The project's final layout check (``scripts/check_final_layout.py``) holds, on both revisions, each filled layer's global density over the block's area and its density over the block's part of every 800 um window, against the kit's values. The kit deck's density rules are still run on both filled layouts (``signoff/cutter_wdu_drc_full.toml``), as the record of what the chip completes: TopMetal2's global density (TM2.c) and, in the windows that reach into the notch, Activ (AFil.g2) and Metal1 to Metal5 (M*Fil.h).

- Activ and GatPoly fill lies only between cells, never over a cell outline, and keeps the kit's spacing to every device layer, the wells and the cells.
- Metal1 to Metal5 fill keeps 0.42 um from the block's own metal on its layer. Around the wires of nets whose pins come within 30% of the transition limit without fill, of nets that reach an output port, of nets into an SRAM input and of nets on the worst path to each endpoint with less than 0.3 ns of setup slack at the slow corner, it keeps 2 um away on their layer and on the layers above and below.
- TopMetal1 fill lies between the supply straps, 3 um from them.
- No fill lies over an SRAM, in the notch, or on TopMetal2.

.. list-table:: Density over the block's area (3,514,509 um2), base revision, from the fill stage and the project's final layout check in run 25
   :header-rows: 1

   * - Layer
     - Drawn
     - With fill
     - Kit's global limits
   * - Activ
     - 30.3%
     - 36.69%
     - 35 to 55%
   * - GatPoly
     - 17.7%
     - 17.69%
     - at least 15%
   * - Metal1
     - 25.3%
     - 43.98%
     - 35 to 60%
   * - Metal2
     - 14.2%
     - 37.77%
     - 35 to 60%
   * - Metal3
     - 16.9%
     - 39.27%
     - 35 to 60%
   * - Metal4
     - 12.8%
     - 44.52%
     - 35 to 60%
   * - Metal5
     - 7.6%
     - 44.32%
     - 35 to 60%
   * - TopMetal1
     - 7.9%
     - 29.55%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%

In every 800 um window of the deck's grid the fill covers at least 34.7% (Activ) and 27.6% (Metal1 to Metal5) of the block's part of the window, against the kit's 25%. The ECO revision keeps 2 um clear around more nets, because its transition limit is 0.75 ns: over the block's area it has Activ 36.71%, Metal1 to Metal5 37.04 to 43.80% and TopMetal1 28.27%, and its lowest windows are at 34.7% (Activ) and 26.4% (Metal2). On release 1.3's outline four windows reach far enough into the notch to fail the kit deck's window rules whatever the block holds, those at x 1,200 and 1,380 um and y 800 and 1,032 um: to reach 25% of a full window from its own part, the block would need 39.7%, 51.2% and 54.7% of its area in three of them and 99.5% in the corner one.

What the chip's fill must do:

- Add nothing inside the block's L outline on Activ, GatPoly, Metal1 to Metal5 or TopMetal1. The block is already filled there, and its timing was measured with that fill.
- Fill the notch, which the block leaves empty. The kit deck's 800 um windows that reach into the notch count it as empty when the block is checked alone, so they reach their 25% only with the chip's own layout in the notch.
- Bring TopMetal2 over the block to the kit's 25% with the chip's straps and fill. TopMetal2 over the block is free for them, subject to TM2.bR as given under Power.

The sign-off parasitics do not contain the fill, because the extractor reads the database. Its effect was bounded by extracting the block again with every metal fill shape added to the database as a grounded wire, which couples more than the floating fill does, and timing both modes at both corners with those parasitics. Setup, hold and transition stay met at both corners in both revisions, as the following table shows for the ``func`` mode (run 25). The fill keeps clear of the nets on the tightest setup paths for this reason: without that, the base's two worst paths reached -0.040 and -0.005 ns with grounded fill.

.. list-table:: Timing without fill and with grounded fill, ``func`` mode
   :header-rows: 1

   * - Revision and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Transition misses
   * - Base, slow
     - +0.055 / +0.001
     - +0.091 / +0.118
     - 0 / 0
   * - Base, fast
     - +2.463 / +2.453
     - +0.069 / +0.065
     - 0 / 0
   * - ECO, slow
     - +0.321 / +0.261
     - +0.078 / +0.122
     - 0 / 0
   * - ECO, fast
     - +2.461 / +2.455
     - +0.034 / +0.043
     - 0 / 0

The figures are the flow's routed timing. Without fill it reads fast-corner hold 3 ps above sign-off's on the base revision (+0.066 ns) and 13 ps below it on the ECO revision (+0.047 ns), and setup within 1 ps. The base's setup margin with grounded fill is +0.001 ns. The chip's timing should use the block's views (without fill) with this margin in mind, or extract the filled block itself.

Antennas
--------

The kit's antenna rule holds the metal joined to a gate to 200 times the gate's area, summed from Metal1 up, and counts a diode or a driver's diffusion only from the metal layer that joins it to the gate. An SRAM input's gates and part of its wire lie inside the macro, and neither the flow's antenna checker nor the kit's antenna deck as it stands counts a late-joined driver this way, so the block protects every SRAM pin itself:

- Each SRAM input has an ``sg13g2_antennanp`` of its own, placed in the first row below the macro's pin halo, unless it is tied. A tied input's tie cell stands in the same rows, within 90 um of the pin, and its output diffusion protects the pin in the same way.
- Each cell input on a net that an SRAM output drives has an ``sg13g2_antennanp`` beside it.

In run 25 the base revision holds 648 of these diodes (3,527 um2) and the ECO revision 684, beside the 157 and 185 that the router's antenna repair placed. Some of them are a second diode on a net whose first one the legalizer put more than 15 um from its gate (10 in the base, 36 more in the ECO revision; ``runs/``, run 25). The project's antenna check (``make check-antennas``, ``make eco-check-antennas``) runs the kit's antenna deck on each filled GDS in this stricter reading, with the SRAMs' own gates and metal, and reads the deck's report. In run 25 no gate of the base revision is over the limit of 200, and in the ECO revision only the two gates of one ``sg13g2_mux2_1`` input, at 200.6 on Metal3, a net without an SRAM pin; ratios up to 220 stand in this reading.

The chip's wiring to the block's ports joins the gates of the block's port buffers, so those nets' antenna ratios are judged at chip level.

Clocks
------

clk_core is shared with the ADC sample clock. clk_cfg is clk_core divided by 2 in the chip's clock generator, and its rising edges must be aligned with those of clk_core at the block's ports. The block's SDC declares clk_cfg as a clock generated from clk_core at the ``clk_cfg`` port, and paths between the two domains are timed as synchronous 7.0 ns paths without synchronizers. Skew between the two clock ports at chip level shortens these paths and must be included in the chip's timing. Inside the block the two trees are balanced. The clock generator drives the block's clock insertion. At run 25's sign-off the mean clock arrival at the port registers was as follows, for both revisions, whose trees are the same (``runs/``, run 25; the sign-off command's port skew check at each corner in the ``func`` mode).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Typical corner
     - Fast corner
   * - clk_core
     - 2.00 ns
     - 1.32 ns
     - 0.93 ns
   * - clk_cfg
     - 2.04 ns
     - 1.34 ns
     - 0.94 ns

Every port register lies within 0.30 ns of its clock's mean at the slow corner, 0.22 ns at typical and 0.16 ns at fast. Over all clk_core registers the insertion at the slow corner is 1.82 to 2.55 ns (mean 2.10 ns, the clock report's figure with the flow's extraction), and the SRAM clock pins are at 1.65 to 1.97 ns. Release 1.3's tree had 2.12, 1.40 and 0.99 ns at the clk_core port registers and 2.04, 1.34 and 0.94 ns at the clk_cfg ones, so the chip's clock generator sees up to 0.12 ns less insertion on clk_core and the same on clk_cfg. The two clocks' port registers differ by 0.04 ns at the slow corner, which the block's timing of the paths between them includes.

The AXI ports are timed on clk_cfg. You must drive and sample them with clk_cfg, or with a clock in phase with it at the ports.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and can be asserted and released asynchronously. Each is sampled by a two-flop synchronizer in its own domain, and the path from the pin to the synchronizer is bounded at 7.0 ns. Hold ``rst_core_n`` low for at least 4 clk_core cycles and ``rst_cfg_n`` for at least 4 clk_cfg cycles. Both clocks must run during reset, because the synchronizers need clock edges to assert the internal reset.

While a domain is in reset, no port behind it accepts a transfer. ``hit_valid`` stays low during a core reset, and the AXI ready signals stay low during a configuration reset. SRAM contents survive both resets. The effect of each reset alone is described in `Cutter-WDU interface <interface.rst>`__ under *Clocks and resets*.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers. Minimum input and output delays are 0. The block is timed with ``sg13g2_buf_4`` drivers on its inputs and 10 fF loads on its outputs. Setup uncertainty (0.21 ns) comes out of the block's part.

.. list-table:: Port timing in ``func`` mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Left to the block (ns)
   * - ``adc_data[95:0]``
     - clk_core
     - 2.45
     -
     - 4.55
   * - ``trig_in``, ``sync_in``
     - clk_core
     - 3.5
     -
     - 3.5
   * - ``hit_data[31:0]``, ``hit_valid``
     - clk_core
     -
     - 3.15
     - 3.85
   * - ``hit_ready``
     - clk_core
     - 3.15
     -
     - 3.85
   * - ``axi_*`` inputs and outputs
     - clk_cfg
     - 7.7
     - 7.7
     - 6.3

All inputs are registered at the port except the clocks, the resets, ``hit_ready``, ``axi_rready`` and ``axi_bready``. ``hit_ready`` drives the enable of the skid stage next to its pin. ``axi_rready`` and ``axi_bready`` act directly on the response registers, which is well within their 6.3 ns. All outputs are driven from registers.

In ``shift`` mode all ports have 20 ns of input and output delay in a 50 ns cycle.

Spare cells
-----------

Release 1.3's base holds 60 groups of spare cells for a later metal-only fix; the ECO revision leaves them unconnected and where they are. Each group ``spare_gNN`` is 47.52 um of one cell row, and its cells stand in this order from the west: ``spare_gNN_nand2`` (``sg13g2_nand2_1``), ``_nor2`` (``sg13g2_nor2_1``), ``_inv_0`` and ``_inv_1`` (``sg13g2_inv_1``), ``_ao21`` (``sg13g2_a21o_1``), ``_oai21`` (``sg13g2_o21ai_1``), ``_xor2`` (``sg13g2_xor2_1``), ``_mux2`` (``sg13g2_mux2_1``), ``_buf4`` (``sg13g2_buf_4``), ``_flop`` (``sg13g2_sdfrbpq_1``), and three ``sg13g2_tielo`` cells ``_tie_0`` to ``_tie_2``. The group's 23 inputs, the flop's clock, reset, scan input and scan enable among them, are tied low on the nets ``spare_gNN_low_0`` to ``_low_2``, at most eight inputs a tie. Every output is open. All spares are placed FIXED, and the gates, ties and tie nets carry ``dont_touch``; the flops are outside every scan chain and every clock tree. To use a spare, cut its inputs from the tie net and route the fix to them in metal.

The groups' lower left corners, from release 1.3's placement (the global placement log, ``Spares:`` lines, ``runs/``, run 21), by the line that each set of groups lies on:

.. list-table::
   :header-rows: 1

   * - Groups
     - Line
     - y (um)
     - x (um)
   * - 00 to 02
     - Row 1's gap
     - 75.60
     - 831.84, 1,066.56, 1,300.80
   * - 03 to 12
     - Channel M, south line
     - 257.04
     - 5.28, 222.24, 463.20, 704.64, 945.60, 1,186.56, 1,427.52, 1,668.96, 1,909.92, 2,127.36
   * - 13 to 21
     - Channel M, north line
     - 408.24
     - 101.76, 342.72, 584.16, 825.12, 1,066.08, 1,307.04, 1,548.00, 1,789.44, 2,030.40
   * - 22 to 25
     - Row 2's gap
     - 589.68
     - 738.72, 948.96, 1,183.68, 1,394.40
   * - 26 to 34
     - Channel U
     - 793.80
     - 101.76, 342.72, 584.16, 825.12, 1,066.08, 1,307.04, 1,548.00, 1,789.44, 2,030.40
   * - 35 to 38
     - Row 3's gap
     - 1,024.38
     - 738.72, 948.96, 1,183.68, 1,394.40
   * - 39 to 44
     - Cross channel
     - 1,175.58
     - 107.52, 360.00, 612.48, 865.44, 1,117.92, 1,370.40
   * - 45 to 46
     - Row 4's gap
     - 1,323.00
     - 738.72, 1,046.40
   * - 47 to 52
     - Channel N, south line
     - 1,530.90
     - 107.52, 360.00, 612.48, 865.44, 1,117.92, 1,370.40
   * - 53 to 59
     - Channel N, north line
     - 1,727.46
     - 5.28, 233.76, 486.24, 739.20, 991.68, 1,244.16, 1,473.12

No point of a cell row lies more than 158 um from a group. The project's spare cell check (``scripts/check_spares.tcl``) lists every group by name and place on both revisions' final databases and fails if a spare was removed, moved or connected to anything but its ties.

Scan
----

The block contains eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold clk_core flops and chain 7 the clk_cfg flops. To shift, set ``scan_en`` and ``test_mode`` to 1 and run both clock ports at 20 MHz from the tester, in phase. ``test_mode`` drives the internal resets straight from the reset pins and holds the SRAMs disabled. The SRAMs' BIST inputs are tied off inside the block, so the memories cannot be reached by a chip-level memory BIST.
