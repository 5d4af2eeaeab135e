Specification
=============

Coquina-SFMT is the pixel mapper and scan formatter of an LED receiving-card controller. It takes pixel and configuration packets from the Ethernet MAC on a 32-bit AXI4-Stream, keeps two frames in six frame banks, corrects every pixel for gamma and seam gain, and drives a cabinet region of 64 columns by 128 rows through 16 shift-register ports at 1/8 scan with 14-bit grayscale. The block is one flat level, ``coquina_sfmt``, in IHP SG13G2, with nine SRAM macros and 30,834 cells after synthesis (r05).

This document describes release 2.1, which runs ``clk_core`` at 120 MHz (8.333 ns) on a new base-layer layout that draws less power than release 2.0 and is a drop-in for it: the same outline, ports, pins and pin order, and the same function at the ports cycle for cycle. Release 2.1 gives the capture flops of the frame banks and plane buffers, the period registers of the plane output and the port registers (in standby) clock gates that open only when they load, and builds the clock tree with a weaker slew aim and eight sinks a cluster (see Power plan, Leaf gates and Clock plan). Figures named r69 to r80 come from the trials of release 2.1 (record ``runs/r69_power_recovery.rst``), and r81 is its sign-off run. Release 2.0 also runs ``clk_core`` at 120 MHz on a new base-layer layout. Releases 1.0 to 1.1 ran it at 104 MHz (9.615 ns). Release 2.0 is a drop-in for release 1.1: the outline (die 3,020.16 by 1,958.04 um), the ports, the pins and their order are those of 1.1, and the function at the ports is cycle for cycle that of 1.1. Its RTL is the RTL of release 1.1 with the stream-loss change, which release 1.1 made as a patch in metal, merged into the sources as the module ``stream_loss`` of the scan sequencer. No pipeline stage was added (see Row schedule). The figures in nanoseconds and microseconds change with the period, and those that the chip sees are listed in the *Integration notes*, section Release 2.0. Figures named r30 and r31 come from the first two routed layouts at 8.333 ns. r65 is the layout of release 2.0, signed off in r66; it shares synthesis, placement and the built clock tree with the earlier layout r48 and differs from it in the ECO stage (see Clock plan, Tree sizing), so figures fixed before that stage are named by r48 where they were first measured. Figures named by earlier runs come from releases 1.0 to 1.1 at 9.615 ns and are kept where they still hold.

The ports, the packet formats, the configuration entries, the correction formula, the display timing and the effect of each reset are specified in the document *Interface*. This document describes how the block meets them, and derives the sizes and margins of the implementation.

Data flow
---------

Data enters at the packet pins on the south edge, moves north into the frame banks and the correction lanes, and returns south to the port pins. The units are listed in that order.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Unit
     - Module
     - Clock region
     - Function
   * - Packet unit
     - ``pkt_rx``
     - clk_rx
     - Registers the stream at the pins, checks headers, discards beats through ``tlast`` after a bad header or a reset, drives ``s_axis_tready`` from a flop and writes tagged words into the FIFO. A discard or a failed header that ends on a ``tlast`` beat with ``tuser`` writes one bad pixel header in their place, which the mapper turns into the damage mark.
   * - Crossing FIFO
     - ``cdc_fifo``
     - clk_rx and clk_core
     - Asynchronous FIFO of 16 words of 35 bits (32 data bits, last, bad, and ``tuser`` on a last word), stored in clk_rx flops, with Gray pointers. Each word and each pointer loads on a leaf gate.
   * - Dispatch
     - ``pkt_dispatch``
     - clk_core, ungated
     - Reads the FIFO, sends pixel and frame-end packets to the mapper and configuration packets to the configuration unit, and holds the stream while either is busy. Behind every packet whose last word carried ``tuser`` it sends the mapper one mark word, a bad pixel header, which marks the back frame damaged in stream order.
   * - Configuration
     - ``cfg_regs``
     - cfg
     - Module map, gamma segments, brightness and display control, a staging buffer of 32 entries, and the write port of the gain table.
   * - Mapper
     - ``pix_map``
     - fw
     - Packs each run of eight pixels into three 64-bit color words, looks the run up in the module map and writes one word into each back-frame bank. Keeps the damaged mark and the pending swap.
   * - Frame store
     - ``frame_store``
     - fw
     - Six frame banks, front and back select, and the read capture of the front frame.
   * - Scan sequencer
     - ``scan_seq``
     - clk_core, ungated (window buffer, column bytes and lane feed in cor)
     - Row timer, refresh counter, slot schedule, frame-swap point, read schedule of the correction window, the window buffer of 48 words of 64 bits, lane feed and display sequencing.
   * - Correction lanes
     - ``corr_lane`` x N_LANES
     - cor
     - Piecewise-linear gamma, then the product with the row and column gains, clamped to 14 bits.
   * - Gain table
     - ``gain_table``
     - cor
     - The 256x32 gain macro, column-gain reads and a cache of the 16 row gains of the next row.
   * - Corner turn
     - ``corner_turn``
     - cor
     - Two column stages of 48 values of 14 bits in ping-pong. Each column is written as 14 plane words.
   * - Plane output
     - ``plane_out``
     - pb (output registers ungated)
     - Two plane buffers in ping-pong, the read pipeline, the ``sh_clk`` divider and the port output registers.
   * - Clock control
     - ``clock_ctrl``
     - clk_core, ungated
     - Test clock muxes at the two roots, the four regional gates and their enable flops.
   * - Reset control
     - ``reset_ctrl``
     - both
     - Reset synchronizers of both domains and the reset of the two sides of the packet path.

N_LANES is the sizing parameter of the design. It must divide 48, and the legal values are 4, 6 and 8. It is set to 4 at the top level, because that value brings the synthesized cell count nearest to the estimate of 31,000. With the leaf clock gates in the RTL, four lanes give 30,834 cells and six lanes 37,128 (r05). Synchronizers are two-flop cells behind the ``sync_2ff`` wrapper, clock gates are ``sg13g2_slgcp_1`` cells behind ``clk_gate``, and the macros are instantiated through ``sram_1024x64`` and ``sram_256x32``.

A frame-bank word holds eight horizontally adjacent pixels of one row in one color, as given in *Interface*, section Pixel packets and the frame store. The mapper writes three words for each run, one into each back-frame bank, with all 64 bits written.

Memories
--------

Each wrapper ties the byte mask to all ones, the BIST inputs low and ``A_DLY`` high. The macro is ``u_macro`` inside each wrapper instance below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 20 8 16

   * - Wrapper instance
     - Macro
     - Use
     - Region
     - Row and orientation
   * - ``u_frame_store.u_bank_0r``, ``u_bank_0g``, ``u_bank_0b``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - Frame 0, R, G, B (FB_R0, FB_G0, FB_B0)
     - fw
     - Row F0, MX (pins north)
   * - ``u_frame_store.u_bank_1r``, ``u_bank_1g``, ``u_bank_1b``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - Frame 1, R, G, B (FB_R1, FB_G1, FB_B1)
     - fw
     - Row F1, R0 (pins south)
   * - ``u_plane_out.u_buffer_0``, ``u_buffer_1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - Plane buffers PB0 and PB1, bits 47 to 0
     - pb
     - Row P, R0 (pins south)
   * - ``u_gain_table.u_memory``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Gain table, addresses 0 to 191 used
     - cor
     - North band, west part, R0 (pins south toward the lanes)

A frame bank uses all 1,024 words (128 rows by 8 column groups). A plane buffer uses 896 words, plane word *k* of column *x* at address ``k*64 + x``. The gain table uses 192 of its 256 entries.

Each ``A_DOUT`` bit is captured by a flop with no logic in front of it, placed within 100 um of the pin. The macro inputs are driven straight from flops. The read path budget is derived under Sizes and margins.

Row schedule
------------

A multiplex row is displayed for one row time of 3,600 ``clk_core`` cycles. While row *t* is displayed from one plane buffer, row *t+1* is corrected into the other in a correction window that opens at the start of the row time. The window must have written all 896 plane words of the next row within 1,000 cycles. The window proceeds as follows.

1. The 16 row gains of the next row (panel rows ``8p + t+1`` for port *p*) are read from the gain table into the row-gain cache.
2. For each column group *g*, 16 words are read from each of the three front-frame banks (rows ``8p + t+1``, group *g*) into the window buffer, which then holds 48 words of 64 bits.
3. The lanes take the 48 values of column *x* (16 ports by 3 colors) in 48 / N_LANES cycles, which is 12 cycles with four lanes. One column-gain entry is read for each column.
4. The corner turn stages the 48 corrected values of the column and writes them as 14 plane words, bit *k* of all 48 values in plane word *k*. The lanes fill one column stage while the other is written.

The plane-buffer write port is the bottleneck. It takes one word a cycle, which makes 14 cycles a column and 896 write cycles a row. The lanes need 12 of the 14 cycles of a column, which leaves 2 cycles a column to hide the refill of the window buffer. The refill for the next group is made in two halves (ports 0 to 7, then ports 8 to 15), each as soon as the lanes have passed its last use in column 7 of the current group. Bank data reaches the window buffer through the capture register in channel C and a second register in the north band.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the window
     - Cycles
   * - First refill of the window buffer
     - 18
   * - Lane and column-stage latency
     - about 12
   * - Plane writes, 64 columns of 14 words
     - 896
   * - Refill stalls, the rest of the measured total
     - about 14
   * - Total measured by the workload run (r08), against the limit of 1,000
     - 940

The window's length is measured at the ports by status flag 0 (*Interface*, section Ports). Every bench run fails on a window longer than 1,000 cycles, and the workload run reports the longest as ``FIGURE row_write_cycles``.

Release 2.0 keeps this schedule. The plan for 120 MHz proposed one more register stage in the correction lanes, for the lanes' column-gain product. That stage would have made the window one cycle longer (941 cycles on status flag 0) and moved every commit that waits for a gap between windows one cycle later, which the drop-in claim does not allow. The product has a setup slack of +0.604 ns at 8.333 ns on the r30 layout and +0.292 ns on r31 (slow corner, 5% OCV, 0.29 ns of uncertainty, see Sizes and margins), so the stage was left out. The window stays 940 cycles a row, as the workload run measures at 8.333 ns on the release 2.0 sources (``+period_ns=8.333``), and status flag 0 is unchanged.

Display timing at the pins
--------------------------

Display timing is specified in *Interface*, section Display timing, and summarized here. The ``port_*`` outputs and ``sh_clk`` are loaded only on the ``clk_core`` edge at which ``sh_clk`` falls, and the display is counted in ``sh_clk`` periods of four ``clk_core`` cycles. A row time is 900 periods, made of 14 slots. Slot 0 has 68 periods, of which the first four shift zeros, and slots 1 to 13 have 64. ``port_lat`` is high in the last period of each slot, and the plane shifted in a slot is lit in the next slot for a width given by the slot's weight and the brightness. The row address changes at period 63 of slot 0 with the display dark, after the last plane of the previous row has been lit and before plane data of the new row is latched.

A row time is 30.0 us at 8.333 ns. A refresh is eight row times (28,800 cycles, 240.0 us, 4.17 kHz; 277 us and 3.61 kHz at the 9.615 ns of releases 1.0 to 1.1). The slot schedule chooses each slot's plane from the slot number and a refresh counter that runs over 32 refreshes. At brightness 64 bit plane *k* is lit for 2\ :sup:`k` periods over the 32 refreshes, which shows the 14-bit value with exact binary weights.

The plane data take 4 ``clk_core`` cycles from the plane-buffer read to the pin (read, capture, select and re-register, output register). ``port_lat``, ``port_oe_n`` and ``port_row`` are produced through a pipeline of the same length and count against the last shifted column as seen at the pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Clock
     - Source
     - Period (ns)
     - Uncertainty, setup / hold (ns)
   * - ``clk_core``
     - Port ``clk_core`` on the west edge
     - 8.333
     - 0.29 / 0.05
   * - ``clk_rx``
     - Port ``clk_rx`` on the south edge, asynchronous to ``clk_core``
     - 16.0
     - 0.48 / 0.05
   * - ``sh_clk``
     - ``clk_core`` divided by 4 and forwarded on port ``sh_clk``
     - 33.332
     - 0.29 / 0.05
   * - ``scan_clk``
     - Port ``scan_clk`` on the west edge, shift mode only
     - 40.0
     - 0.48 / 0.05

