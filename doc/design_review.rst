Design review
=============

The architecture of the block was reviewed before design work by reviewers who had only the requirements and the architecture. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own hazards), recomputed its budgets and reported only faults that they could show with a failing case. Findings R1 to R10 come from that review. Findings S1 to S4 come from a second review of the same kind, made after the display timing and the resets had been specified. The fixes are now part of the specification or of *Interface*.

Findings E1 to E5 come from a review of the stream-loss change request of release 1.1, and their fixes are part of *Interface*, section Stream loss, and of the change plan, *Stream-loss change*. Before the patches were written, a review with no part in the change worked cases through the requirements, the specification and the change plan, and its findings E6 to E10 follow E5. The bench cases that cover them run on the patched RTL and on the ECO netlist.

Tests are named by their testbench run (``+test=NAME``), with the case where a run holds several, and checks by their make target. Figures name the run that measured them. The targets that are not met yet and the mutants that survive the bench are listed in the *Specification*, section Verification limits.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last plane of every row was lit on the wrong row. Plane 13 of row *r* was latched at cycle 3,584, and the row change that followed moved the row address to *r+1*, so a pixel with only bit 13 set stayed dark or lit row *r+1* (row 7 wrapped to row 0).
     - serious
     - The row address lags the shifting by one plane. The plane shifted in slot 13 is lit in slot 0 of the next row time at the old address, and the address changes at period 63 of slot 0 with the display dark.
     - ``+test=panel``: panel model with single pixels of 1 and 8,192 on rows 0 and 7.
   * - R2
     - Output-enable widths counted in ``clk_core`` cycles broke the 1.2 ns window. A width of 5 or 6 cycles moved an OE edge 9.6 to 28.8 ns away from any ``sh_clk`` fall, and a LAT of one ``sh_clk`` period spanned a rising edge.
     - serious
     - The ``port_*`` outputs are loaded only on the edge at which ``sh_clk`` falls, and widths are counted in ``sh_clk`` periods. LAT is high for the last period of a slot, and the drivers latch on its falling edge. OE is off while LAT is high.
     - ``+test=workload`` and ``+test=settings``: pin monitor with odd brightness values. ``make sh-clk-window`` on the routed layout at each corner: outputs change 0.231 to 0.691 ns after the fall over the three corners (r12).
   * - R3
     - Binary-weighted 14-bit grayscale did not fit the stated rates. With one slot of 64 periods a plane, OE reaches at most 63 periods and binary weights fitted only planes 0 to 5, while 14 bits need 16,383 LSB units in a row of 3,584 shift cycles.
     - serious
     - The shift rate and refresh are kept, and the weighting is spread over 32 refreshes by the slot schedule of S1.
     - ``+test=grayscale``.
   * - R4
     - Bad packets could not be dropped once written. The MAC flags a bad frame only on ``tlast``, after most of a long packet has left the 16-word FIFO, so a corrupt map entry took effect and misplaced a module in every later frame.
     - serious
     - Configuration packets carry at most 32 entries, are staged and are committed only on a good ``tlast``. A run that is incomplete at ``tlast`` is dropped. A back frame that took a bad or truncated pixel packet, or any ``tlast`` beat with ``tuser`` whatever header came before it, is marked damaged and is not swapped.
     - ``+test=bad_packets``: ``tuser`` on ``tlast`` and truncated packets of each type; ``tuser`` after a pixel header that failed its check, on a failed header that carries ``tlast``, after a ``tkeep`` fault, on a map packet and on a frame end.
   * - R5
     - A ``clk_rx`` reset in mid-packet made payload look like a header. The MAC is not reset and kept sending beats 21 to 49, and a pixel word decoded as a map header overwrote the map.
     - serious
     - Headers carry a sync field and a check. After a reset of the packet path the first beat is taken as a header only if it passes the check. Otherwise, and after any header that fails its check, the packet unit discards beats through the next ``tlast``.
     - ``+test=rx_reset``: ``rst_rx_n`` at each beat of pixel and configuration packets from a MAC that is not reset.
   * - R6
     - One-sided resets broke the FIFO and the port rule. ``tready`` fell 2 to 3 ``clk_rx`` edges after ``rst_core_n`` while beats were still accepted, and an rx reset moved the Gray write pointer by several bits at once, so the read side could see 23 words and replay a consumed map entry.
     - serious
     - Either reset resets both sides of the packet path, and the ``clk_rx`` side is released only after the core side. The two pointers restart together. Beats taken before the core reset reaches the ``clk_rx`` side are lost with their packet (see S2).
     - ``+test=rx_reset``, ``+test=core_reset`` and ``+test=reset_min``: each reset in each cycle of a FIFO transfer, at the minimum length, alone and together.
   * - R7
     - Settings and unblanking took effect mid-row. A table written at cycle 2,000 of a row gave planes 0 to 6 old widths and planes 7 to 13 new ones, and an unblank mid-row showed stale or uninitialized plane buffers (X in four-state simulation).
     - minor
     - Brightness and a blank take effect at the display refresh boundary. An unblank takes effect at the correction refresh boundary, and the first slot after it is dark. No uninitialized plane data is lit.
     - ``+test=settings``: settings and unblanks at many offsets of a row. ``make x-after-reset``: no unknown control output in 201,464 samples (r10).
   * - R8
     - Enable flops clocked from the trunk broke the 0.6 ns skew. The cor region has over 4,400 sinks and four buffer levels below its gate. A flop at the tap therefore led the leaves by at least 0.85 ns.
     - serious
     - Each enable flop sits beside its gate and is clocked from a balanced ungated leaf. The gate's clock pin is early by its subtree's insertion, which leaves the enable path about 8 ns.
     - ``make clock-tree`` over all ``clk_core`` clock pins: 0.393 ns of skew (r10). Timing of the enable paths at the slow corner in ``make signoff``.
   * - R9
     - Channel C was overfilled. The window buffer (3,072 flops), 384 capture flops and the lane select needed 0.26 mm\ :sup:`2` of the 0.376 mm\ :sup:`2` in the channel (69%) before clock buffers, ties and hold cells, while all 2,100 bank signal pins sit on its edges.
     - serious
     - The window buffer and its select are placed in the north band beside the lanes. The captured bank words cross row F1 on TopMetal1 with a register at each end, which adds 2 cycles to every refill.
     - ``make check-floorplan``: channel C density of 55% at most, 49.1% with six lanes (r03) and 47.8% with four (placed layout of the r08 design). ``+test=workload``: ``FIGURE row_write_cycles`` is 940 with four lanes (r08).
   * - R10
     - The outline as drawn was illegal. Three macros and two 60 um gaps need 2,473 um, past the 2.95 mm core edge, with no room for the 20 um halo.
     - minor
     - The core is 3,000 by 1,935.36 um. The macro row needs 2.994 mm including the west corridor and the east halo.
     - ``make check-floorplan``: each macro legal with its halo inside the core. ``make utilization``: 54.0% (r10).
   * - S1
     - One slot a plane made brighter pixels darker. Planes 6 to 13 were capped at one slot of 63 periods. A value of 128 was then lit for less time than 127, and 8,192 for less than 8,191.
     - serious
     - The slot schedule runs over 32 refreshes and lights plane *k* for exactly 2\ :sup:`k` periods at brightness 64, which gives exact binary weights.
     - ``+test=grayscale``: on-time sums of the panel model, where 127 and 128, and 8,191 and 8,192, differ by exactly one period.
   * - S2
     - An asynchronous reset of one domain disturbed running logic of the other. ``rst_rx_n`` cleared the dispatch in the middle of a map write, and ``rst_core_n`` dropped ``tready`` asynchronously into a running MAC.
     - serious
     - Each reset reaches the other domain through a synchronizer and acts on that domain's clock edge.
     - ``+test=rx_reset`` and ``+test=core_reset``.
   * - S3
     - A ``clk_rx`` reset alone left half a run in the mapper, and let an incomplete frame be displayed.
     - serious
     - After each reset of the packet path the mapper and the configuration unit take a synchronous abort, which drops the partial run and the staged entries and marks the back frame damaged.
     - ``+test=rx_reset``.
   * - S4
     - The four spare periods of a row shifted plane 0 by four columns.
     - serious
     - The four spare periods come first in slot 0 and shift zeros out of the drivers. The row address changes at period 63 of slot 0 with OE off, before plane 0 is latched.
     - ``+test=panel``.
   * - E1
     - The bench of release 1.0 writes random bits into bits ``[15:8]`` of the scan settings word, which 1.0 ignored. Read as the stream-loss timeout, they would give a random *T* and blank a live display.
     - serious
     - A sender writes the bits as zero to keep the behaviour of 1.0, as *Interface* and the integration notes state. The bench patch zeroes them and changes nothing else in the existing runs.
     - The eleven existing runs with the bits zeroed, on the patched RTL and the ECO netlist. ``+test=stream_loss``, case ``t_zero``.
   * - E2
     - No gated leaf sees every frame end and every boundary. A frame end can come in a cycle where the frame-write gate is closed, and a boundary in one where the timer gate is closed.
     - serious
     - The count, the frame-end flag and the loss flag are clocked from the ungated ``clk_core`` root branch, and the flag samples the pending swap in every cycle, since a swap made while the display is blanked is pending for one cycle only. The timer gate is open at every boundary, which ends an ``sh_clk`` period, but only in one cycle of four.
     - ``+test=stream_loss``, case ``window_edges`` (frame ends with the frame-write gate closed before each), case ``recovery`` (a swap made at once during the loss), and cases ``loss_t1`` and ``loss_t2`` at every boundary.
   * - E3
     - A frame end that found the back frame damaged cleared *M* and brought the display back on a stale frame.
     - serious
     - Only a pending swap clears *M*, and a frame end that finds the back frame damaged requests none.
     - ``+test=stream_loss``, case ``damaged``.
   * - E4
     - At *T* = 1 a frame end held behind a pending swap blanked a live stream, and the refresh for which a frame end near a boundary counts was not stated.
     - serious
     - A swap pending at any time since the previous boundary clears *M*, defined cycle by cycle through status flag 4. *Interface* states the window: a boundary on the 18th ``clk_core`` edge after the ``tlast`` beat or later takes the frame end, one on the 14th or earlier does not.
     - ``+test=stream_loss``, cases ``back_to_back`` and ``window_edges``.
   * - E5
     - "Reaches" could be read as equality, which never fires once *T* is lowered below *M*.
     - serious
     - The stream is lost when *M* >= *T*, both as they stand after the boundary.
     - ``+test=stream_loss``, case ``t_lowered``.
   * - E6
     - A frame end behind a burst of display control packets counts later than the counting window allows. In a simulation of the frozen RTL with no clock delay, 500 packets a case, a frame end directly behind 4, 8, 16 and 40 display control packets set the pending swap on edge 9 or 10, 10 or 11, 13 or 14, and 21 or 22 after its ``tlast`` beat, against 7 or 8 alone. Behind 8 of them a boundary on the 18th or 19th edge does not take the frame end, which *Interface* promised for every packet with no swap pending and no gamma or gain commit waiting. A scan settings packet behind 4 of them loaded brightness on edge 9 or 10, so its *T* can miss a boundary on the 18th edge.
     - minor
     - The configuration unit needs two ``clk_core`` cycles for each display control packet, its take and the cycle in which the next header waits for the commit, while the stream can deliver one every ``clk_rx`` cycle, so the packets behind a burst wait in the FIFO. The RTL stays as it is. *Interface*, section Stream loss, now also counts a packet as held when a display control packet was taken in the 32 ``clk_rx`` cycles before its ``tlast`` beat. Behind 40 of them, 31 pixel beats or a gap of 40 cycles brought the frame end back to edge 7 or 8. The change plan gives the derivation and the figures.
     - ``+test=stream_loss``, case ``window_edges``, with no display control packet in the 32 ``clk_rx`` cycles before each of its frame ends. Case ``control_burst``: a frame end taken 18 edges before a boundary directly behind 8 display control packets, which the bench accepts at that boundary or the next with *T* = 2, and which must clear *M* by the next one, where *T* = 1 keeps the display on. This case has run on the patched RTL only.
   * - E7
     - The nets that the change plan names for the new flip-flops are already at the Liberty fanout limit of 8 in the 1.0.1 layout. The leaf of ``brightness`` (``clknet_leaf_28__00794_``) has 8 sinks, and the core reset nets of ``correct_on`` (``net13896``) and ``brightness`` (``net10865``) have 8 loads each. The ungated ``clk_core`` leaves in reach of the sequencer's groups have 5 free pins (leaves 25, 29 and 30 with 5, 6 and 8 sinks) for the 10 flip-flops planned there. The configuration leaves within 130 um of its groups drive only leaf gates, whose clock pins are balanced early. ``display_boundary`` (5 loads) would gain at least 10 loads and the load enable ``_20200_`` 8.
     - serious
     - The change plan, section Placement and clocks, now gives each connection a net with free pins. ``frame_seen`` and ``stream_lost`` take leaf 25. ``missed`` takes a new leaf, a spare ``buf_2`` fed from ``clknet_12_6__f__00691_`` (2 loads), and ``timeout`` a new leaf, a spare ``buf_2`` fed from ``clknet_7_1__f__00794_`` (4 loads). The resets come from core reset nets with 11 and 12 free pins beside the two clusters, and ``display_boundary`` and the load enable reach their new loads through a spare ``buf_2``. Should the sequencer's new leaf miss skew, ``missed`` and ``stream_lost`` move to the timer gate's leaves beside the groups (15 free pins), which is open at every display refresh boundary.
     - The ECO script's count of the loads on every net that it connects, which must stay within 8. ``make clock-tree`` on the ECO layout, with the two new leaves.
   * - E8
     - The change plan's section Placement and clocks describes the groups of an earlier placement, beside the window buffer and 1.2 to 1.4 mm from every tap, with twelve nets over 1 mm through channel V1 and part of the change on ``spare_g11``. In the 1.0.1 routed database the six groups stand 42 um from ``display_boundary``, 49 to 66 um from the blank cone and ``correct_on`` and 32 um from an ungated leaf, and ``spare_g11`` is a group in the south strip, 490 um from the blank cone. A script built from that section would map the boundary logic onto the wrong groups.
     - serious
     - The section is rewritten from the 1.0.1 routed database. The sequencer's part, 10 flip-flops and about 83 gates, goes on the six groups, with at most one AOI21 to spare, and ``timeout`` on the four groups 38 to 237 um from its taps. Nine nets run over 1 mm, ``timeout[7:0]`` (about 2.0 mm) and ``swap_pending`` (about 1.7 mm). They run down the west corridor on Metal2, where at most 100 of 1,000 tracks are used, and through the packet area on Metal3, where at most 15 of 1,023 are used, so the change stays on Metal1 to Metal3. Each exceeds the 0.3 pF output limit of the spare cells and takes a repeater in ``spare_g16`` and in ``spare_g13`` on its way. The ten sequencer flip-flops join chain 0, which passes both the groups and the sequencer's control, so the longest chain grows from 1,371 to 1,381.
     - ``make spare-fit``: PASS, 144 spares within 150 um of the median place of the sequencer's control (1283, 336). The ECO script's report of the distance and length of every net it adds, the sign-off timing, capacitance and routing checks on the ECO layout, and ``make scan-shift`` with the new chain lengths.
   * - E9
     - The change plan covered the hold of *M* at 255 with an assertion or a proof, on the grounds that the bench cannot reach 255 refreshes. An assertion that never sees 255 checks nothing, and a count that wraps changes no planned case at the ports, because a loss holds whatever *M* is. The bench can reach it with the display blanked: the standby run of 1.0.1 stretched to 256 refreshes (7.37 million cycles) took 4.9 s on the RTL, and the eleven runs of 1.0.1 take 7 s together.
     - minor
     - The hold is checked on the change's module alone, with a display refresh boundary every fourth cycle, since the sign-off command's bench allows twelve runs and 256 refreshes at the block's ports (7.4 million cycles) take over 100 s in its simulator. The check runs the count to 255 and on, then sets *T* to 255 and requires the loss to hold until a frame clears *M*, where a wrapping count would end it.
     - ``make eco-hold-255``, and ``make eco-hold-255-bad`` on a copy of the module whose count wraps.
   * - E10
     - The Spare cells sections of the specification and of the integration notes give 18 groups, 432 cells and 144 tie cells, with six groups around the centre of all the sequencer's cells. The 1.0.1 layout holds 19 groups, 456 cells and 152 tie cells, and its six groups stand around the median place of the sequencer's refresh and blanking control (1283, 336), which is also where ``make spare-fit`` now measures from.
     - minor
     - Both sections must give the placement of the layout: 19 groups, 456 cells and 152 tie cells, six around the median place of the sequencer's refresh and blanking control and four around that of the configuration registers. Neither *Interface* nor the change plan depends on the old figures.
     - Review of the two sections against ``make spare-fit`` and the layout's spare cell count.

