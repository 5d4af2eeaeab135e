Design review
=============

The architecture of the block was reviewed before design work by reviewers who had only the requirements and the architecture. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own hazards), recomputed its budgets and reported only faults that they could show with a failing case. Findings R1 to R10 come from that review. Findings S1 to S4 come from a second review of the same kind, made after the display timing and the resets had been specified. The fixes are now part of the specification or of *Interface*.

Findings E1 to E5 come from a review of the stream-loss change request of release 1.1, and their fixes are part of *Interface*, section Stream loss, and of the change plan, *Stream-loss change*. Before the patches are written, a reviewer with no part in the change works cases through the requirements, the specification and the change plan, and its findings follow E5. The bench cases that cover them run on the patched RTL and on the ECO netlist.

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
     - Configuration packets carry at most 32 entries, are staged and are committed only on a good ``tlast``. A run that is incomplete at ``tlast`` is dropped, and a back frame that took a bad or truncated pixel packet is marked damaged and is not swapped.
     - ``+test=bad_packets``: ``tuser`` on ``tlast`` and truncated packets of each type.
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