``clk_core`` runs at 120 MHz and ``sh_clk`` at 30 MHz in release 2.0. Releases 1.0 to 1.1 had periods of 9.615 and 38.46 ns (104 and 26 MHz). ``clk_rx`` (62.5 MHz) and ``scan_clk`` (25 MHz) are unchanged, and so are the uncertainties.

The only paths between ``clk_rx`` and ``clk_core`` are the FIFO's Gray pointers, its data words (which are qualified by the pointers) and the reset synchronizers of the packet path. They are bounded in the constraints by a maximum delay of 7.5 ns that ignores clock latency, and have no hold check. The bound is one ``clk_core`` period (8.333 ns) less the 0.6 ns that the skew limit allows between the pointer's flops, with margin. It keeps a Gray pointer to one step per capture edge, and lets a FIFO word settle before the pointer that qualifies it is synchronized. Releases 1.0 to 1.1 used 8.0 ns, which at 8.333 ns would give 8.6 ns with the skew limit, more than one period.

In functional mode the test ports are timed against half a period of their clock. ``scan_in[6:0]``, ``scan_en``, ``scan_mode``, ``scan_clk`` and the status flags on ``scan_out[6:0]`` have half a ``clk_core`` period, 4.1665 ns (4.8075 ns in releases 1.0 to 1.1), and ``scan_in[7]`` and ``scan_out[7]`` half a ``clk_rx`` period, 8.0 ns. The budgets left in the block are given under Sizes and margins.

The block has two modes, ``func`` and ``shift``. In shift mode ``scan_mode`` and ``scan_en`` are 1, the clock muxes at the ``clk_core`` and ``clk_rx`` roots (``u_clock_ctrl.u_core_mux`` and ``u_rx_mux``) select ``scan_clk``, every clock gate (regional and leaf) is forced on through its test enable, which is ``scan_mode``, and the reset synchronizers are bypassed so that reset stays inactive. The bypass follows the synchronizers: ``rst_core_n`` and ``rst_rx_n`` still clear the flops of ``u_reset_ctrl.u_core_sync`` and ``u_rx_sync``, which are on chains, so a chain shifted with either pin low reads zeros from those flops on, and both pins must be held high while ``scan_mode`` is 1. Every flop is a scan flop, stitched into eight chains.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Chains
     - Flops
     - Head and tail
   * - 0 to 6
     - ``clk_core`` flops
     - ``scan_in[k]`` to the status flop that drives ``scan_out[k]``
   * - 7
     - ``clk_rx`` flops
     - ``scan_in[7]`` to the status flop that drives ``scan_out[7]``

Chains are stitched by location after the first global placement. A lockup latch is placed wherever a chain passes between the ``clk_core`` and ``clk_rx`` trees, and no chain ends on the first stage of a synchronizer. In functional mode the chain tails show the status flags of *Interface*, section Ports.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain, and all flops have an asynchronous reset. The effect of each reset at the ports and its minimum length are given in *Interface*, section Resets. Inside the block the two resets are combined into four.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Signal
     - Source
     - Resets
   * - ``core_rst_n``
     - ``rst_core_n`` through ``u_reset_ctrl.u_core_sync``
     - All ``clk_core`` logic.
   * - ``rx_rst_n``
     - ``rst_rx_n`` through ``u_reset_ctrl.u_rx_sync``
     - The ``clk_rx`` logic outside the packet path (the status flag on ``scan_out[7]``).
   * - ``pkt_core_rst_n``
     - ``core_rst_n`` at once, or ``rx_rst_n`` through ``u_rx_to_core``, on a ``clk_core`` edge
     - The read side of the FIFO and the dispatch. Its inverse is the synchronous abort of the mapper and the configuration unit.
   * - ``pkt_rx_rst_n``
     - ``rx_rst_n`` at once, or ``pkt_core_rst_n`` through ``u_core_to_rx``, on a ``clk_rx`` edge
     - The packet unit and the write side of the FIFO, including ``s_axis_tready``.

A reset of one domain therefore reaches the other only through a synchronizer, and acts there on that domain's clock edge. The ``clk_rx`` side of the packet path is released only after the core side, which makes the two FIFO pointers restart together. The mapper and the configuration unit keep their clocks during an abort. An abort that starts while the packet path runs drops a partial run and the staged entries, and marks the back frame damaged.

The minimum length of 256 ns is set by the longest crossing. A reset that starts on the ``clk_core`` side must be seen by the two-flop synchronizer of the ``clk_rx`` side, which needs the level over three ``clk_rx`` edges (48 ns) from any phase. The minimum is 16 ``clk_rx`` periods (30.7 ``clk_core`` cycles at 8.333 ns; 26 at 9.615 ns), more than five times that. It is a time, not a count of ``clk_core`` cycles, and is unchanged in release 2.0.

The assertion of either reset pin is bounded by a maximum delay of 4.1 ns to every register that it clears, which keeps it within half a ``clk_core`` period (4.17 ns). Releases 1.0 to 1.1 used 4.8 ns, within half of 9.615 ns.

Clock plan
----------

``clk_core`` enters on the west edge at the height of channel C. A trunk of placed and held buffers runs east along channel C, with a riser north over row F1 to the cor gate and one south through channel V2 to the pb gate (see Trunk and balancing step). The fw, pb and cfg gates are fixed at taps before placement, and the cor gate is placed again before the tree, halfway across the span of its placed sinks. The tree builder builds each gated subtree from its tap, and a balancing step brings the branches to a common arrival. The tree is built with buffers up to 800 um apart, a slew aim of 90 ps, eight sinks a cluster, a skew bound of 0.3 ns, no cell weaker than ``buf_2`` or ``inv_2`` and, since r109, no non-default rule on its nets (see Tree sizing). Releases 1.0 to 2.0 used a slew aim of 60 ps and six sinks a cluster, and release 2.1 70 ps, where 80 ps or more broke the 1024x64 offset or the typical-corner slew (r75, r77); in the compact outline 90 ps gives the cor subtree 0.23 ns less insertion (r96), and the ECO stage's clock steps take up the slew.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 26 13 13

   * - Region
     - Gate
     - Tap (x, y in um), release 3.0
     - Contents
     - Planned insertion (ns)
     - Measured insertion, r126 (ns)
   * - fw
     - ``u_clock_ctrl.u_fw_gate``
     - 1483.2, 866.0 (middle of channel C)
     - Mapper, frame store, six frame banks
     - 2.4
     - 2.129 to 2.588
   * - cor
     - ``u_clock_ctrl.u_cor_gate``
     - 1350.7, 1318.3 (foot of the north band, halfway across its sinks)
     - Window buffer, lanes, gain table, corner turn
     - 2.4
     - 2.212 to 2.617
   * - pb
     - ``u_clock_ctrl.u_pb_gate``
     - 1905.4, 35.3 (south end of V2)
     - Plane buffers, read capture and select
     - 2.4
     - 2.072 to 2.411
   * - cfg
     - ``u_clock_ctrl.u_cfg_gate``
     - 118.4, 866.0 (west corridor at the height of channel C)
     - Configuration unit
     - 2.4
     - 2.112 to 2.499
   * - ungated
     - none
     - Trunk (``trunk_leaf`` at the centroid of its sinks)
     - Dispatch, sequencer control and row timer, port registers and ``sh_clk`` (behind their leaf gate), ``sh_clk`` divider, gate-enable flops, synchronizers
     - 2.4
     - 2.156 to 2.448

Insertion is counted at the slow corner to all clock pins, the SRAM clock pins included. The measured column comes from the clock script on the routed layout of r126 with nominal-RC extraction, so it is an estimate. Releases 1.0 to 2.1 had the taps of the first outline (cor at 1324.8, 1341.9 and cfg at 310.1, 1341.9) and 2.2 ns planned. The totals per domain:

.. list-table::
   :header-rows: 1
   :widths: 26 17 15 14 14 14

   * - Domain, slow corner, SRAM clock pins included
     - Limit (ns), release row
     - r126, release 3.0 (ns)
     - r81, release 2.1 (ns)
     - r66, release 2.0 (ns)
     - r21, release 1.0.1 (ns)
   * - ``clk_core`` insertion / skew
     - 2.7 / 0.6, 2.65 / 0.55
     - 2.617 / 0.545
     - 2.387 / 0.469
     - 2.591 / 0.492
     - 2.531 / 0.398
   * - ``scan_clk`` in shift mode, both trees, insertion / skew
     - 2.7 / 0.6, 2.65 / 0.55
     - 2.644 / 0.545
     - 2.411 / 0.469
     - 2.616 / 0.492
     - 2.555 / 0.398
   * - ``clk_rx`` insertion / skew
     - 2.7 / 0.6
     - 1.198 / 0.039
     - 1.193 / 0.044
     - 1.126 / 0.041
     - 1.306 / 0.076

The ``clk_core`` and ``scan_clk`` skew includes the planned offset of the 1024x64 clock pins (see Macro clock offset). The worst clock-path slew at the typical corner, over every pin of the tree, is 140 ps against 150 ps on the compact layout (r126), and was 133 ps in release 2.1 (r81; 127 ps in r66, 116 ps in r21). At the slow corner the compact layout has 224 pins over 150 ps, the worst at 174 ps (r126). At the slow corner, where the specification sets no limit on the tree's inner pins beyond Liberty's, 59 pins exceed 150 ps and the worst has 168 ps (r81; 25 pins and 166 ps in r66). On the first layout of release 2.0 that was read with the sign-off parasitics, r48, five pins reached 162 to 205 ps (see Tree sizing below). ``scan_clk`` is a domain of its own in shift mode, with every sink of both trees, and is held to the same limits. It enters its root multiplexer straight from the pin, as ``clk_core`` does, and its input buffer drives only the arm into the ``clk_rx`` multiplexer. Through that buffer it had arrived 0.42 ns after ``clk_core`` and reached 2.896 ns (r18 layout).

Every gate on the tree must be weighed against the insertion limit. A release may spend no more than its rows allow: release 2.1 holds insertion at 2.65 ns and skew at 0.55 ns in both modes, 0.05 ns inside each limit (``make release-clock``). The leaf gates added for standby power (see Power plan) raised ``clk_core`` insertion to 2.532 ns in r11, and a first gate on the port output registers gave 2.656 ns there. The port registers and ``sh_clk`` now share one leaf gate. With ``buf_1`` in the tree's cells, the delay chains that balance the gated subtrees came out about 0.2 ns longer once routed than the builder had planned, and insertion reached 2.64 ns. Without them it was 2.431 ns (r18). The spare cells of r21 disturb the placement that the tree is built on, and it came out at 2.531 ns, which leaves 0.169 ns. On the release 2.0 layout it is 2.591 ns, which leaves 0.109 ns, and 0.084 ns for ``scan_clk`` in shift mode (r66). The eight capture gates of release 2.1 add a gate level in front of 480 flops; the builder absorbed it (2.514 ns with the tree of release 2.0, r70), and the release layout has 2.387 ns, 2.411 ns in shift mode (r81). The latest sinks are configuration registers, three gates deep, and registers of the corner turn below its leaf gates, and small changes of the netlist moved the latest branch by up to 0.3 ns (runs r33 to r47; with the layout tool's timing, r60 to r64).

Each regional enable is registered by a flop placed one site beside its gate and clocked from a balanced ungated leaf. The enable flops thus count in the skew at the same insertion as the other sinks. The gate's clock pin sits at the tap, which is early by the insertion of its subtree (about 0.9 ns, so about 1.3 ns from the root). The enable path therefore has about 6.7 ns at 8.333 ns (the period less 0.9 ns of early arrival, the 0.29 ns of uncertainty and the flop and gate overheads, derived; about 8 ns at 9.615 ns), and its worst setup slack is +5.364 ns (r82, ``make timing-classes``; +5.440 ns on r65). Because the enable is registered, a unit must raise its request one cycle before it needs gated edges, and hold it until its pipeline has drained.

Of the 9,594 ``clk_core`` flops, 9,358 sit behind the regional gates (97.5%, r21), against the required 85%. The 76 spare flip-flops, whose clocks are tied off, are left out of the count (r21). All eight 1024-word macros are behind the fw and pb gates, and the gain table is behind the cor gate.