Checks found to hold
--------------------

The same readings recomputed the following figures and found them within their limits. The last column gives the check that now covers each, with its result where one is measured.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Check
     - Figure from the reading
     - Covered by
   * - Frame-bank addressing
     - 1,024 words of 1,024 (128 rows by 8 groups)
     - ``+test=workload``
   * - Plane-buffer addressing
     - 896 words of 1,024
     - ``+test=panel``
   * - Gain-table use
     - 192 entries of 256
     - ``+test=config_window``
   * - Lane throughput
     - 3,072 values in 512 cycles with six lanes, 768 with the four that were built
     - ``+test=workload``: 940 cycles a row (r08)
   * - Ping-pong of column stages and plane buffers
     - one stage and one buffer written while the other is read
     - ``+test=workload``
   * - Plane-buffer read to port pin
     - 4 cycles against 5
     - Not measured by any check
   * - SRAM read path at the slow corner
     - 1.2 ns of slack with the capture flop at the pin
     - ``make signoff``: worst setup slack of the block +1.191 ns (r09)
   * - Port-bus output budget
     - 4.3 ns
     - ``make signoff``
   * - Packet input and ``tready`` output budgets
     - 6.4 ns and 7.2 ns
     - ``make signoff``
   * - Capacity of channel V2
     - write bus of about 60 signals in 60 um
     - Routing check of ``make signoff`` (r08)
   * - South-edge pin count
     - 42 packet pins and 54 port-bus pins
     - ``make check-floorplan``
   * - Clock insertion delay
     - estimate 2.3 to 2.6 ns against 2.7 ns
     - ``make clock-tree``: 2.385 ns (r10), 2.532 ns with the standby gates (r11)
   * - Share of gated ``clk_core`` flops
     - about 95% against 85%
     - ``make gated-share``: 97.5% (r10)