``clk_rx`` enters on the south edge in the packet area and has no regional gate. Its tree is small, and it is held to the same insertion and skew limits. It measures 1.126 ns of insertion and 0.041 ns of skew (r66; 1.306 and 0.076 ns in r21). In shift mode ``scan_clk`` drives both trees, and a delay line on its arm into the ``clk_rx`` root multiplexer brings the ``clk_rx`` flops to the mean arrival of the ``clk_core`` flops. Without it the crossings from ``clk_rx`` to ``clk_core`` registers missed hold in shift mode by up to 0.15 ns.

Macro clock offset
~~~~~~~~~~~~~~~~~~

At 8.333 ns the read of a 1024x64 macro into its capture flop closes only if the macro's clock pin is early against those flops (see Sizes and margins). Each of the eight 1024x64 macros therefore has a planned clock offset of 0.3 ns nominal: its ``A_CLK`` pin arrives that much before the mean arrival of its own capture flops. The offset is made by the clock-tree stage after the tree is built (``flow/macro_clock_offset.tcl``). It reads the arrival on each net up the macro's own branch, at most three buffers up, and moves the clock pin once, to the net whose arrival comes nearest to 0.3 ns before the mean of its capture flops without falling under 0.25 ns. Buffers that are left without a load are removed. The capture flops keep their place in the tree, so the offset never delays them, and insertion can only fall. The 256x32 gain table has no offset.

On routed wires the offsets came out up to 0.045 ns under and 0.031 ns over the tree stage's estimate, and one frame bank fell to 0.247 ns (r60). The ECO stage therefore reads each offset again on extracted wires (``flow/macro_offset_eco.tcl``). A macro under 0.27 ns moves its clock pin once more, to the net of its own subtree (the nets below the same gate through buffers and inverters only, with the polarity of its own net) whose routed arrival comes nearest to 0.3 ns without falling under 0.27 ns. Its candidates are the nets up its own branch and those within 150 um of the pin, so the macro stays behind the same gate and the function is unchanged. In r65 the frame bank ``u_bank_0r`` moved, from 0.269 ns on the ECO stage's reading; the clock-tree script gives it 0.328 ns in r66, against 0.268 ns in r48.

In release 2.1 the capture flops sit behind gates of their own (see Leaf gates), so no net of a macro's subtree also feeds its capture flops, and the gate delay adds to the offset. A plane buffer came out at 0.430 ns, over the 0.4 ns of this specification (r70). The ECO stage therefore puts a ``buf_2`` in front of a clock pin that is more than 0.38 ns ahead of its capture flops on routed wires, legalized alone and routed. It delays the pin by 0.1 to 0.2 ns and is kept only where the offset stays at 0.27 ns or more, since the clock-tree script has read 0.246 ns where the ECO stage read 0.25 ns (r75). On the release layout no pin needed it (offsets 0.278 to 0.374 ns, r81).

In the compact outline of release 3.0 those moves failed: a plane buffer moved onto a net 386 um away for a foretold 0.367 ns came out at 0.140 to 0.196 ns, since the new wire and its load were left out of the foretelling, and the nets up a branch built from ``buf_2`` delay stages lay 0.25 to 0.3 ns apart (r106, trials of r109). The ECO step of release 3.0 (``flow/macro_offset_eco.tcl``) moves no pin. A macro whose routed offset is over 0.33 ns gets a delay chain in front of its clock pin, and one under 0.26 ns a chain in front of the clock pin of its capture gate, which clocks its 64 or 48 capture flops and nothing else; either way no other register moves. The chains (``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``, ``buf_1``, two ``buf_2``, two ``buf_1``) stand beside the pin they drive and are tried in up to four rounds on routed and extracted wires, each round taking the untried chain whose delay, corrected by what that macro's last chain measured, comes nearest to an offset of 0.29 ns. A macro keeps the best chain it measured, and one that a side leaves outside 0.26 to 0.33 ns gets the other side on top. A macro over the band that no chain at its clock pin brings inside keeps the pin chain that took it under the band nearest the aim, and gets a capture chain on top, so that its clock pin still moves later: one cell at a pin moves it 0.13 ns at the least, and two frame banks left over the band with no chain had their clock pins 0.6 ns before the latest register of the domain (r121). On r126 the red frame banks carry a chain on both sides (a ``buf_8`` or ``buf_2`` at the pin and a ``buf_8`` or ``buf_16`` at the capture gate), four other macros a chain on one side and one plane buffer none. The step aims low in the band because a macro clock pin is the earliest sink of the domain and its offset counts into the skew. With single-width tree nets (see Tree sizing) the step's own reading and the clock-tree script's agree to within 0.01 ns. On r126 the offsets are 0.287 to 0.323 ns.

The offset counts in the 0.6 ns skew limit, with the SRAM clock pins, in ``clk_core`` and in ``scan_clk`` over both trees in shift mode. A macro clock pin 0.3 ns ahead of its capture flops stays within the limit only if those flops arrive no earlier than the latest sink of the domain less 0.3 ns (0.6 ns less the offset). The clock-tree script reports the offset of each macro at the slow corner and fails on one under 0.25 ns or over 0.4 ns (``make clock-tree-offset-bad`` and ``make clock-tree-offset-early-bad`` show the failures).

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 14 14 14

   * - Slow corner
     - Planned (ns)
     - r30, no offset step (ns)
     - r66 (ns)
     - r81 (ns)
     - r126, compact (ns)
   * - Offset of the 1024x64 macros
     - 0.3 (0.25 to 0.4)
     - 0.163 to 0.200
     - 0.287 to 0.374
     - 0.278 to 0.374
     - 0.287 to 0.323
   * - Of which the six frame banks
     - 0.3
     - 0.168 to 0.192
     - 0.287 to 0.374
     - 0.278 to 0.374
     - 0.294 to 0.323
   * - Of which the two plane buffers
     - 0.3
     - 0.163 and 0.200
     - 0.349 and 0.326
     - 0.347 and 0.304
     - 0.303 and 0.287
   * - Worst setup slack of the 1024x64 read into its capture flop
     - about +0.25 (derived under Sizes and margins)
     - +0.114
     - +0.225 (r65, ``make timing-classes``)
     - +0.236 (r82, ``make timing-classes``)
     - +0.149 (r126, ``make timing-classes``)

On r30 the offsets of 0.163 to 0.200 ns are those that the tree gave by itself, without the offset step. With the step, r66 holds the insertion and skew of every domain within the limits (see the table of totals above). A first form of the step, which walked up one buffer at a time (r31 to r33), could overshoot: one frame bank reached 0.557 ns in r33 and set the skew.

Trunk and balancing step
~~~~~~~~~~~~~~~~~~~~~~~~

In the compact outline of release 3.0 the trunk is placed by the first script of the clock-tree stage (``flow/clock_trunk.tcl``), before the tree builder runs, and its cells and nets are held, so that every tree built on the same placement gets the same trunk. Its buffers (``sg13g2_buf_16``) stand at places found from the core and the placed macros, and every regional gate is two or three buffers from the root multiplexer:

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Buffer
     - Place
     - Drives
   * - ``trunk_root``
     - West corridor, at the height of channel C
     - ``trunk_v1``, ``trunk_leaf`` and the cfg gate
   * - ``trunk_v1``
     - Channel C at V1
     - ``trunk_v2``, the fw gate and the cor gate (the cor gate from ``trunk_v2`` when its tap lies nearer V2)
   * - ``trunk_v2``
     - Channel C at V2
     - The pb gate at the south end of V2
   * - ``trunk_leaf``
     - The centroid of the ungated sinks
     - The ungated leaf: every other load of the root multiplexer

The fw and pb taps stay where they were (the middle of channel C and the south end of V2), and the cfg tap moves with the configuration unit into the west corridor at the height of channel C. The cor tap is derived from its placed sinks: it stands at the foot of the band halfway across their span, since its sinks fill the band from the west to the east edge and a tap above V1 would leave its subtree up to 1.7 mm long. Its trunk wire crosses row F1 on the upper layers.

Two other plans were tried first, and all three are recorded in the run record r88 to r108. With the builder's own tree from the placed taps, as in release 2.1, insertion after the tree was 2.74 ns (r92). A trunk five buffers deep to the pb gate with three held heads below the cor gate came out at 2.76 to 2.81 ns once routed, because the corner turn's slot gates clocked registers on both sides of row F1 (r94, r95). Two changes made the difference. The corner turn's stage registers are moved into channel C after global placement (``flow/corner_turn_stage.tcl``), so that no slot gate drives registers on both sides of the row. The builder's slew aim is 90 ps instead of 70 ps, which took the cor subtree's mean arrival after the tree from 2.534 to 2.300 ns (r96), and the ECO stage's clock steps take up the slew that this leaves on inner nets.

The builder then builds a tree below every gate and the ungated leaf, with the settings above, and cannot balance them against each other. A balancing step over the whole domain follows (``flow/clock_balance.tcl``), before the macro offset step. At the slow corner on estimated wires it takes the latest mean arrival of the registers of any branch (the four regional gates and the ungated leaf) as the common target. A branch whose registers spread wider than the latest branch's gets a target lower by the difference, so that its last register does not pass the latest branch's last one, but never by more than 0.04 ns. The port registers and ``sh_clk``, behind their leaf gate on the ungated leaf, form a branch of their own with the full target, since the port bus is timed from the mean arrival and sh_clk missed hold at its pin by 0.056 ns while they arrived 0.3 ns early (r94). Every branch short of its target is padded at its root with ``sg13g2_buf_2``: behind a regional gate, so that the padding stops with the gate in standby, and in front of the ungated leaf's buffer and of the port gate, where one buffer behind them added 0.15 to 0.21 ns at once. One buffer goes on each branch a round, until what a branch lacks is under half of what its last buffer added or under 0.05 ns, and the chains are then held.

Routing moved the branches apart again by up to 0.18 ns (r97), so the ECO stage runs the step again on routed wires, after its slew steps and before its offset step, so that nothing it does is undone later in the stage (up to r106 it ran first, and the slew steps then moved the branches by up to 0.05 ns). On routed wires a branch's mean need not reach the latest branch's: every branch is brought to within 0.1 ns under the latest branch's mean, which puts every branch within 0.1 ns of the domain's mean wherever that falls. A branch short of that floor gets one buffer a round in front of its root (for the ungated leaf, behind its buffer, for every load but the port gate and a tree buffer that the port gate hangs below; where the port branch is more than 0.04 ns short as well, in front of the ungated leaf's buffer, which pads both: +0.101 and +0.102 ns on r126, where a ``buf_2`` behind it had driven the builder's three first buffers across 340 um and added 0.345 ns to both, r120), of the size whose foretold delay, corrected by what its last buffer measured, comes nearest to what it lacks, in up to three rounds; a branch less than 0.04 ns short is left, since the least buffer added about 0.1 ns once routed. The port gate's branch is not padded on its own on routed wires. Up to r106 this step padded only branches more than 0.1 ns before the domain's mean with one ``buf_2``, and a late branch could not be mended: in a trial of r111's plan cor, the largest branch, came 0.14 ns ahead of the rest and pb stood 0.122 ns after the mean (run record r109 to r117).

Regional arrival
~~~~~~~~~~~~~~~~

The balancing step brings every branch of the domain to one common target after the subtrees are built, so every region must arrive with the rest of its domain. At the slow corner the mean arrival of a region's register clock pins must lie within 0.12 ns of the mean arrival of every register clock pin of the domain, which stands for that target. Both means leave out the SRAM clock pins, whose planned early offset is judged on its own (see Macro clock offset), and the spare flip-flops whose clocks are tied off. In functional mode the domain is ``clk_core`` with the five regions of the table above. In shift mode it is ``scan_clk`` over both trees, and the ``clk_rx`` flops form a sixth region, rx, which the delay line on the ``scan_clk`` arm into the ``clk_rx`` root brings to the same target. A region with no register clock pin fails.

The clock-tree script prints each region's sinks, mean, target and difference at every corner and judges them at the slow corner (``make clock-tree``). On the release 2.1 layout (r82, nominal-RC extraction) at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 16 14 23 23 24

   * - Region
     - Register clock pins
     - ``clk_core``, functional: mean (ns)
     - ``scan_clk``, shift: mean (ns)
     - Difference from the target, functional / shift (ns)
   * - fw
     - 625
     - 2.283
     - 2.307
     - +0.026 / +0.024
   * - cor
     - 6,580
     - 2.258
     - 2.282
     - +0.000 / -0.002
   * - pb
     - 216
     - 2.318
     - 2.342
     - +0.060 / +0.058
   * - cfg
     - 1,937
     - 2.246
     - 2.269
     - -0.012 / -0.014
   * - ungated
     - 254
     - 2.228
     - 2.251
     - -0.030 / -0.032
   * - rx
     - 618
     - none, ``clk_rx`` is a domain of its own
     - 2.315
     - +0.032 (shift)
   * - Target, all register clock pins
     - 9,612 / 10,230
     - 2.258
     - 2.284
     -