Standby power against full load was not settled by reading. ``make power-ratio`` measures it with the activity of ``+test=standby`` and ``+test=workload``. It failed at 31.4% in r10, because registers on ungated clocks kept toggling in standby, and leaf gates on those registers brought it to 14.4% in r11. The port output stages of the window fix raised it to 15.4% in r12, which is not met and is listed as open.

Speed grade of release 2.0
--------------------------

Findings G1 to G5 come from the review of the speed-grade plan, which was drafted at 125 MHz and set at 120 MHz as a result. Before any change to the RTL of release 1.1 beyond its stream-loss patch, a review with no part in the changes worked cases through the requirements, the plan with its speed-grade section and the specification of release 1.1: the macro clock offset at the slow and fast corners and in shift mode, the proposed lane stage against the row schedule and the column-stage ping-pong, the regional gate enables, the stream-loss flip-flops' clock, and the row-write and read-to-pin budgets. Its findings are G6 to G10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 125 MHz the 1024x64 read needs about 8.02 ns at the slow corner (7.69 ns derated clock-to-output and 0.33 ns of scan-flop setup) against 7.71 ns. A planned offset of 0.3 ns nets only 0.23 to 0.26 ns under OCV, and the frame banks read 16 cycles in a row, so no two-cycle read can help.
     - serious
     - The grade is 120 MHz (8.333 ns), where the read has about +0.02 ns at zero offset. Each 1024x64 clock pin is early against its own capture flops by about 0.3 ns, taken from its own branch of the tree. The offset counts in the 0.6 ns skew limit with the SRAM clock pins, in ``clk_core`` and in ``scan_clk`` over both trees.
     - Sign-off setup at the slow corner. ``make clock-tree``: offset per macro, insertion and skew per domain. ``make timing-classes``: read +0.224 ns (r48), +0.225 ns (r65).
   * - G2
     - The stream-loss timeout counts refreshes, which shrink with the clock. A sender set up for release 1.1 blanks a live stream. At 125 MHz a 60 Hz source with a timeout of 62 went dark for about 11 of every 72 refreshes.
     - serious
     - The RTL and the bench stay. *Interface* and the integration notes give the timeout in refreshes of 240 us and the setting for each frame rate, and the drop-in claim names this setting as its exception.
     - ``+test=stream_loss`` at ``+period_ns=8.333``. The table in *Interface*, section Stream loss.
   * - G3
     - The plan said that the macro inputs have negative setup. The enables need +0.32 to +0.97 ns (``A_MEN``, ``A_WEN``) and up to +0.65 ns (``A_REN``) at the slow corner, and the offset comes out of these paths.
     - minor
     - Setup is quoted per pin in the specification, and the enable paths are timed at the offset.
     - Sign-off setup at the macro pins. ``make timing-classes``: ``A_MEN`` +5.393, ``A_WEN`` +4.747, ``A_REN`` +4.910 ns (r48); +5.391, +4.746, +4.909 ns (r65).
   * - G4
     - A proof of a two-cycle read that only asks the enables to hold hides a second access at the middle edge, which the Liberty arc and the macro model both pass.
     - minor
     - Such a proof must show ``A_MEN`` low at every edge between the read edge and the capture edge and the address stable at the read edge. Release 2.0 uses no two-cycle read.
     - Not needed: every read is a one-cycle read, and ``make bench-latency`` measures read to pin at 4 of 5 cycles.
   * - G5
     - At 125 MHz ``clk_rx`` is exactly two ``clk_core`` periods, so each bench run sees one clock phase from start to end.
     - minor
     - Removed by the 120 MHz grade, where the ratio is 1.92 and the phase drifts.
     - The twelve bench runs at ``+period_ns=8.333``.
   * - G6
     - A fixed advance of 0.3 ns does not fit the skew limit on the tree of release 1.1. Its earliest ``clk_core`` sink was a frame-bank clock pin at 2.133 ns and its latest a flop at 2.531 ns. Advancing that pin 0.3 ns gives 0.698 ns of skew, and 0.698 ns in shift mode.
     - serious
     - The offset is measured, not imposed. The tree stage reads the arrival on each net up each 1024x64 clock pin's own branch and moves the pin to the net nearest 0.3 ns before the mean of its capture flops, never under 0.25 ns (``flow/macro_clock_offset.tcl``). The clock-tree script judges skew with the SRAM pins and fails on an offset under 0.25 ns.
     - ``make clock-tree``: offsets 0.268 to 0.374 ns, ``clk_core`` skew 0.530 ns, ``scan_clk`` 0.530 ns (r48); 0.287 to 0.374 ns and 0.492 ns on the release layout (r66), after the ECO stage's second look on routed wires (``flow/macro_offset_eco.tcl``). ``make clock-tree-offset-bad``.
   * - G7
     - The proposed lane stage breaks the drop-in claim. Status flag 0 would be high for 941 cycles a row instead of 940, and every commit that waits for the window would move one cycle later.
     - minor
     - No lane stage is added. The lane's column-gain product has +0.604 ns (r30), +0.292 ns (r31) and +0.852 ns (r48, r65) at 8.333 ns after repair, so the window, the flags and the commits are those of release 1.1.
     - ``+test=workload``: 940 cycles a row at 8.333 ns. ``make timing-classes``.
   * - G8
     - The Makefile ran the power activity, and two bad cases, without ``+period_ns``. The bench then runs at 9.615 ns, so standby against full load would be measured at 104 MHz.
     - serious
     - Every bench call of the Makefile takes its arguments from the design description. The power script fails on activity whose ``clk_core`` period differs from the constraints'.
     - ``make power-ratio``: 13.2% at 8.333 ns (r48, r66). ``make power-period-bad``.
   * - G9
     - Figures in nanoseconds change with the period, and three of them break the drop-in claim. ``sh_clk`` goes from 26 to 30 MHz, the functional-mode budgets of the test ports from 4.81 to 4.17 ns, and the reset bound from 4.8 to 4.1 ns.
     - minor
     - *Interface* and the integration notes give the release 2.0 figures and list these as exceptions to the drop-in claim, next to the stream-loss timeout.
     - ``make model-check`` on the release 2.0 views. The integration notes, section Release 2.0.
   * - G10
     - The written reason of the 8.0 ns crossing bound no longer holds. Gray pointer codes from successive edges stay in order only if the bound and the skew between the pointer's flops stay under one period. With the 0.6 ns skew limit that is 8.6 ns against 8.333 ns.
     - minor
     - The bound is 7.5 ns, one period less the skew limit with margin, and its reason is restated in the constraints.
     - Sign-off checks of the exceptions and of slack.

The same readings found the following to hold at 8.333 ns: hold at the capture flops at the fast corner (at least +2.1 ns with the whole offset), hold at the macro inputs (the offset adds to it), insertion (an offset only lowers arrivals), the regional gate enables (about 6.7 ns, measured +5.649 ns in r31), the stream-loss flip-flops on the ungated root clock of the sequencer (finding E2 stays fixed), read to pin at 4 of 5 cycles, the ``sh_clk`` window, the counting window of the stream-loss change, the reset minimum of 256 ns (30.7 ``clk_core`` cycles, driven in nanoseconds by the bench), and standby against full load by the plan's own model (13.3%), provided that it is measured at 8.333 ns (G8).

The stream-loss registers then moved from the ungated root onto a leaf gate of their own, because on the root they kept standby at 15.3% of full load (r32). A review with no part in that change worked each register's next state with the gate's enable low, the timing of each enable term against the cycle that needs it (a frame end that a swap closes, each refresh boundary, a settings packet), the latch timing of the gate, reset, and scan shift, and found them to hold. It reported one fault, in the module's own check:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G11
     - The check of the count's hold at 255 drove the module's reset low from time zero, with no edge. The gated clock does not run in reset, so the registers stayed unknown and the check failed with 302 errors on the new RTL.
     - minor
     - The check asserts the reset with an edge. The block's reset needs none, since the reset clears the registers by level.
     - ``make stream-loss-hold`` (passes), ``make stream-loss-hold-bad`` (3 errors on a count that wraps), ``make x-after-reset``.