On the compact layout of release 3.0 (r126) at the slow corner the regions' differences from the target are, functional / shift: fw +0.060 / +0.065, cor +0.027 / +0.032, pb -0.032 / -0.027, cfg -0.096 / -0.091, ungated -0.072 / -0.066 and rx -0.082 ns (shift), against targets of 2.380 and 2.402 ns.

``make clock-tree-region-bad`` puts a delay cell in front of the clock pin of the fw gate on the routed layout. On r82 the fw region then arrived 0.219 ns after its target in functional mode and 0.217 ns in shift mode and failed in both, while insertion (2.554 and 2.578 ns) and skew (0.553 ns) stayed within the specification's limits of 2.7 and 0.6 ns; the skew exceeded the release row of 0.55 ns by 0.003 ns, so ``make release-clock`` failed the same layout. On r126 the region arrives 0.218 ns late in functional mode and 0.224 ns in shift mode and fails, and the same delay also takes insertion to 2.755 and 2.782 ns and skew to 0.686 ns, over the limits (r130; on r111 0.264 ns, 2.771 and 2.803 ns, 0.657 ns), so on the release layout the case shows the regional rule's own failure beside those of insertion and skew, not alone.

Tree sizing
~~~~~~~~~~~

The builder aims its slew at the register pins only. Three steps size the inner nets of the tree. After the macro offset, every tree net whose estimated slew exceeds 0.16 ns at the slow corner gets its driver one size larger (``flow/clock_slew.tcl``). In the ECO stage the same is done on extracted wires with an aim of 0.17 ns. A tree net that is still over 0.15 ns at the slow corner behind an ``inv_16`` or ``buf_16``, for which no larger size exists, is routed again at twice the width and spacing on Metal2 to Metal5, which about halves its wire resistance. A net that is still over 0.17 ns then gets its buffer and inverter loads one size smaller, each kept only where its own net stays within 0.17 ns. With eight sinks a cluster the builder's leaf drivers are larger, and an upper net behind an ``inv_16`` with four ``inv_8`` loads read 0.170 ns at the typical corner (r76); the step took four loads down and the worst tree pin to 133 ps (r79).

These nets are the tree nets of some leaf gates of the configuration registers. Such a gate stands north of the frame bank ``u_bank_1r`` with a few of its registers south of it, and the router takes the net round the bank's west end, since the bank blocks Metal1 to Metal4: 1,260 to 1,880 um of wire for a half perimeter of 435 to 713 um. In r48 five pins on four such nets had 162 to 205 ps at the typical corner. Two faults of the flow had hidden them: the platform's RC settings gave the vias a tenth of the LEF's resistance, which the sign-off extraction uses (the flow read 156 ps where sign-off read 205 ps), and the ECO's sizing read slews on the router's estimate instead of the extracted wires. Both are fixed (``flow/cut_resistance.tcl``, also read by the hand-off views). Copies of the leaf gates beside their far registers removed the detours but moved the configuration region's tree across the bank, and the builder balanced the other regions to it: ``scan_clk`` then reached 2.710 ns in shift mode (r60, r61). Sizing or moving the latest leaves made the tree later still (r62, r63), and so did routing the builder's upper levels wide (r64). On r65 five nets are routed wide, and the worst pin of the tree has 127 ps at the typical corner (r66). At the slow corner, where the specification sets no limit on the tree's inner pins, 25 pins exceed 150 ps, the worst at 166 ps (r66; 28 pins and 229 ps in r48). The records are in ``runs/r58_clock_slew.rst``.

In release 3.0 no tree net has a non-default rule (``-apply_ndr none`` among the tree builder's limits) and the ECO stage routes none wide. The ECO stage's extraction read wide clock wires 14 to 19% higher in capacitance and 15 to 25% lower in resistance than the clock-tree script's, which steered the routed balancing step up to 0.084 ns off on one region (r109 trials); on single-width nets the two agree. In their place the ECO stage, after sizing the drivers and lightening the loads as above (trunk buffers keep their size), makes every tree cell whose stage takes over 0.25 ns at the slow corner one size larger where its input net stays within the aim, puts a ``buf_16`` repeater halfway to the loads over the aim of a long net behind a size-16 driver (three nets on r126, one of them the trunk below ``trunk_root``), and a ``buf_8`` beside each clock gate whose output net is over the aim (four gates on r126). On r126 no tree pin exceeds 150 ps at the typical corner (worst 140 ps), and at the slow corner, recorded only, 224 pins exceed it (worst 174 ps).

Leaf gates
~~~~~~~~~~

Synthesis infers no clock gate for registers whose clock passes through the scan clock mux at a root, so the leaf gates are instantiated in the RTL through the ``clk_gate`` wrapper. Each wide register loads on a gated edge instead of through a multiplexer. This took the four-lane design from 49,731 to 30,834 cells (r04 and r05). Every leaf gate has ``scan_mode`` as its test enable.

The stream-loss registers of the scan sequencer (18 flip-flops) load through a leaf gate of their own on the ungated root clock. Its enable is a display refresh boundary, a scan settings packet or a pending swap, which are the only cycles in which any of these registers can change, so every frame end and every boundary reaches them as on an ungated leaf. A regional gate would lose events (*Design review*, finding E2). On the ungated root they cost 0.092 mW in standby, and standby against full load was 15.3% (r32).

.. list-table::
   :header-rows: 1
   :widths: 16 44 30 10

   * - Unit
     - Registers, each on a gate of its own
     - Clocked when
     - Gates
   * - Packet unit
     - Beat registers
     - A beat is taken
     - 1
   * - Crossing FIFO
     - Each of the 16 words, the write pointer, the read pointer
     - The word is written, a write, a read
     - 18
   * - Dispatch
     - Output word
     - The FIFO is read
     - 1
   * - Configuration
     - Each of the 32 staging entries, the gain-write register, each of the 32 map entries and of the 24 gamma entries
     - The entry is received, a gain step, the entry is committed
     - 89
   * - Mapper
     - Each of the six run words
     - Its stream word is taken
     - 6
   * - Frame store
     - Capture flops of each of the six frame banks
     - The edge after a read of the bank's frame
     - 6
   * - Scan sequencer
     - Row timer, window registers, north-band register, each of the 16 port words of the window buffer, each half of the column bytes, lane feed
     - Last cycle of an ``sh_clk`` period, a correction window is open or a row ends, a bank word arrives, the word's port is loaded, the half is loaded, a feed cycle
     - 22
   * - Gain table
     - Write data, column gain, each of the 16 row-gain cache entries
     - A gain write, a column-gain read, a row-gain read of the entry's port
     - 18
   * - Corner turn
     - Each lane slot of the two column stages (N_LANES values), write bus register
     - The lanes deliver that slot, a plane word is drained
     - 25
   * - Plane output
     - Plane write registers, capture flops of each plane buffer, select registers, period registers, port registers and ``sh_clk``
     - A plane write, the end of phase 1 of each ``sh_clk`` period, once in each ``sh_clk`` period, the last cycle of each ``sh_clk`` period, each edge of ``sh_clk`` while ``period_shift`` or ``port_shift`` is set
     - 6

With four lanes the RTL holds 193 leaf gates and 4 regional gates (197 in the synthesis netlist of r81): one leaf gate for the stream-loss registers since release 2.0, and nine since release 2.1, for the capture flops of the six frame banks and the two plane buffers and for the period registers. The row timer and the window registers of the sequencer, the dispatch word, the FIFO pointers, the period registers, and the port registers with ``sh_clk`` are on the ungated trunk and have leaf gates of their own. The port registers and ``sh_clk`` share one gate, which opens at the two edges of each ``sh_clk`` period while the display shifts or the ports still hold shifted values, so that all 54 port outputs stay on one branch of the tree for the output window.

Gates of release 2.1
~~~~~~~~~~~~~~~~~~~~

The capture flops behind the frame banks (6 times 64) and the plane buffers (2 times 48) took every edge of their regional clock while their macros were read only now and then, and the port gate opened at every second edge of standby while no port register changed (r69). A gate added for power must be open in every cycle in which a register behind it would change. This obligation is stated on the design without the new gate and proven on the RTL by induction (``make gate-enable-proof``). Every macro is replaced by a model whose output takes any value at an edge that reads it and holds otherwise, with an arbitrary value at power-up, and every clock gate by a model of its latch. The design without the new gates is made from the RTL at run time by putting a wire in place of each capture and period gate and the enable ``phase[0]`` back on the port gate. Whenever a register behind a new gate is about to take a new value at an edge of its clock, the enable of its gate must be high. A miter then runs the unit with and without its gates on the same inputs and the same macro outputs and compares the outputs that other units use. ``make gate-enable-proof-bad`` repeats the obligations with each enable taken one cycle early, and each must fail.

The gate of frame bank f is enabled by ``read_valid[1] && read_frame[1] == f``. A bank's ``A_DOUT`` changes only at an edge with ``A_MEN`` and ``A_REN`` high, and the wrapper drives ``A_REN`` as the complement of the write, so only a read changes it. A read request in cycle t loads the bank's enable at edge t+1, the macro reads at edge t+2 and the capture flops take the word at edge t+3. ``read_valid[1]`` and ``read_frame[1]`` load from that request at edge t+2, so the gate opens for the capture edge of every read of the frame and for no other edge. With ``read_valid[0] && read_frame[0] == f`` each of the six obligations fails on the first read of its frame, and the miter fails on ``rd_data``.

Out of reset the capture flops hold 0 while the output of a bank is undefined. On the design without the gates a capture flop therefore takes a new value at the first ``clk_fw`` edge after reset without a read, unless the bank's output is 0, and the obligation fails at that edge, as a bad run that checks from reset on shows. It holds from the first edge on, which a harness register marks. Until the first read of a bank is captured, the gated flops hold 0 where the ungated ones hold the undefined word, so ``rd_data`` differs in those cycles (a bad run that compares it without ``rd_valid`` fails right after reset). The miter shows ``rd_valid`` and ``front_select`` equal in every cycle and ``rd_data`` equal whenever ``rd_valid`` is set. The scan sequencer reads ``bank_rd_data`` only into its north-band register, whose leaf gate is enabled by ``bank_rd_valid``.

The gates of both plane buffers are enabled by ``phase == 2'd1``. A buffer is read only after a read request in the last cycle of an ``sh_clk`` period has loaded its enable, and the macro reads at the edge that ends the next cycle (phase 0), so its output changes only at that edge. The capture flops take it at the end of phase 1 and the select registers at the end of phase 2. This schedule holds only while ``clk_pb`` runs in the cycle of a read request and in the three cycles after it, which the plane-output proofs assume and task ``pb_clock`` proves on the scan sequencer, the regional gate and the unit: ``shift_issued`` keeps ``clk_pb`` running for one period after the display stops. With ``phase == 2'd0`` both obligations fail and the miter fails at the ports, and without ``shift_issued`` in the request ``pb_clock`` fails. A plane buffer's output is undefined after reset as well, and the obligation holds from the first ``clk_pb`` edge after reset. The port registers take the select registers only for a period that read a buffer, and the miter shows every output of the unit equal in every cycle.

The port registers and ``sh_clk`` share ``u_port_gate``, enabled by ``phase[0] && (period_shift || port_shift)``. Each display output of the scan sequencer (``display_read``, ``display_lat``, ``display_lit``, ``display_row_load``) is qualified by ``shift_on``, and ``display_shift`` is ``shift_on`` itself; task ``display_shift`` proves on the sequencer, from an arbitrary state, that any of these flags implies ``display_shift``. With ``period_shift`` low the port registers load their idle values, and with ``port_shift`` low the last load was idle and ``sh_clk`` is low, so no port register can change and the gate stays shut while the display is blanked. With ``phase[0] && period_shift`` instead, the obligation fails in the period after the display stops, at the edge where ``sh_clk`` rises for the last shifted word. The period registers load only in the last cycle of an ``sh_clk`` period, and their gate ``u_period_gate`` is enabled by ``period_last``; with the enable one cycle early the obligation fails at the first load after reset.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Task of ``make gate-enable-proof``
     - Shows
     - Bad run that must fail
   * - ``frame_store_obligation``
     - Each frame-bank capture flop changes only with its gate's enable, from the first edge after reset
     - Each enable one cycle early, and the check from reset on
   * - ``frame_store_miter``
     - ``rd_valid`` and ``front_select`` equal with and without the gates, ``rd_data`` equal while ``rd_valid`` is set
     - Each enable one cycle early, and ``rd_data`` compared without ``rd_valid``
   * - ``plane_out_obligation``
     - Each plane-buffer capture flop changes only with its gate's enable, from the first ``clk_pb`` edge after reset
     - Each enable one cycle early, and the check from reset on
   * - ``plane_out_port_obligation``
     - Each port register and ``sh_clk`` change only with ``phase[0] && (period_shift || port_shift)``, each period register only with ``period_last``
     - The port enable without ``port_shift``, and the period enable one cycle early
   * - ``plane_out_miter``
     - Every output of the unit equal with and without the capture, period and port gates
     - Each capture enable one cycle early, and the port enable without ``port_shift``
   * - ``pb_clock``
     - ``clk_pb`` runs in the cycle of a read request and the three after it
     - ``shift_issued`` left out of the request
   * - ``display_shift``
     - In every state of the scan sequencer a display flag implies ``display_shift``
     - ``display_lit`` not qualified by ``shift_on``

A mutant that forces the enable of a new gate high gives the design without that gate, and the miters pass on copies of the RTL with the capture enables tied high. It changes clock power alone and no port. A mutant that forces an enable low leaves its registers at their reset values; with the capture enables tied low every obligation fails on the first read, and the miters fail on ``rd_data`` and at the ports.

Floorplan
---------

Release 3.0 places the block in a compact outline for a cost-down controller. The die is 2,749.92 by 1,719.90 um (4.730 mm\ :sup:`2`), against 3,020.16 by 1,958.04 um for releases 1.0 to 2.1, and its core is 2,729.76 by 1,697.22 um (5,687 sites by 449 rows, 4.633 mm\ :sup:`2`) with the die-to-core margins of release 2.1. The long edge lies south against the chip's I/O strip. The macros are placed in three rows below the north band, with their pins facing channel C or the south strip, and the logic that does not serve the bank interface or the port pins sits in the north band, the west corridor and the packet area. Every box below is found by the floorplan scripts from the core and the placed macros (``flow/floorplan_query.tcl``), in millimeters from the lower left corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Region
     - Box (x by y, mm)
     - Contents
   * - South strip
     - 1.06 to 2.73 by 0 to 0.03
     - PB read capture, PB select, port output registers, ``sh_clk`` divider
   * - Row P
     - 1.06 to 2.73 by 0.03 to 0.41
     - PB0 under FB_G0 and PB1 under FB_B0
   * - Packet area
     - 0.22 to 1.06 by 0 to 0.41
     - Packet unit, FIFO, dispatch, the packet side of the configuration unit
   * - Row F0
     - 0.22 to 2.73 by 0.41 to 0.78
     - FB_R0, FB_G0, FB_B0, directly above row P's halo
   * - Channel C
     - 0.22 to 2.73 by 0.78 to 0.93
     - Bank address and data registers, read capture registers, the mapper, the corner turn's stage registers east of V1, tie cells
   * - Row F1
     - 0.22 to 2.73 by 0.93 to 1.30
     - FB_R1, FB_G1, FB_B1, aligned over row F0
   * - North band
     - 0 to 2.73 by 1.30 to 1.70
     - Window buffer (west and center), lanes and gain-table registers (east of center), gain table (north-east corner, one site and one row inside the halo line, 2.29 to 2.71 by 1.55 to 1.67)
   * - West corridor
     - 0 to 0.22 by 0 to 1.30
     - ``clk_core`` trunk entry, configuration unit, the mapper's write bus to channel C

The row of three 1024x64 macros with its two 60 um channels and the east halo is 2,493.44 um long, so the corridor takes the rest of the core's width, 236.16 um on the site grid (216.16 um placeable beside column 0's halo). The 60 um gaps between the macro columns line up into two vertical channels. V1 runs between FB_R and FB_G at x 1.021 to 1.081 mm, and V2 runs between FB_G and FB_B, and between PB0 and PB1, at x 1.865 to 1.925 mm. Each macro keeps a 20 um halo. Soft placement blockages keep logic out of the mouths of the two channels. Row P stands 30 um above the core's south edge with its halo, row F0 stands on row P's halo (the 23.5 um gap of release 2.1 is closed), and channel C keeps its 183.54 um between rows F0 and F1.

The frame banks block Metal1 to Metal4, and the corner turn's 48-bit plane words must reach the plane buffers' pins on their south edge. V2 is the only route that does not cross a macro, and it ends between the two plane buffers. The corner turn's stage registers are therefore placed in channel C east of V1, between the lanes, whose values cross row F1 on the upper layers, and V2, and its write bus (48 data bits, 10 address bits and the enables) is registered at V2 and again in the south strip. The placer split stage 0 between the band and the channel, so the flow moves every stage register above the channel into it after global placement, which keeps each slot's clock tree on one side of row F1.

Channel C holds only the bank interface, because all bank signal pins of rows F0 and F1 sit on its edges. Its cell density must stay at or under 55%. The window buffer (3,072 flops) and its select would have filled the channel to about 69%, so they are placed in the north band beside the lanes. The three captured 64-bit bank words cross row F1 on TopMetal1, with a register at each end, which adds 2 cycles to every refill and is counted in the row schedule.

The pins of the packet stream and of the port bus are on the south edge in the order of the chip's I/O strip, which release 3.0 keeps from release 2.1. The pin order is given in the integration notes (section South-edge pin order). The pin script spreads each group over a span that it derives from the macro plan: the packet stream from the west edge of column 0 to 16 um past its east edge, and the port bus from 16 um past the west edge of column 1 to 30 um short of the core's east edge. ``clk_core``, ``rst_core_n`` and the scan ports are on the west edge, from the middle of channel C to 6 um below the top of row F1, with ``clk_core`` at the height of channel C.

Region budget
~~~~~~~~~~~~~

The smaller core loses 1.17 mm\ :sup:`2` against release 2.1, and the corridor and the north band carry nearly all of it. The cells are therefore budgeted by region against each region's free area, which is its area less the macros and their halos. The cell areas of release 2.1 are those of its placed layout (the r82 placement, ``scripts/region_budget.py``, combinational cells counted with the unit that drives most of their nets), and those of release 3.0 are its budget, made from the same units before the floorplan scripts were changed.

.. list-table::
   :header-rows: 1
   :widths: 16 13 13 11 13 13 11 10

   * - Region
     - Free, r82 (mm2)
     - Cells, r82 (mm2)
     - Density, r82
     - Free, 3.0 (mm2)
     - Budget, 3.0 (mm2)
     - Density, 3.0
     - Limit
   * - North band
     - 1.754
     - 0.615
     - 35.1%
     - 1.004
     - 0.480
     - 47.8%
     - 55%
   * - West corridor
     - 0.637
     - 0.025
     - 3.9%
     - 0.282
     - 0.110
     - 39.0%
     -
   * - Channel C
     - 0.362
     - 0.169
     - 46.6%
     - 0.361
     - 0.169
     - 46.8%
     - 55%
   * - Packet area
     - 0.363
     - 0.063
     - 17.2%
     - 0.343
     - 0.110
     - 32.1%
     -
   * - South strip
     - 0.050
     - 0.023
     - 45.3%
     - 0.050
     - 0.023
     - 46.0%
     -
   * - Rows P, F0 and F1 (channels V1 and V2)
     - 0.083
     - 0.017
     - 20.5%
     - 0.037
     - 0.012
     - 32.4%
     -