Power recovery of release 2.1
-----------------------------

Findings P1 to P8 come from the review of the power-recovery plan. Before the RTL or the tree changed, a review with no part in the changes worked cases through the requirements, the plan with its power-recovery section and the specification of release 2.0, against the measured breakdown of release 2.0 (r69) and the chosen levers: standby and full load by class, each new gate enable against its registers' load conditions, the tree rows in both modes and the 1024x64 offset. Its findings are Q1 to Q7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At 20.8 mW with 8.27 mW in the macros the standard cells draw 12.46 mW, and the unchanged standby of 1.949 mW is 15.6% of that, while every lever behind the regional gates leaves standby as it is.
     - serious
     - Standby has its own row, at most 15% of the new full load, and every lever is judged in the standby run too. The levers that reduce standby are the trunk, the ungated leaves, the ``clk_rx`` tree and, from Q1, the port and period gates.
     - ``make power-ratio`` on every trial, both runs by class and part in the run record of r69 to r80.
   * - P2
     - Insertion and skew rows of 2.6 and 0.5 ns already failed on release 2.0 (``scan_clk`` 2.616 ns in shift mode), and tree levers for power lengthen paths.
     - serious
     - At most 2.65 and 0.55 ns in both modes.
     - ``make release-clock`` on the slow-corner runs of ``make clock-tree``, with ``make release-clock-bad``.
   * - P3
     - A higher slew aim could put inner tree pins far over 150 ps at the slow corner, where the constraints set no clock-path limit.
     - minor
     - The typical-corner limit stays on every tree pin, the slow-corner figure is recorded beside release 2.0's, and Liberty's limits hold at every corner.
     - ``make clock-tree`` at every corner, ``make release-clock`` (records the slow corner), the sign-off electrical check.
   * - P4
     - A check that the registers hold while a new enable is low is true by construction, so an enable that drops one cycle before the last load passes it.
     - serious
     - The obligation is stated on the design without the new gate and proven on the RTL by induction, with a copy whose enable drops one cycle early shown to fail.
     - ``make gate-enable-proof``, ``make gate-enable-proof-bad``.
   * - P5
     - The target leaned on a card budget set for release 1.1.
     - minor
     - The target is 10% below release 2.0, within 2% of release 1.1.
     - ``make release-power``.
   * - P6
     - The breakdown did not add up (8.27 + 14.78 mW against 23.12 mW).
     - minor
     - The remainder is named by class from the sign-off report before any lever is judged: 0.072 mW in the registers, by instance.
     - Run record r69.
   * - P7
     - The grade's locked limits pass a layout at 22 mW or one that spends the tree margin.
     - minor
     - ``make signoff`` runs an own check for each release row and fails on a miss.
     - ``make release-clock``, ``make release-power``, ``make release-slack`` and their ``-bad`` targets.
   * - P8
     - The detoured configuration-register nets can save at most about 0.2 mW, against an insertion break seen when gate copies were tried.
     - minor
     - Judged last, mainly for the tree's slew. The cfg subtree draws 0.004 mW at full load (r69) and the typical slew is met without it (r79), so it was not tried.
     - Run record r69 to r80.
   * - Q1
     - The capture gates save about 3 mW at full load and nothing in standby, since the fw and pb gates are shut there. With standby unchanged at 1.949 mW it is 16.5% of the new full load, and measured 17.6% (r70). In the standby run the port gate opened at every second edge while no port register changed (21,600 edges).
     - serious
     - The port gate opens only while ``period_shift`` or ``port_shift`` is set, and the nine period registers load through a gate of their own. A lever is kept for its gain in the workload run with the ratio met in the standby run.
     - ``make gate-enable-proof`` (tasks ``plane_out_port_obligation``, ``display_shift``, ``plane_out_miter``) and its bad cases; ``make power-ratio`` on r75 to r79; the bench's standby and blanking runs in sign-off.
   * - Q2
     - The new gates have no insertion allowance: a gate adds about 0.18 ns, and without taking a level's place the capture flops would reach 2.62 to 2.71 ns against 2.65 ns.
     - serious
     - The builder absorbed the gates: 2.514 ns with the release 2.0 tree (r70) and 2.387 / 2.411 ns in the two modes on the release layout (r79, r82). The specification's rule that an added gate leaves 0.1 ns of the limit is replaced by the release row.
     - ``make clock-tree`` and ``make release-clock`` on every trial and at sign-off.
   * - Q3
     - Earlier trials of eight sinks a cluster and of a higher slew aim broke insertion (2.740 ns in r42), and the tree stages size inner nets back up, so the trunk may not fall.
     - serious
     - No standby saving was counted from the tree. Trials r71 to r78 measured every setting in both runs: the trunk moved at random between 0.84 and 1.14 mW, 80 ps and more broke the offset or the typical slew, and 70 ps with eight sinks met every row. A leaf at the fanout limit is held by the sign-off electrical check.
     - Run record r69 to r80, ``make release-clock``, the sign-off electrical check.
   * - Q4
     - Behind a gate of their own the capture flops share no net with their macro's clock pin, so an offset can only grow, and the ECO step acted only under 0.27 ns. A plane buffer reached 0.430 ns (r70).
     - minor
     - The ECO puts a buffer in front of a clock pin more than 0.38 ns ahead of its capture flops, kept only where the offset stays at 0.27 ns or more. The clock-tree check fails an offset over 0.4 ns.
     - ``make clock-tree``, ``make clock-tree-offset-early-bad``.
   * - Q5
     - Release 2.0 has +0.027963 ns of hold, under the row of +0.028 ns unrounded.
     - minor
     - The check compares figures to 1 ps, and the ECO's hold margin rises from 0.06 to 0.08 ns for the 0.02 ns by which sign-off reads under the ECO's own extraction.
     - ``make release-slack``, ``make release-slack-bad``.
   * - Q6
     - On the design without the gate a capture flop takes the macro's undefined output at the first edge after reset, and a macro left as a box makes its output free at every edge. The plane-buffer schedule holds only while ``clk_pb`` runs through each read.
     - minor
     - The proofs model the macro's output register and hold from the first edge of the flop's clock after reset. A miter shows the used outputs equal with and without the gates from reset on, and task ``pb_clock`` proves that ``clk_pb`` runs through every read.
     - ``make gate-enable-proof`` and its bad cases, among them the check from reset on and ``shift_issued`` left out of the ``clk_pb`` request.
   * - Q7
     - The mutant score had one mutant of margin (26 of 30 against 85%), and a new enable stuck at 1 survives.
     - minor
     - The sign-off command's mutant step ran on the RTL with the capture gates before it landed (86.7% of all and 90% of control mutants caught). A mutant that forces a new enable high is listed with its reason.
     - The mutant check of the sign-off run on the release RTL.