In r82 the north band holds the window buffer and the sequencer (0.262 mm\ :sup:`2`), the configuration unit (0.135), the lanes (0.135), the gain-table registers (0.043) and repair buffers (0.036). At 1.004 mm\ :sup:`2` free it could not keep the configuration unit beside the rest without reaching 61%. The budget therefore moves the configuration unit (0.157 mm\ :sup:`2` in all) to the west corridor and the packet area, which it writes from and which are lightly filled, and keeps the gain table in the band, at its east end beside the lanes that read it. The band then holds 0.480 mm\ :sup:`2`, 47.8%. The placement of r106 holds 0.460 mm\ :sup:`2` in the band (45.9%), 0.112 in the corridor (39.5%), 0.180 in channel C (49.9%, with the corner turn's stage registers, see above, and 0.019 mm\ :sup:`2` of the configuration unit at its west end) and 0.130 in the packet area (38.0%). No fence holds the configuration unit, since fences spread their members evenly over the whole region and drove the lanes out of the band (r89).

The band's density limit is derived as channel C's is. The tree, the hold repair and the spare cells add about 7% to the cells of a region after placement (0.910 mm\ :sup:`2` placed against 0.974 routed in r82), so a region placed at 55% ends at about 59%, one point over the placement density of 58% at which the flow spreads the cells. The band is held to 55% at placement, like channel C, and both are checked by ``make check-floorplan``, which takes its windows from the sign-off level (``[vars]`` of ``signoff/coquina_sfmt_compact.toml``).

**Utilization.** The macros take 2.161 mm\ :sup:`2` (2.556 with their halos) and the placed cells 0.910 mm\ :sup:`2` in r82. The 53% starting utilization of the first outline was set on the placed cells (52.9% in r82), and it would need a core of 5.80 mm\ :sup:`2`, more than the whole slot. The derivative's starting utilization is taken the same way on its own core: (2.161 + 0.910) / 4.633 = 66.3%. A routed layout may sit up to 4 points above it (67.7% with the routed cells of r82), and 1 point below covers a smaller netlist, so ``make utilization`` and ``make check-floorplan`` hold 65.3% to 70.3%.

Power plan
----------

VDD and VSS are carried by Metal1 rails in the standard-cell rows, Metal5 stripes across the SRAMs' Metal4 supply pins, and TopMetal1 straps. The block's supply pins are its TopMetal1 straps, and nothing is drawn on TopMetal2, which belongs to the chip grid. Static IR drop is analysed with the chip grid's TopMetal2 straps taken to cross the block every 150 um, and their crossings with the block's TopMetal1 straps are the power sources. The limit of 3% per rail is the block's share of the chip's drop.

Standby is the blanked display with no packets. The cor and pb gates then stay off, because no correction window opens and no plane buffer is read, and fw and cfg open only while the block leaves reset. Only the trunk, the ungated ``clk_core`` sinks and the ``clk_rx`` tree keep switching. Standby standard-cell power must be at most 15% of full load at the typical corner, with full load taken over the steady window of the workload run (from display start to the last beat).

With the regional gates alone, standby was 31.4% of full load (r10), with full load averaged over the whole workload run. Most of the standby power went into registers on ungated clocks. The packet unit loaded idle stream data on every ``clk_rx`` edge and toggled the data pins of all 544 FIFO word flops, and the dispatch word, the FIFO pointers and the sequencer's row timer and window registers ran on the root clock. These registers now load on leaf gates (see Leaf gates), which brought standby to 1.878 mW against 13.028 mW, or 14.4% (r11). The port output stages added in r12 raised it to 1.999 mW against 13.016 mW, or 15.4%, which missed the target.

The power script breaks both figures down by class. In r12, 0.526 mW of the standby power went into the 54 port registers, ``sh_clk`` and their branch of the tree, which ran on every ``clk_core`` edge although they change only at the edges of ``sh_clk``. They now load through one leaf gate that opens at those two edges, which halves their clock activity and brings standby to 1.742 mW against 12.987 mW, or 13.4% (r18).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Standby class (typical corner)
     - r12 (mW)
     - r18 (mW)
     - r18 full load (mW)
   * - Clock root and trunk
     - 0.988
     - 0.926
     - 0.926
   * - Regional and leaf gates
     - 0.035
     - 0.040
     - 0.105
   * - Clock cells behind the gates
     - 0.024
     - 0.136
     - 3.443
   * - Clock cells feeding only the port stages
     - 0.224
     - 0.031
     - 0.031
   * - Port stages and ``sh_clk`` divider
     - 0.302
     - 0.177
     - 0.241
   * - Packet-path registers
     - 0.177
     - 0.177
     - 0.564
   * - Other registers
     - 0.168
     - 0.170
     - 5.910
   * - Combinational and repair cells
     - 0.068
     - 0.071
     - 1.754
   * - Leakage
     - 0.012
     - 0.012
     - 0.013
   * - Standard cells
     - 1.999
     - 1.742
     - 12.987

The trunk is now the largest share of standby. It runs to the 187 gates and must keep running, because the row timer counts through the blanked time. The branch below the port gate counts with the cells behind the gates in r18. These figures are estimates from routed layouts with nominal-RC extraction, measured at 9.615 ns.

At 8.333 ns the trunk runs to 188 gates, and the stream-loss registers sit behind a leaf gate of their own (see Leaf gates). On the release 2.0 layout standby is 1.949 mW against 14.779 mW at full load, or 13.2% (r66; 1.950 against 14.786 mW in r48). With the stream-loss registers on the ungated root it was 2.296 against 14.975 mW, or 15.3% (r32), which missed the limit. The power of the whole block in the workload run is 23.12 mW (r66; 23.13 mW in r48), against 20.45 mW for release 1.1 at 9.615 ns (r29).

Release 2.1 recovers power at 8.333 ns and must draw at most 20.8 mW in the workload run, with standby at most 15% of its own standard-cell full load. The breakdown of release 2.0 put 2.09 mW in the 480 capture flops of the 1024x64 macros, which took every edge of their regional clock, and 0.23 mW of standby in the port gate's branch and registers, which took every second edge while the display was blanked (r69). The capture flops, the period registers and, in standby, the port registers now load through gates that open only when they load (see Leaf gates), and the tree is built with a slew aim of 70 ps and eight sinks a cluster (see Clock plan). The class and part of each cell come from the project's power script, which walks the clock network from the clock ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class, typical corner
     - r66 full load (mW)
     - r66 standby (mW)
     - r82 full load (mW)
     - r82 standby (mW)
   * - Clock root and trunk
     - 1.064
     - 1.064
     - 1.039
     - 1.039
   * - Regional and leaf gates
     - 0.120
     - 0.047
     - 0.149
     - 0.052
   * - Clock cells behind the gates
     - 3.839
     - 0.131
     - 2.178
     - 0.035
   * - Clock cells feeding only the port stages
     - 0.027
     - 0.027
     - 0.006
     - 0.006
   * - Port stages and ``sh_clk`` divider
     - 0.289
     - 0.215
     - 0.248
     - 0.032
   * - Packet-path registers
     - 0.646
     - 0.188
     - 0.656
     - 0.189
   * - Other registers
     - 6.807
     - 0.194
     - 4.987
     - 0.194
   * - Combinational and repair cells
     - 1.975
     - 0.070
     - 2.024
     - 0.085
   * - Leakage
     - 0.013
     - 0.012
     - 0.013
     - 0.012
   * - Standard cells
     - 14.779
     - 1.949
     - 11.300
     - 1.646

Standby is 1.646 mW against 11.300 mW, or 14.6% (r82), and the whole block draws 19.62 mW in the workload run, 8.267 mW of it in the macros (r82). The ratio is the binding figure: the capture gates saved 2.87 mW at full load and nothing in standby (r70), and the trunk moved by up to 0.3 mW between trees of the same settings (r71 to r78), so any change that rebuilds the tree must measure the ratio again. Power recovery by the routed repair saved 0.029 mW at full load and nothing in standby, and is not used (r80).

Spare cells
-----------

Spare cells let a later fix be made in metal alone. They are added after global placement in 19 groups on the layout of release 1.0.1 and 20 on that of release 2.0 (480 cells and 160 tie cells, r48 and r65), because a grid group is left out only where a unit's group is within 150 um, and the sequencer's groups moved with its placement (anchor at 1174, 426 um against 1281, 333 um). Each group holds 24 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - scan flip-flop with reset
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4, 5
     - 2-input NAND and NOR
   * - ``sg13g2_inv_1``
     - 3
     - inverter
   * - ``sg13g2_mux2_1``
     - 3
     - 2-input multiplexer
   * - ``sg13g2_xor2_1``
     - 1
     - exclusive OR
   * - ``sg13g2_a21oi_1``
     - 3
     - AND-OR-invert
   * - ``sg13g2_buf_2``
     - 1
     - buffer

Six groups stand 60 um around the median place of the scan sequencer's refresh and blanking control (its registers outside the window buffer, at the east end of the packet area), and four around that of the configuration registers. The window buffer holds 3,088 of the sequencer's 3,847 cells and lies 1.3 mm north of that control, so the sequencer's groups are placed by its control, where a change of the blanking connects. The other nine lie at a pitch of 1,000 by 560 um from the south strip up, each moved to the nearest place that is 22 um clear of every macro, and are left out where a unit's group is within 150 um. The groups thus cover the south strip, the west corridor, channel C and the north band. The 456 cells are 1.1% of the 41,250 placed cells, and their 152 tie cells add 0.4%.

Every input is tied low through a tie cell shared by up to eight pins of its group, so each flip-flop has its clock and reset held low and its output at 0. Outputs are left open. The cells and their tie nets are marked dont-touch, so the repairs leave them alone, and they are added after the scan chains are stitched, so they join no chain. Names start with ``spare_g`` and the group number (``spare_g05_mux2_1_2``, ``spare_g05_tie_3``), so a change script finds them by query.

The mix was chosen for the next expected change, which blanks the display on stream loss with about 20 flip-flops and 80 gates beside the scan sequencer. A sketch of that logic (an 8-bit timeout, an 8-bit count and two flags) maps onto these cell types alone as 18 flip-flops and 94 gates, and fits on the 144 spare cells within 150 um of the median place of the scan sequencer's control (``make spare-fit``, which fails with a 16-bit count).

Equivalence, LVS and the project's checks treat the spares as follows. The equivalence checks compare outputs and the registers that reach them, so the spare flip-flops, whose outputs reach nothing, do not take part. LVS compares the layout with the netlist written from the same database, and both hold the spares. The gated-share count and the clock-tree script leave out flip-flops whose clock is driven by a spare tie cell, and print how many. The power script gives the spares a class of their own, which has leakage only.

The scan-chain trace of ``make scan-shift`` and the floorplan check take a spare flip-flop as idle while a tie cell holds its clock. An idle one must be on no chain, and every other scan flip-flop must be on a chain. A spare in use, clocked from the tree, may be on a chain, as the stream-loss change's flip-flops are. Both checks fail when either rule is broken and name the first flip-flop concerned, and for the second rule they also give the number of flip-flops off the chains. ``make scan-chains-bad`` and ``make check-floorplan-spare-bad`` stitch the first idle spare flip-flop into a chain of the routed and the placed DEF, in front of the nearest chain flop. Each check must fail there with its idle-spare fault, and must pass the same stitch once the spare is clocked from that flop's clock net. ``make scan-chains-bypass-bad`` and ``make check-floorplan-bypass-bad`` take a flop off its chain in the same two DEFs. The flop is the first by name whose output drives the scan input of the next chain flop directly. Its scan source is connected to that next flop's scan input instead, and its own scan input to its output, so the chain still reaches scan_out. Each check must fail there with the off-chain fault alone, naming that flop.

Sizes and margins
-----------------

The main sizes and margins of the implementation are derived below from the macro data of the PDK at the slow corner. Every timing budget is given at the ``clk_core`` period of release 2.0, 8.333 ns, with the 5% OCV derate and the 0.29 ns of setup uncertainty of the constraints. Figures named r30 and r31 are measured on those routed layouts (``make timing-classes``, ``make clock-tree``); the others are derived here.

**Macro area.** The 1024x64 macro is 784.48 by 336.46 um (0.264 mm\ :sup:`2`) and the 256x32 macro is 416.64 by 118.78 um (0.049 mm\ :sup:`2`). Eight of the first and one of the second take 2.16 mm\ :sup:`2`.

**Core.** A row of three macros with two 60 um channels is 2,473.44 um long, and 2,493.44 um with the halo at its east end. The slot of release 3.0 allows a die of 2,750 by 1,720 um, which on the site and row grid and with the die-to-core margins of release 2.1 (10.08 um at each side, 11.34 um at the bottom and the top) gives a die of 2,749.92 by 1,719.90 um and a core of 5,687 sites by 449 rows, 2,729.76 by 1,697.22 um (4.633 mm\ :sup:`2`). The west corridor takes the rest of the width, 236.16 um on the site grid. The macros and the placed cells of r82 (0.910 mm\ :sup:`2`) fill it to 66.3%, the derivative's starting utilization; the first outline was 3,000 by 1,935.36 um at 53% (5.806 mm\ :sup:`2`).

**Heights.** Each macro row is 336.46 um high. Row P stands at 50.00 um, 30 um above the south edge's halo line for the south strip, row F0 at 426.46 um on row P's halo, and row F1 at 946.46 um, which leaves channel C its 183.54 um. Row F1's halo ends at 1,302.92 um, so the north band is 394.30 um high. The first outline had rows at 50, 450 and 970 um with 23.54 um between the halos of rows P and F0 and a band of 605 um.

**Macro pins.** The setup and hold of the 1024x64 macro per pin, read from the kit's Liberty views (``RM_IHPSG13_1P_1024x64_c2_bm_bist`` at the slow corner, 1.08 V and 125 C, and at the fast corner, 1.32 V and -55 C). Each range covers the whole table, rising and falling data, over clock transitions of 0.008 to 0.595 ns and data transitions of the same range; the column for a clock transition of 0.008 ns gives the first row of the tables alone. The setup of ``A_ADDR`` holds when the macro is enabled for a read or a write, that of ``A_WEN`` and ``A_REN`` when ``A_MEN`` is high, and that of ``A_DIN`` and ``A_BM`` on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Pin
     - Setup, slow, whole table (ns)
     - Setup, slow, clock transition 0.008 ns (ns)
     - Hold, slow, whole table (ns)
     - Hold, fast, whole table (ns)
   * - ``A_MEN``
     - -0.210 to +0.974
     - +0.322 to +0.974
     - -0.163 to +0.907
     - -0.136 to +0.482
   * - ``A_WEN``
     - -0.222 to +0.970
     - +0.314 to +0.970
     - -0.167 to +0.911
     - -0.136 to +0.482
   * - ``A_REN``
     - -0.612 to +0.646
     - -0.077 to +0.646
     - -0.124 to +0.939
     - -0.124 to +0.493
   * - ``A_ADDR``
     - -1.268 to -0.073
     - -0.737 to -0.073
     - +0.173 to +1.380
     - -0.011 to +0.642
   * - ``A_DIN``
     - -1.102 to -0.308
     - -0.935 to -0.308
     - +0.412 to +1.218
     - +0.075 to +0.479
   * - ``A_BM`` (tied to ones)
     - -1.102 to -0.308
     - -0.935 to -0.308
     - +0.412 to +1.218
     - +0.075 to +0.479

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``A_CLK`` to ``A_DOUT``, whole table
     - Slow (ns)
     - Fast (ns)
   * - Rising output
     - 7.274 to 7.580
     - 2.672 to 2.796
   * - Falling output
     - 7.165 to 7.442
     - 2.638 to 2.749

``A_ADDR`` and ``A_DIN`` (and ``A_BM``, whose tables are those of ``A_DIN``) have negative setup at the slow corner in every entry of their tables, so their paths gain from it. At the fast corner they reach +0.115 ns (``A_ADDR``) and +0.025 ns (``A_DIN``) at the slowest transitions. The enables do not have negative setup: ``A_MEN`` and ``A_WEN`` need up to +0.97 ns and ``A_REN`` up to +0.65 ns at the slow corner. The macro clock offset comes out of these setup paths, since the macro's clock edge arrives about 0.3 ns before those of the flops around it, which drive its pins, and they keep more than 4.7 ns of slack in r31 (see the table of path classes below). Hold at ``A_DIN`` and ``A_ADDR`` needs up to 0.479 and 0.642 ns at the fast corner and 1.218 and 1.380 ns at the slow one, and is repaired at both. The offset adds to the hold margin at these pins, because the data are launched by flops whose clock arrives after the macro's.

**SRAM read path.** The 1024x64 read into its capture flop needs about 8.02 ns at the slow corner: a clock-to-output of 7.31 to 7.33 ns at the load of the capture flop, 7.69 ns with the 5% derate, and about 0.33 ns of setup of the scan flop that captures it. The cycle offers 8.333 ns less 0.29 ns of uncertainty, 8.043 ns, which leaves about +0.02 ns with no offset (derived). The macro clock offset of 0.3 ns (see Clock plan, Macro clock offset) nets about 0.23 ns under the derates and brings the margin to about +0.25 ns (derived). The measured slack is +0.114 ns on r30, whose offsets of 0.163 to 0.200 ns the tree gave by itself, and +0.225 ns on r65 with the offset step (+0.224 ns on r48). Nothing is left for logic, so each ``A_DOUT`` bit is captured next to the pin with no logic in front. Every read is a one-cycle read; release 2.0 uses no read over two cycles.

The 256x32 gain table is read in one cycle as well. Its read fits with about +2.2 ns (derived from the plan) and has +2.444 ns on r48 and r65 and +2.471 ns on r82, so it has no offset.

**Path classes.** The worst setup slack of each class of paths of the timing plan, at the slow corner with OCV and uncertainty, on the routed layouts r30 and r65 (``make timing-classes``):

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Path class
     - Budget or margin of the plan at 8.333 ns (derived)
     - r30 (ns)
     - r65 (ns)
   * - 1024x64 read into its capture flop
     - +0.02 ns with no offset, about +0.25 ns with it
     - +0.114
     - +0.225
   * - 256x32 read
     - about +2.2 ns
     - +2.351
     - +2.444
   * - 1024x64 ``A_MEN``
     - setup up to +0.97 ns, less the offset
     - +4.471
     - +5.391
   * - 1024x64 ``A_WEN``
     - setup up to +0.97 ns, less the offset
     - +4.579
     - +4.746
   * - 1024x64 ``A_REN``
     - setup up to +0.65 ns, less the offset
     - +4.774
     - +4.909
   * - 1024x64 ``A_ADDR``
     - negative setup, less the offset
     - +4.096
     - +5.282
   * - 1024x64 ``A_DIN``
     - negative setup, less the offset
     - +5.957
     - +6.008
   * - Lane, column-gain product
     - no stage added (see Row schedule)
     - +0.604
     - +0.852
   * - Lane, value
     - not listed
     - +1.289
     - +1.661
   * - Regional gate enables
     - about 6.7 ns of path (see Clock plan)
     - +5.448
     - +5.440
   * - ``port_*`` register to pin
     - 3.74 ns (see Port budgets)
     - +2.472
     - +2.547
   * - Packet stream (``clk_rx``)
     - 9.12 ns pin to register, 8.32 ns register to pin
     - +7.271
     - +7.325

The lane's column-gain product is the path for which the plan proposed one more lane stage; with +0.604 ns on r30, +0.292 ns on r31 and +0.852 ns on r48 and r65 and +0.682 ns on r82 it closes without it.

**Read-to-pin latency.** The plane data take 4 ``clk_core`` cycles from the read to the pin, against the limit of 5. The count starts with the cycle of the read edge at the plane buffer's clock pin, which is the first, and ends with the cycle in which the port register loads the word. The bench measures it on every shifted word when a probe in the macro model reports the plane-buffer reads (``make bench-latency``, see Verification limits). A run then fails on a word that takes more than 5 cycles, on a word that has not reached the pins 12 cycles after its read, and on a run that shifts with no word measured. In the bench check of bench-latency on the r18 layout, the worst figure is 4 cycles in every run that shifts, on the RTL, the synthesis netlist and the layout's netlist. It covers 262,458 words in nine runs on the RTL and 260,633 words in eight runs on each netlist. These measurements are those of releases 1.0 to 1.1. Release 2.0 keeps the same pipeline with one-cycle reads, so its budget is again 4 of 5 cycles; the count is in cycles and does not change with the period.

**Port budgets.** The budgets are counted from the mean clock arrival at the port registers, and insertion delay does not consume them. Each port has a register at its pin.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Ports
     - Clock (ns)
     - Uncertainty (ns)
     - External delay (ns)
     - Left in the block (ns)
   * - ``s_axis_*`` inputs
     - 16.0
     - 0.48
     - 6.4
     - 9.12, pin to register
   * - ``s_axis_tready``
     - 16.0
     - 0.48
     - 7.2
     - 8.32, register to pin
   * - ``port_*``
     - 8.333
     - 0.29
     - 4.3
     - 3.74, register to pin (5.03 at 9.615 ns)
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_mode``, ``scan_clk``, functional mode
     - 8.333
     - 0.29
     - 4.1665
     - 3.88, pin to register (4.52 at 9.615 ns)
   * - ``scan_out[6:0]``, functional mode
     - 8.333
     - 0.29
     - 4.1665
     - 3.88, register to pin (4.52 at 9.615 ns)
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - 16.0
     - 0.48
     - 8.0
     - 7.52
   * - All ports in shift mode
     - 40.0
     - 0.48
     - 10.0
     - 29.52

The figures left in the block are derived: the clock less the uncertainty and the external delay. The ``port_*`` budget of 3.74 ns has +2.547 ns of slack on r65 and +2.497 ns on r82. The external delays of the test ports are half a period of their clock, so they shrink with ``clk_core`` (see Clocks and modes).

The 53 ``port_*`` outputs and ``sh_clk`` are launched by flops in the south strip on the same ``clk_core`` edge. Their spread (local skew plus the difference in clock-to-pin delay) must stay within the 1.2 ns window after the fall of ``sh_clk``. It was 0.526 to 0.645 ns after the fall at the slow corner in r21. The window depends on the output stages and the local tree, not on the period, so the limit and the stages are unchanged in release 2.0. At 8.333 ns the LED drivers then see 2 x 8.333 - 1.2 = 15.47 ns of setup before the rising edge of ``sh_clk`` and about 16.67 ns of hold after it (18.0 and 19.2 ns at 9.615 ns, derived).

**Throughput.** With four lanes, 3,072 values of a row are corrected in 768 cycles, inside the 896 plane writes. The workload run measures 940 of the 1,000 cycles allowed (``FIGURE row_write_cycles``, r08, and again at 8.333 ns on the release 2.0 sources), which leaves 60 cycles (see Row schedule). The count is in cycles, so the window of 940 cycles takes 7.83 us at 8.333 ns (derived).

Targets
-------

Timing is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. The own checks run on the routed layout with nominal-RC extraction, so their timing and power figures are estimates.

The results below are those of the layout of release 1.0.1 (r21) unless another run is named, and the targets hold for releases 2.0 and 2.1 at 8.333 ns. Release 2.1 adds its release rows, which ``make release-clock``, ``make release-power`` and ``make release-slack`` hold, and its results are named r82. The results of release 2.0 that only its sign-off run gives, among them the final setup and hold slack, the power, standby against full load, the cell counts and the chain lengths, are given in *Release history*, section Release 2.0. The clock figures of r31 are given under Clock plan, and its slack by path class under Sizes and margins.

The compact outline of release 3.0 holds every target below and the release rows of release 2.1, and adds the rows of its own. Its results come from the layout r126 of the packet-path repair (release 3.0.1), its sign-off record r127 and its release run r128 from a clean clone (run record r118 to r131); the layout r111 of release 3.0 before the repair, signed off in r112 and r113, is given in brackets where it differs:

.. list-table::
   :header-rows: 1
   :widths: 30 16 32 22

   * - Target of release 3.0
     - Limit
     - Result (r126, r127)
     - Checked by
   * - Die area, width, height
     - 4.73 mm2, 2,750 um, 1,720 um
     - 4.730 mm2, 2,749.92 by 1,719.90 um
     - ``make signoff`` (goals)
   * - Placed cells
     - 62,000
     - 42,152 (r111: 42,186)
     - ``make signoff`` (goals)
   * - Utilization, cells and macros over the core
     - 65.3% to 70.3% around 66.3%
     - 67.47% (r111: 67.46%)
     - ``make utilization``, ``make check-floorplan``
   * - North band and channel C cell density after placement
     - 55% each
     - 45.6% and 50.2% (r111: 45.9% and 49.9%)
     - ``make check-floorplan``
   * - Regional mean arrival against the domain's, both modes
     - 0.12 ns
     - -0.096 (cfg) to +0.065 ns (fw, shift) (r111: -0.032 to +0.092 ns)
     - ``make clock-tree``
   * - ``clk_core`` and ``scan_clk`` insertion / skew (release rows)
     - 2.65 / 0.55 ns
     - 2.617 / 0.545 and 2.644 / 0.545 ns (r111: 2.617 / 0.531 and 2.649 / 0.531 ns)
     - ``make release-clock``
   * - 1024x64 clock offset
     - 0.25 to 0.4 ns
     - 0.287 to 0.323 ns (r111: 0.257 to 0.396 ns)
     - ``make clock-tree``
   * - Clock-path slew at the typical corner
     - 150 ps
     - 140 ps, no pin over (r111: 136 ps)
     - ``make clock-tree``
   * - Power in the workload run, standby against full load
     - 20.8 mW, 15%
     - 19.503 mW, 13.2% (1.476 / 11.180 mW) (r111: 19.285 mW, 12.9%)
     - ``make release-power``, ``make power-ratio``
   * - Setup / hold slack (release rows)
     - +0.10 / +0.028 ns
     - +0.145 / +0.040 ns (r111: +0.144 / +0.051 ns)
     - ``make release-slack``
   * - Static IR drop per rail
     - 3%
     - 0.034% (r111: 0.029%)
     - ``make signoff``

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Target
     - Limit
     - Result
     - Checked by
   * - Setup and hold slack in both modes, both corners
     - 0 ns or more
     - Setup +0.242 ns, hold +0.044 ns (r82; release rows +0.10 and +0.028 ns). Setup +1.369 ns, hold +0.036 ns (r21). Hold was -0.237 ns in shift mode before the ECO stage (r08).
     - ``make signoff``, ``make release-slack``
   * - Clock insertion delay per domain, SRAM clock pins included
     - 2.7 ns at most
     - ``clk_core`` 2.387 ns, ``clk_rx`` 1.193 ns, and ``scan_clk`` 2.411 ns over both trees in shift mode (r82, release row 2.65 ns). ``clk_core`` 2.591 ns, ``clk_rx`` 1.126 ns, ``scan_clk`` 2.616 ns (r66). ``clk_core`` 2.531 ns, ``clk_rx`` 1.306 ns, ``scan_clk`` 2.555 ns (r21; 2.896 ns on the r18 layout)
     - ``make clock-tree``
   * - Clock skew per domain, SRAM clock pins included
     - 0.6 ns at most
     - ``clk_core`` 0.469 ns, ``clk_rx`` 0.044 ns, ``scan_clk`` 0.469 ns in shift mode, with the macro clock offset (r82, release row 0.55 ns). 0.492, 0.041 and 0.492 ns (r66). 0.398, 0.076 and 0.398 ns (r21)
     - ``make clock-tree``
   * - Clock offset of each 1024x64 macro against the mean of its capture flops, slow corner (release 2.0)
     - 0.25 to 0.4 ns, 0.3 ns planned
     - 0.278 to 0.374 ns on the frame banks, 0.347 and 0.304 ns on the plane buffers (r82); 0.287 to 0.374 ns (r66)
     - ``make clock-tree``
   * - Clock-pin slew at the typical corner
     - 150 ps at most
     - 133 ps at worst over every pin of the tree (r82), 127 ps (r66); 5 pins at 162 to 205 ps on r48 (see Tree sizing); 116 ps (r21)
     - ``make clock-tree``
   * - Change of the ``port_*`` outputs after the fall of ``sh_clk`` at the pins
     - 1.2 ns at most
     - 0.526 to 0.651 ns at slow, 0.332 to 0.409 at typical, 0.227 to 0.283 at fast (r82); 0.526 to 0.645, 0.331 to 0.405 and 0.225 to 0.279 ns (r21). It was not met before the port output stages were placed at their pins (0.639 ns before the fall, r10).
     - ``make sh-clk-window``
   * - Plane-buffer read to port pin
     - 5 cycles at most
     - 4 cycles worst over every shifted word of the runs that shift, on the RTL and both netlists (``make bench-latency`` in r22, 260,633 words on the layout's netlist)
     - ``make bench-latency``
   * - Correction window of a row (``bench_row_write_cycles``)
     - 1,000 cycles at most
     - 940 (r08), and 940 at 8.333 ns on the release 2.0 sources
     - Every bench run, figure from ``+test=workload``
   * - ``clk_core`` flops behind regional gates
     - 85% at least
     - 97.4%, 9,358 of 9,612, the spare flip-flops left out (r82); 97.5%, 9,358 of 9,594 (r21)
     - ``make gated-share``
   * - 1024-word macros behind regional gates
     - 8 of 8
     - 8 of 8 (r21)
     - ``make gated-share``
   * - Standby standard-cell power against full load, typical corner
     - 15% at most
     - 14.6%, 1.646 against 11.300 mW (r82); 13.2% (r66); 14.2% (r21). 31.4% in r10, 14.4% after the leaf gates of r11, 15.4% once the port output stages were added (r12), 13.4% with the port gate (r18)
     - ``make power-ratio``
   * - Power of the block in the workload run, typical corner (release 2.1 row)
     - 20.8 mW at most
     - 19.62 mW (r82); 23.12 mW in release 2.0 (r66)
     - ``make release-power``
   * - Static IR drop per rail
     - 3% at most
     - 0.035% (0.42 mV) (r82); 0.033% on VDD, 0.027% on VSS (r21)
     - ``make signoff``
   * - Utilization, cells and macros over the core
     - 53%, within 52% to 57%
     - 54.0% (r21)
     - ``make utilization``
   * - Cell density in channel C
     - 55% at most
     - 49.1% with six lanes (r03), 47.8% with four lanes (placed layout of the r08 design)
     - ``make check-floorplan``
   * - Nothing drawn on TopMetal2
     - none
     - None (r21)
     - ``make tm2-spacing``
   * - Unknown control outputs after reset
     - none
     - None in 201,464 samples (r21)
     - ``make x-after-reset``
   * - Scan shift through every chain
     - 8 chains
     - Six chains of 1,371 flops, one of 1,368 and one of 618, no spare flip-flop on a chain (r21)
     - ``make scan-shift``
   * - Placed cells
     - 62,000 at most
     - 30,973 after synthesis, 42,590 placed, 480 of them spare cells (r66); 30,074, 41,250 and 456 (r21)
     - ``make signoff``

   * - Antenna ratio on the block's GDS, strict deck
     - 200 at most
     - 199.5 worst, 154.8 on input-port nets, 164.1 on clock nets (r21)
     - ``make antenna-strict``
   * - Timing models against flat timing of the routed block
     - 20 ps at most
     - 3 ps at most, every corner and port group (r21)
     - ``make model-check``
   * - Hand-off SDC against the netlist
     - no warning
     - none (r21)
     - ``make views-sdc-read``
   * - Spare cells beside the scan sequencer's control for the expected stream-loss change
     - its sketch fits
     - 112 cells of the sketch on 144 spares within 150 um (r21)
     - ``make spare-fit``

``make own-checks`` runs the thirteen own checks in the table, and ``make own-bad`` shows each of them failing on a bad input, and the scan-chain trace failing on an idle spare flip-flop in a chain and on a flop taken off its chain. ``make ci`` runs the bench through the sign-off command, the blanked-display check with its bad case, the latency check on the RTL with its bad case, placement, equivalence, the early sign-off and the floorplan check with its three bad cases, a broken floorplan, an idle spare flip-flop in a chain and a flop taken off its chain.

Verification limits
-------------------

The layout of release 3.0.1 (r126) passes the sign-off command under the release bars from a clean clone (r128, SIGNOFF PASS, 32 passed) and in the work tree (r127, 31 passed), with every own check and every release row, and the kit's extra rules found no marker under 862 rules on its GDS (r129, 75 minutes). Its first layout r122 missed the release row of setup at sign-off (r123), which the ECO stage's setup repair on the slow corner's capacitance mended (run record r118 to r131). The compact layout of release 3.0 (r111) passed the sign-off command under the release bars from a clean clone (r113, SIGNOFF PASS, 32 passed) and in the work tree (r112, 31 passed), with every own check and every release row. Its earlier layout r106 (r107) missed the clock-tree check and the release rows of skew and setup after three clock plans (run record r88 to r108); the fourth plan changed the ECO stage's clock steps alone (run record r109 to r117). The kit's extra rules ran on r111, the GDS of the clean clone of r113, and found no marker under 862 rules, in 58 minutes (r114).

Every target is met on the layout of release 1.0.1 (r21), and a clean clone rebuilds the same layout (r22). Release 1.1 adds the stream-loss change in metal on that layout; its own targets, masks from Metal4 up unchanged among them, and every own check that applies to it are met on its layout (r27), which a clean clone rebuilds (r29). The sign-off configuration runs the kit's main DRC rules, as the release bar does above 10,000 cells. The extra rules ran on the same layout from a configuration of their own and found no marker under 862 rules, in 136 minutes, most of it in the extra deck, which runs flat on one core. On the 1.0 layout, with about 627,000 one- and two-site fill cells, they had not finished after three hours. On the first layout of release 2.0 (r48, rebuilt by a clean clone in r56) every target was met but the clock-path slew at the typical corner, and the extra rules found no marker under 862 rules, in 117 minutes. On its release layout r65 every target is met (r66, and r67 from a clean clone; see Clock plan, Tree sizing), and the extra rules found no marker under 862 rules, in 146 minutes (r68). On the layout of release 2.1 every target and every release row is met (r82 in the work tree; r83 and r86 from clean clones under the release bars, each with the same DEF), and the extra rules found no marker under 862 rules, in 154 minutes (r84). Its first sign-off, r81, failed the electrical check on a capture-gate enable at 2.586 ns against its slew limit of 2.507 ns and a plane-buffer address flop at 314.8 fF against 300 fF, which the ECO stage now buffers (see Tree sizing and the run record r69 to r80). No run checks metal density: the sign-off command notes that it was not checked, and the block carries no metal fill, which is left to the chip's fill step.

The read-to-pin latency is measured with a probe bound into the plane buffers' macro model. The sign-off command's bench may not reach inside the design, so neither its bench check nor its gate-level runs measure the latency. ``make bench-latency`` runs the same bench with the probe in the simulator instead, on the RTL and on both netlists, and ``make bench-latency-bad`` shows it failing on RTL with one more register stage behind the plane buffers. The netlists run without reset_min and scan_mode, because the cell models update a flop 0.1 ns after its clock edge, which fails their reset and shift-mode checks there. At 8.333 ns the RTL runs without scan_mode as well. The bench reads the first ``sh_clk`` level of shift mode from its first watched ``scan_clk`` edge, and with the project's cell models that level showed for one watched cycle (r48), which the bench counts as a fault, while every later level lasted two cycles. The sign-off command's bench passes the run. The functional display of the scan_mode run is therefore not measured for read-to-pin latency.

Four mutants of the RTL survive the bench in r18, because none of them changes what is seen at the ports within the rules of *Interface*. Three are those of earlier runs, and the fourth came with the port gate. Each of the three older ones was tried on a copy of the RTL with the bench runs and the test below. The sign-off of the stream-loss change (release 1.1) draws a fifth, in the mapper of the frozen RTL, which no test at the ports shows either. The sign-offs of release 2.0 (r48, r66) draw 30 mutants and the same five survive them (86.7% of all and 95% of control mutants caught, against the limits of 85% and 70%). The sign-off of release 2.1 (r82) draws six survivors: the five of release 2.0 and the packet unit's ``unlimited`` flag without its reset, a control mutant (86.7% of all and 90% of control mutants caught). The RTL of release 3.0.1 draws 30 and 20 mutants in r127, and four of the table survive them: the write-pointer synchronizer, ``column_phase``, ``port_shift`` and the gain table's memory enable. The mapper's slot-2 gate mutant is set aside, and the sign-off command proves the ``unlimited`` flag's mutant equivalent (90% of all and 95% of control mutants caught).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Mutant
     - Test tried
     - Reason it survives
   * - The first stage of a FIFO write-pointer synchronizer loses its reset.
     - The reset_min run, which applies both resets at the minimum length at each ``clk_core`` cycle of a beat's transfer, and, on a copy of the bench, core reset pulses of 0.5 to 4 ns during traffic.
     - The stage keeps sampling the write pointer while the read side is held in reset. With a reset of 256 ns or more the write side is cleared within three ``clk_rx`` edges, long before the read side is released, so the stage holds the cleared pointer at release. A pulse of a few nanoseconds can release the read side first, and the mutant then reads a word that was never written. *Interface* gives no outcome for a pulse shorter than its minimum, so no run may fail on it.
   * - The sequencer loads the upper half of the column bytes when ``column_phase`` is 3 instead of 2.
     - Every run that displays compares all 64 columns of every row against the model, with random images in the workload, grayscale and settings runs.
     - The window buffer's ports 8 to 15 are written at phases 8 to 13 of column 7 of a group and phases 0 and 1 of the next column. The schedule is fixed by the window counters and does not depend on the data, so the upper half holds the same words at phases 2 and 3 of every column.
   * - The gain table's memory enable loses its reset.
     - The core_reset run puts its first core reset on the row-gain reads at the start of a correction window, while the enable is set.
     - The enable stays set through the reset, because the cor gate is closed, and the macro makes one extra read of address 0 on the first edge after it. Its data goes to row-gain cache entry 0, which every window reads again before the lanes use it.
   * - ``port_shift`` loads at every edge of the port gate instead of only at the end of a period.
     - Every run compares ``sh_clk`` and the port bus with the model in every ``clk_core`` cycle. No other test was tried.
     - The register then takes the next period's value at the edge on which ``sh_clk`` rises, and ``sh_clk`` samples it only on that same edge, before the change. The value at the end of the period is the same, so the ports are equal in every cycle.
   * - The packet unit's ``unlimited`` flag loses its reset (control mutant, drawn in r82).
     - A miter of the packet unit against a copy without the reset, whose flag takes any value at power-up, both fed the same inputs from the same reset, with the beat registers' clock gate read as a load enable in each. PDR proves every output equal in every cycle (``make mutant-unlimited-proof``). A copy that also drops the load at the header beat fails on the ports after four cycles (``make mutant-unlimited-proof-bad``). The copies are made from the RTL at run time. No bench run was tried.
     - The flag is loaded at every header beat and read only through the payload limit in the PAYLOAD state, which is entered only from HEADER after a header beat. Its reset value is never read, and a later reset returns the state to HEADER, so the value that the flag keeps through it is overwritten before it is read.
   * - The enable of a gate of release 2.1 (a frame-bank or plane-buffer capture gate, the period gate, or the port gate without its shift terms) is forced high.
     - The miters of ``make gate-enable-proof`` on copies of the RTL with the capture enables tied high, which pass, and the obligations, which hold for every enable on the design without the gate.
     - The gate then passes every edge, which is the design before the gate was added, and only clock power changes. A mutant that forces such an enable low is caught by those proofs, and no port shows the difference of one forced high.
   * - The gate of the mapper's run slot 2 is enabled by ``word_index == 2`` alone, without ``!packet_abort && take && !header && pixel_packet && !bad``.
     - A directed run, case ``slot_gate`` on a copy of the bench, in three passes, the second and third with the stream idle at random in about 70% of its ``clk_rx`` cycles. Each pass sends a run cut by ``tlast`` on its third word, a ``tkeep`` fault on word 2 of a run and a ``clk_rx`` reset as the third word of a run is taken, each followed by the same runs again, and then a whole frame of packets that each stop at word index 2 before a packet of good runs. That frame is shown and compared. The run passes on the mutant and on the RTL (``make mutant-slot2-run``) and fails when slot 2 loads at every word index (``make mutant-slot2-run-bad``). A proof by induction of the mapper against a copy with the mutant, with each slot's clock gate read as a load enable, finds the other outputs equal in every cycle and the bank data equal at every write edge, given that a bad word ends its packet (``make mutant-slot2-proof``). Without that condition it fails on the bank data after 9 cycles (``make mutant-slot2-proof-bad``). The copies with the mutant are made from the RTL at run time.
     - The slot then also loads while word index 2 waits, and on a word that is cut, aborted or bad. The index leaves 2 only on the take of a good payload word, which loads the slot in both designs, or on ``tlast``, an abort or a header, which restart the run at word 0. The packet unit sets ``tlast`` on every bad word. The slot therefore holds the same word when its run is written, and the frame banks ignore their data pins in every other cycle.