The same review found these to hold: the frame-bank enable against reads, writes to the back frame, a swap with a read in flight, a ``clk_rx`` reset alone, the BIST inputs and shift mode; the plane-buffer enable against writes, blanking and reset; no standby cost from the capture gates; the 1024x64 read at about +0.18 ns with a 0.3 ns offset; the gated share (the capture flops stay behind fw and pb); the typical-corner slew of the new gates' outputs; scan chains and lockups; and the enables' timing, with about 6 ns of path.

Compact derivative of release 3.0
---------------------------------

Findings C1 to C6 come from the review of the compact-derivative plan, and their fixes are now part of the specification. Before the floorplan and clock scripts of the new outline were settled, a review with no part in the plan or its scripts read the requirements, the plan with its compact-derivative section and the specification's floorplan, region budget, clock plan, power plan, sizes and margins and targets. It worked cases through them, against a trial placement of the new outline and the draft floorplan, pin and clock scripts: each region's density and routes, the pin spans, the trunk and the balancing step in both modes, the regional arrival rule against the skew row and the macro clock offset, the gate enables, the standby ratio, the power grid and the utilization window. Its findings are C7 to C11.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The north band could not hold its logic. In the largest die it is 370.76 um high with 0.940 mm\ :sup:`2` free beside the gain table, and the cells that it holds in r82, about 0.60 mm\ :sup:`2`, would fill it to about 64%, over the flow's placement density of 62%.
     - serious
     - The 23.5 um between the halos of rows P and F0 is closed, which gives a band 394.3 um high with 1.004 mm\ :sup:`2` free. The configuration unit (0.157 mm\ :sup:`2`) moves to the west corridor and the packet area, and the gain table stays at the band's east end. The band is budgeted at 0.480 mm\ :sup:`2` (47.8%) and held to 55% at placement, as channel C is.
     - ``make check-floorplan``, ``make check-floorplan-band-bad``
   * - C2
     - Every layout in the slot failed the utilization checks. The lowest utilization is (2.161 + 0.974) / 4.633 = 67.7%, against windows of 52% to 57% in ``make utilization`` and 50% to 62% in the floorplan check, and the 53% start would need a core larger than the die.
     - serious
     - The starting utilization is taken on the placed cells of r82, (2.161 + 0.910) / 4.633 = 66.3%, and both checks read the window of 65.3% to 70.3% from the sign-off level.
     - ``make utilization``, ``make utilization-bad``, ``make check-floorplan``
   * - C3
     - A trunk fixed at floorplan time, with the builder building only below it, left the regions unbalanced. An enable flop on a leaf built alone arrived at about 1.5 ns against 2.387 ns for the latest sink, about 0.9 ns of skew against the row of 0.55 ns.
     - serious
     - The trunk is placed and held by the first step of the clock-tree stage, two or three buffers deep to every gate. After the subtree builds a balancing step pads every early branch at its root to the latest branch's mean at the slow corner, before the offset step, and again on routed wires for a branch more than 0.1 ns early. The cor tap stands at the band's foot halfway across its placed sinks, and the corner turn's stage registers are moved into channel C so that no slot gate clocks registers on both sides of row F1. Each region's mean register arrival must lie within 0.12 ns of the domain's (specification, Trunk and balancing step and Regional arrival). In r104 every region is within 0.12 ns in both modes; in r106, after the gain table moved by one site and one row, pb and cfg lie 0.124 and 0.141 ns off and the miss is listed.
     - ``make clock-tree``, ``make clock-tree-region-bad``, ``make release-clock``
   * - C4
     - The corridor of about 237 um did not fit. The row of three 1024x64 macros with its channels and east halo needs 2,493.44 um of the 2,729.76 um core, so column 2's halo would have ended 0.68 um outside it. The pin spans of release 2.1 would have put the last 8 port-bus pins off the new core.
     - minor
     - The macro script derives the corridor from the core width on the site grid, 236.16 um with 216.16 um placeable. The pin script derives every span from the macro plan, and the port bus ends 30 um short of the core's east edge.
     - ``make check-floorplan``
   * - C5
     - The plan overstated the standby gain of the shorter trunk and gave the ratio no margin. A trunk saving *d* lowers the ratio by only about 0.85 *d* / 11.3 mW, a saving behind the cor or pb gate raises it, and at the standby of r82 full load can fall by only 0.33 mW before the ratio passes 15%.
     - minor
     - The plan states both margins, 0.33 mW of full load and 0.049 mW of standby at the figures of r82. The ratio is measured with its class breakdown on the first clock tree of the new outline and on every trial after it.
     - ``make power-ratio``
   * - C6
     - Nothing bounded the placed cells. The Targets table gave them a limit of 62,000, but the sign-off command reads the locked cell count as the planned size and bars 1.5 times it after synthesis only.
     - minor
     - The derivative's locked limits carry a goal of at most 62,000 placed cells.
     - ``make signoff``
   * - C7
     - The padding of the ungated leaf runs in standby. The specification puts every chain behind its gate so that it stops with the gate, but the ungated leaf has no gate. It leaves the trunk at ``trunk_v1``, three held ``buf_16`` stages and about 1.7 mm of trunk ahead of the pb gate (452 + 392 + 448 + 382 um by way of ``trunk_fw``, ``trunk_v2`` and ``trunk_pb``), and it was already the earliest region of r82 (0.030 ns before the target), so it is the branch most surely padded. As the step is written, a root that drives several loads gets a ``buf_16`` first. From the kit's typical Liberty a ``buf_16`` at 120 MHz draws about 0.021 mW (about 0.15 pJ of internal energy a cycle and 17 fF of input pin) and a ``buf_2`` about 0.003 mW. A ``buf_16`` and four ``buf_2`` then add 0.033 mW to both runs, which takes the ratio of r82 from 14.6% to 1.679 / 11.333 = 14.8% and leaves 0.021 mW of standby margin (0.15 x 11.333 - 1.679).
     - serious
     - The ungated chain is made of ``buf_2`` alone, in front of the input of ``trunk_leaf`` on estimated wires and behind it on routed wires, and the class breakdown of ``make power-ratio`` lists the trunk, its ungated leaves and the gates' subtrees apart. Since r109 the routed trunk carries one ``buf_16`` repeater ahead of ``trunk_v2`` and the fw gate, which runs in standby too. Standby was 13.5% on the first tree of the new outline, 12.4% in r99, 12.6% in r107 and 12.8% in r110 (0.777 mW in the clock root and trunk), against 15%.
     - ``make power-ratio``, ``make clock-tree``
   * - C8
     - The regional arrival window does not fit the skew row. One region may lie 0.12 ns before the domain mean and another 0.12 ns after it, and a 1024x64 clock pin may be 0.40 ns ahead of its capture flops. A layout that meets both rules can therefore have a macro clock pin 0.12 + 0.12 + 0.40 = 0.64 ns ahead of a register, over the row of 0.55 ns and the limit of 0.6 ns, before any spread inside a region. The failing case does not show what it claims either. ``make clock-tree-region-bad`` moves the fw region 0.219 ns late with 0.553 ns of skew, which already fails the release row of 0.55 ns in ``make release-clock``, so the regional check is not the only one to find it.
     - minor
     - Not changed. The skew row is judged on its own by ``make clock-tree`` and ``make release-clock``, which fail such a layout, so no layout passes on the regional rule alone; the 0.12 ns rule stays as the specification's. The failing case of ``make clock-tree-region-bad`` also exceeds the skew row by 0.003 ns, which its description now says. On the layout of release 3.0.1 (r126) the same case also breaks the insertion and skew limits (2.755 and 0.686 ns; 2.771 and 0.657 ns on r111), so it does not show the regional rule failing alone; the rule still prints its own failure, which the target checks for (``make own-bad``, r130).
     - ``make clock-tree``, ``make clock-tree-region-bad``, ``make release-clock``
   * - C9
     - Channel C holds more than the bank interface. The specification's floorplan places the corner turn at the north end of V2 and keeps channel C for the bank interface, while its clock plan, the trunk script and the trial placement put the corner turn's stage registers in channel C. In that placement channel C holds 0.0799 mm\ :sup:`2` of the corner turn and 0.0286 mm\ :sup:`2` of the configuration unit, 0.108 of its 0.177 mm\ :sup:`2` of cells, and the band only 0.0184 mm\ :sup:`2` of the corner turn. The floorplan check passes it on density alone (49.0%). The configuration registers in channel C lie across frame bank ``u_bank_0r`` from the rest of their unit in the packet area, the arrangement whose leaf-gate nets ran round ``u_bank_1r`` and broke the clock-path slew in r48 (162 to 205 ps at the typical corner).
     - minor
     - The floorplan places the corner turn's stage registers in channel C east of V1, where a script moves them after global placement, and the region budget gives channel C by unit (49.9% after placement in r106). No fence keeps the configuration unit out of the channel: fences placed their members evenly over the whole region and drove the lanes out of the band (r89) or left -7.65 ns of slack (r93), so 0.019 mm\ :sup:`2` of the configuration unit stays in the channel's west end, and the floorplan check holds the channel's density only.
     - ``make check-floorplan``, ``make clock-tree``
   * - C10
     - The floorplan stops at the pins. The draft pin script reads a group name (stream, port or test) from each group line of the pin order and takes the span from the macro plan, but the pin order of release 2.1, which the derivative keeps, carries spans in those lines (``south 500 1300``). The script stops at the first group with ``pin group 500 has no span``.
     - minor
     - The group lines of the pin order name their group and drop the old spans. The lines of pin names stay as they are, so the comparison with the floorplan of release 2.1 still holds the order.
     - ``make floorplan``, ``make check-floorplan``
   * - C11
     - The rest of the specification still describes the old outline. The tap table of the clock plan gives the taps of release 1.0.1 (cor at 1324.8, 1341.9 at the foot of the band, cfg at 310.1, 1341.9 in the band) with 2.2 ns planned, and its first paragraph fixes the gates before placement and builds each subtree from its tap. Sizes and margins derives a core 3,000 um wide with a band of 605 um at 53%. Targets holds utilization at 53% within 52% to 57% and has no row for the die or the band's density. A layout of the compact outline at 66.3% fails the Targets table as written, and the clock plan, which is a deliverable with each region's planned and measured insertion, names taps that no longer exist.
     - minor
     - The tap table gives the taps as the scripts find them (fw in the middle of channel C, cor in channel C halfway across its sinks, pb at the south end of V2, cfg in the corridor at the height of channel C) with the planned insertion of about 2.4 ns, and the first paragraph describes the held trunk. Sizes and margins derives the compact core and heights (rows P, F0 and F1 at 50.00, 426.46 and 946.46 um above the core's south edge, a band of 394.30 um). Targets carries the window of 65.3% to 70.3%, the band's limit of 55% and the rows of release 3.0.
     - ``make check-floorplan``, ``make clock-tree``, ``make signoff``

The same review found the following to hold. The outline lies on the site and row grid (die 2,749.92 by 1,719.90 um, 4.730 mm\ :sup:`2`, core 4.633 mm\ :sup:`2`), column 2's halo ends 0.16 um inside the core's east edge, and row F1's halo ends 394.30 um below the core's top. The free areas of the region budget follow from the core and the macro plan (band 1.004, corridor 0.282, channel C 0.361, packet area 0.343 and south strip 0.050 mm\ :sup:`2`), and the trial placement stays within them (band 46.5%, channel C 49.0%, utilization (2.161 + 0.913) / 4.633 = 66.4%). Row F1 offers about 1,030 TopMetal1 tracks over its three macros, of which the straps take about a third and the router keeps 15%, which leaves about 560 for about 280 crossings (192 captured bank bits and the 84 lane-value bits with their valid). V2 offers 125 tracks on each of Metal2 and Metal4 for the write bus of 48 data and 10 address bits with its enables and the trunk's south riser. The pins fit their spans: 42 stream pins at 19.52 um, 54 port-bus pins at 30.25 um ending 30 um inside the core's east edge, and 21 west pins at 21.11 um with ``clk_core`` at the middle of channel C. The gate enables keep 8.333 - 2.65 - 0.29 = 5.39 ns before the flop and gate overheads even with the whole insertion row below a gate. The padding leaves the macro clock offset as the offset step sets it, because each chain stands above the split between a macro's branch and its capture gates. In shift mode the gates are forced on and ``scan_clk`` enters the same trunk, and the delay line on the ``clk_rx`` arm is set on routed wires after the balancing step. The moved cor and cfg taps shorten the ungated runs to their gates. Static IR drop has about 790 sources a net (72 TopMetal1 straps by 11 TopMetal2 straps) against 0.035% in r82. Insertion was not settled by reading. The cor branch runs east along channel C to its gate before its band head turns back west to the window buffer, and the band's sinks reach from the corridor to the east edge, so the first tree of the new outline must show each region's insertion against the row of 2.65 ns.

Findings C12 to C14 come from the trials that closed the clock rows of the compact outline (run record r109 to r117), not from a review. They are faults of the ECO stage's clock steps that the three clock plans of r88 to r108 had run into without finding them.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 27 14

   * - Id
     - Finding
     - Severity
     - What was done
     - Test
   * - C12
     - The ECO stage's clock steps measured the tree on other parasitics than the clock-tree check. On the same routed layout the stage read the cfg region 0.084 ns later than the check, and the check gave the stage's reading once it took the stage's SPEF: the wide clock wires carried 14 to 19% more capacitance and 15 to 25% less resistance in the stage's extraction. The balancing step therefore left cfg unpadded, and the offset step aimed at offsets that the check did not see.
     - serious
     - No tree net has a non-default rule and none is routed wide; long nets get repeaters instead. The stage's own offset readings and the check's agree to within 0.01 ns (r109 trials, r111).
     - ``make clock-tree``
   * - C13
     - The ECO stage balanced the branches and set the macro offsets before its slew steps, whose sizing, wide wires and lighter loads then moved the branches by up to 0.05 ns and a plane buffer's offset from 0.367 to 0.196 ns (r106).
     - serious
     - The slew steps run first, then the balancing step and the offset step, and nothing after them edits the tree.
     - ``make clock-tree``
   * - C14
     - The offset step foretold a moved clock pin by the arrival at a load of its new net, up to 400 um away, without the wire and load that the move adds, and it could move a late pin only onto nets up its branch that lay 0.25 to 0.3 ns apart. A late pin could not reach the band, and an early pin that it moved came out late.
     - serious
     - A pin is no longer moved. A too-early macro gets a delay chain at its clock pin and a too-late one at its capture gate, measured in rounds on routed wires (see the specification, Macro clock offset).
     - ``make clock-tree``, ``make clock-tree-offset-bad``, ``make clock-tree-offset-early-bad``

Findings C15 to C17 come from the layout of the packet-path repair of release 3.0 (run record r118 to r131), not from a review. The repair changed synthesis and placement, and with them the tree, and the ECO stage then met cases that the layout r111 had not shown.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 27 14

   * - Id
     - Finding
     - Severity
     - What was done
     - Test
   * - C15
     - The routed balancing step padded the ungated leaf behind its buffer on every load but the port gate, and took the port gate to hang from that buffer directly. Where it hung below one of the builder's first buffers, the pad drove all of them and the port branch too: a ``buf_2`` across 340 um added 0.345 ns to both branches for 0.11 ns foretold, with 0.256 ns of slew (r120).
     - serious
     - A tree buffer that the port gate hangs below counts as the port gate's, and where the port branch is short as well, one pad in front of the ungated leaf's buffer serves both (+0.101 and +0.102 ns, r126).
     - ``make clock-tree``
   * - C16
     - The offset step kept a macro over the band with no chain when every chain at its clock pin took it under the band, since one cell there moves 0.13 ns at the least. The clock pins of two frame banks were then the earliest sinks, 0.602 ns before the latest register, over the skew limit (r121).
     - serious
     - Such a macro keeps the pin chain nearest the aim under the band and gets a capture chain on top (0.306 and 0.296 ns, skew 0.545 ns, r126).
     - ``make clock-tree``, ``make release-clock``
   * - C17
     - The ECO stage repaired setup on the kit's nominal extraction, while the sign-off command reads the slow corner with its capacitance times 1.12. A corner-turn path of one-strength cells on long wires, with slews of about 1 ns, read +0.65 ns in the stage and +0.075 ns at sign-off, under the release row (r123).
     - serious
     - In functional mode the stage first repairs setup alone to +0.14 ns on a copy of the rules with every capacitance times 1.12, then goes on with the nominal rules (sign-off setup +0.145 ns, r126).
     - ``make release-slack``
