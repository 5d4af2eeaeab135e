Interface
=========

This document states what is seen at the ports of ``coquina_sfmt`` and what the configuration entries do. It is complete enough to verify the block from, and the testbench and the reference model are written from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - (120 MHz)
     - Core clock, period 8.333 ns (release 2.0). Releases 1.0 to 1.1 ran it at 104 MHz, period 9.615 ns.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low.
   * - ``clk_rx``
     - in
     - (62.5 MHz)
     - Stream clock from the MAC, period 16 ns, asynchronous to ``clk_core``.
   * - ``rst_rx_n``
     - in
     - async
     - Stream reset, active low.
   * - ``s_axis_tdata[31:0]``
     - in
     - clk_rx
     - Stream data. Byte 0 is ``tdata[7:0]`` and comes first in the byte order.
   * - ``s_axis_tkeep[3:0]``
     - in
     - clk_rx
     - Byte enables. Every beat must have all four set.
   * - ``s_axis_tvalid``
     - in
     - clk_rx
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - clk_rx
     - Last beat of a packet.
   * - ``s_axis_tuser``
     - in
     - clk_rx
     - Bad-frame flag from the MAC, read on the ``tlast`` beat only.
   * - ``s_axis_tready``
     - out
     - clk_rx
     - The block takes a beat on a rising ``clk_rx`` edge with ``tvalid`` and ``tready`` high.
   * - ``port_r[15:0]``, ``port_g[15:0]``, ``port_b[15:0]``
     - out
     - sh_clk fall
     - Serial data of the 16 ports, one bit of one column a ``sh_clk`` period.
   * - ``port_lat``
     - out
     - sh_clk fall
     - Latch strobe of the LED drivers, active high.
   * - ``port_oe_n``
     - out
     - sh_clk fall
     - Output enable of the LED drivers, active low.
   * - ``port_row[2:0]``
     - out
     - sh_clk fall
     - Multiplex row address.
   * - ``sh_clk``
     - out
     - clk_core / 4
     - Shift clock, 30 MHz (period 33.332 ns), high for two ``clk_core`` cycles and low for two. It was 26 MHz in releases 1.0 to 1.1.
   * - ``scan_clk``
     - in
     - (25 MHz)
     - Test clock, used in shift mode only.
   * - ``scan_mode``
     - in
     - static
     - 1 selects shift mode. Held at 0 in functional operation.
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - see below
     - Scan chain outputs in shift mode, status flags in functional mode.

Every ``port_*`` output changes only on the ``clk_core`` edge at which ``sh_clk`` falls. ``sh_clk`` itself rises two ``clk_core`` cycles after each fall. The status flags on ``scan_out`` are the last flip-flops of the eight scan chains, so in functional mode they show the following.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bit
     - Clock
     - Status flag
   * - 0
     - clk_core
     - Correction window busy: set on the cycle the window opens, cleared after the last plane word of the row is written.
   * - 1
     - clk_core
     - Display active (shifting rows).
   * - 2
     - clk_core
     - Front frame select (0: frame 0 is displayed).
   * - 3
     - clk_core
     - Back frame damaged.
   * - 4
     - clk_core
     - Frame swap pending.
   * - 5
     - clk_core
     - Configuration commit pending (gamma or gain waiting for the gap between windows).
   * - 6
     - clk_core
     - Packet path held in reset (core side).
   * - 7
     - clk_rx
     - Packet unit discarding beats: high from a header that fails its check, sync or type, from a beat with ``tkeep`` other than ``4'b1111``, from the first payload word past its type's word limit or whose entry lies past the end of its table (see Packets), and from a first beat after a reset of the packet path that is not a header, through the next ``tlast``. Such a beat that carries ``tlast`` itself leaves the flag low.

Each flag lags the event that it reports by at most two ``clk_core`` cycles (``clk_rx`` cycles for bit 7). Windows, swaps and boundaries act in the sequencer, which runs ahead of the pins by the output pipeline: flags 0 and 1 rise 7 ``clk_core`` cycles, and flag 2 changes 6 cycles, before the row start or refresh boundary that the pins show (the edge at which ``sh_clk`` falls to begin period 0 of the row time, see Display timing). Flag 0 is the throughput probe: the number of ``clk_core`` cycles that it is high for a row is that row's write time, which must not exceed 1,000 cycles.

Packets
-------

A packet is a run of beats that ends with ``tlast``. Its first beat is the header.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Header bits
     - Field
   * - ``[31:24]``
     - Sync, always ``0xC5``.
   * - ``[23:20]``
     - Type.
   * - ``[19:8]``
     - Argument.
   * - ``[7:0]``
     - Check, equal to ``0x5A ^ hdr[31:24] ^ hdr[23:16] ^ hdr[15:8]``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 24 50

   * - Type
     - Packet
     - Argument
     - Payload
   * - 1
     - Pixel
     - ``[9:0]`` first logical run *n0*
     - Six words a run, runs *n0*, *n0+1* and so on (wrapping at 1,024).
   * - 2
     - Map
     - ``[4:0]`` first entry
     - 1 to 32 words, one entry each, in ``[9:0]``.
   * - 3
     - Gamma
     - ``[4:0]`` first entry
     - 1 to 24 words, one segment each.
   * - 4
     - Gain
     - ``[7:0]`` first address
     - 1 to 32 words, one gain entry each.
   * - 5
     - Scan settings
     - 0
     - Exactly one word: brightness in ``[6:0]``, and the stream-loss timeout in ``[15:8]`` (added in release 1.1).
   * - 6
     - Display control
     - ``[0]`` blank
     - None.
   * - 7
     - Frame end
     - 0
     - None.

A packet is bad when any of the following holds. A bad packet changes no configuration.

- ``tuser`` is high on its ``tlast`` beat.
- A beat has ``tkeep`` other than ``4'b1111``.
- The header fails its sync or check, or carries a type not listed above.
- A map, gamma or gain packet has no payload, more payload words than its limit, or entries that run past the end of its table (32 map entries, 24 gamma segments, 192 gain addresses).
- A scan settings packet has other than one payload word, or a display control or frame end packet has any payload.

A header that fails its check is not a packet start. From it the packet unit discards beats through the next ``tlast`` and takes the beat after that as a header. A failed header that carries ``tlast`` itself ends the discard on that same beat, and the next beat is taken as a header. After a reset of the packet path the first beat is taken as a header only if it passes the check, and otherwise the unit discards in the same way, because the MAC may be in the middle of a packet. The unused upper bits of payload words, and header argument bits outside the field of the packet's type, are ignored. A pixel packet with no payload is good and writes nothing.

``tuser`` is the MAC's bad-frame flag, which covers the header too. A ``tlast`` beat with ``tuser`` high therefore marks the back frame damaged whatever header came before it: it may end a packet of any type, good or bad in other respects, or beats that are discarded after a header that fails its check, a ``tkeep`` fault or a payload word past the limit, or it may be a header that fails its check and carries ``tlast`` itself. A discard whose ``tlast`` beat has ``tuser`` low leaves the mark as it is, so a header that fails its check marks the frame only through ``tuser``.

Pixel packets and the frame store
---------------------------------

The region is 64 columns by 128 rows. Panel row *R* (0 to 127) is row ``R mod 8`` of port ``R / 8``. A frame holds three banks, one a color, of 1,024 words. The word at address ``R*8 + g`` holds columns ``8g`` to ``8g+7`` of panel row *R*, column ``8g+j`` in bits ``[8j+7:8j]``.

The sender numbers runs logically. Run *n* (0 to 1,023) belongs to module ``m = n[9:5]``, at local row ``n[4:1]`` and local group ``n[0]``, and is written at word address ``(map[m] + 8*n[4:1] + n[0]) mod 1024`` of the back frame. Its 24 bytes (stream byte ``4w+b`` is byte *b* of payload word *w*) are pixels 0 to 7 in turn, each as R, G, B. Pixel *j* of the run goes to byte *j* of each of the three words, and all 64 bits of each word are written.

A run that is incomplete at ``tlast`` is not written. If a pixel packet is bad or ends with an incomplete run, the back frame is marked damaged, as it is by every ``tlast`` beat with ``tuser`` high (see Packets). Which runs of a bad packet are written is not specified, since the damaged frame is never displayed.

A core reset leaves the damaged mark clear. A frame end packet that finds the back frame damaged clears the mark and does nothing else, so the display keeps the last good frame. Otherwise it requests a swap of front and back. The swap is made at the next correction refresh boundary (see below), or at once while the display is blanked. A swap pending when the display blanks is made at the display refresh boundary at which the blank takes effect, as for a stream loss. While a swap is pending the block holds the next pixel run and every packet behind it, and ``tready`` falls once the crossing FIFO is full. ``tready`` can stay low for up to one refresh (28,800 ``clk_core`` cycles, 240 us at 8.333 ns; 277 us in releases 1.0 to 1.1).

Configuration entries
---------------------

All packets are taken in stream order. A configuration packet is staged and takes effect only after its ``tlast`` beat has been found good.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Table
     - Entry
     - Takes effect
   * - Module map, 32 entries
     - ``[9:0]`` word address of the module's top left run
     - For the next pixel run after the commit.
   * - Gamma, 24 segments (entry ``8c + s``, color *c*: 0 R, 1 G, 2 B)
     - ``[13:0]`` base, ``[24:16]`` slope
     - At the first gap between correction windows. The stream is held until then.
   * - Gain, 256 x 32 table, addresses 0 to 191 used
     - ``[9:0]`` R, ``[19:10]`` G, ``[29:20]`` B, each unsigned with 512 for 1.0
     - At the first gap between correction windows. The stream is held until then.
   * - Scan settings
     - Brightness, 0 to 64 (a larger value acts as 64)
     - At the next display refresh boundary.
   * - Scan settings (release 1.1)
     - Stream-loss timeout *T*, 0 to 255 display refreshes, 0 for no check
     - At the next display refresh boundary, the same boundary as the brightness of the same packet.
   * - Display control
     - Blank (1) or on (0)
     - Blank at the next display refresh boundary, on at the next correction refresh boundary.

Gain addresses 0 to 127 hold the row gain of panel row *R*, and addresses 128 to 191 the column gain of column ``x = address - 128``. A gap between windows is a time when no correction window is open and the next one opens no sooner than 76 ``clk_core`` cycles (19 periods) later, so a commit never overlaps a window and a row is never corrected with two settings. A commit that is requested later than that waits until the next window has ended, with flag 5 high and the stream held for about 1,000 cycles, and the row corrected in that window uses the old entries.

Reset values: map entry *m* is ``128*m[4:2] + 2*m[1:0]`` (modules of 16 rows by 16 columns, in reading order), gamma segment ``8c+s`` has base ``2048*s`` and slope 64 (the value is the pixel times 64), brightness is 64, the stream-loss timeout is 0 and the display is blanked. The gain table and the frames are memories and hold no defined value after power-up. They must be written before the first unblank.

Correction
----------

For pixel value *p* of color *c* in panel row *R* and column *x*, with segment ``s = p[7:5]``:

- ``gamma = min(16383, base[c][s] + slope[c][s] * p[4:0])``
- ``v = min(16383, (gamma * rowgain[c][R] * colgain[c][x]) >> 18)``

The 14-bit value *v* is displayed as 14 bit planes. Plane *k* holds bit *k* of *v*.

Display timing
--------------

The display works in rows, refreshes and slots, all counted at the port pins in ``sh_clk`` periods. A period begins at a falling edge of ``sh_clk``. The sequencer that makes them runs ahead of the pins by the output pipeline, so its windows, swaps and boundaries, and the status flags that show them, come 6 to 7 ``clk_core`` cycles before the pins show them (see Ports). The LED drivers shift on the rising edge and latch on the falling edge of ``port_lat``.

A row time is 900 periods (3,600 ``clk_core`` cycles, 30.0 us). A refresh is eight row times, 0 to 7 (28,800 cycles, 240.0 us, a refresh rate of 4.17 kHz). At the 104 MHz of releases 1.0 to 1.1 a row time was 34.6 us and a refresh 277 us (3.61 kHz); the counts in cycles and periods are unchanged. Row time *t* shifts the planes of multiplex row *t* and, in parallel, corrects multiplex row ``t+1 mod 8`` into the other plane buffer. A row time has 14 slots. Slot 0 has 68 periods and slots 1 to 13 have 64.

- In slot 0 the first four periods shift zeros, and the next 64 shift columns 63 down to 0. In slots 1 to 13 the 64 periods shift columns 63 down to 0. After a slot, driver stage *x* holds column *x*.
- ``port_lat`` is high for the last period of each slot.
- The plane shifted in slot *j* is lit in slot *j+1*, and the plane shifted in slot 13 is lit in slot 0 of the next row time. It is lit from the first period of that slot for *w* periods, ``w = (W * brightness) >> 6``, where *W* is the slot's weight below.
- ``port_oe_n`` is low exactly while a plane is lit, so it is high while ``port_lat`` is high.
- ``port_row`` changes to *t* at period 63 of slot 0 of row time *t*. Periods 63 to 67 of slot 0 are dark, and the plane of row ``t-1`` lit in periods 0 to 62 of that slot is still shown at row ``t-1``.

Slot schedule. Each slot shows one plane, chosen by the slot *j* and a refresh counter *f* (0 to 31). A core reset clears *f*, and it steps at every display refresh boundary, blanked or not. Over 32 refreshes plane *k* is lit for exactly ``2^k`` periods at brightness 64, so each LED is lit for *v* periods in all.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slot *j*
     - Plane
     - Weight *W*
   * - 0 to 3
     - 13
     - 63
   * - 4, 5
     - 12
     - 63
   * - 6
     - 11
     - 63
   * - 7
     - 10
     - 32
   * - 8
     - 9
     - 16
   * - 9
     - 8
     - 8
   * - 10
     - 7
     - 4
   * - 11
     - 6
     - 2
   * - 12
     - 5
     - 1
   * - 13
     - by *f*
     - by *f*

Slot 13 by refresh counter *f* (plane, weight): 0 (13, 63), 1 (12, 63), 2 (11, 32), 3 (4, 16), 4 (13, 63), 5 (3, 8), 6 (12, 1), 7 (2, 4), 8 (13, 2), 9 (1, 2), 10 (0, 1), and 11 to 31 (0, 0), which stays dark.

Refresh boundaries. The display refresh boundary is the start of row time 0. Brightness is sampled there for all slots shifted in that refresh, *f* steps there, and a blank takes effect there. The correction refresh boundary is the start of row time 7, whose window corrects row 0. A pending frame swap and an unblank take effect there.

At the ports a boundary is the rising ``clk_core`` edge at which ``sh_clk`` falls to begin period 0 of the row time, or would fall while the display is blanked. The row timer starts when the core reset is released and never stops, so the boundaries keep their spacing of 28,800 cycles (240 us) through blanked time. The first display refresh boundary after a core reset is the 28,810th rising ``clk_core`` edge after ``rst_core_n`` rises, or the 28,811th when the reset synchronizer takes one more edge.

Blanked display. ``port_oe_n`` is high, ``sh_clk``, ``port_lat`` and the data are low, no window opens and no plane buffer is read. ``port_row`` keeps its value. The row timer keeps running. After an unblank, row time 7 corrects row 0 with the display still dark, and shifting starts at row time 0. Slot 0 of that first row time is dark, because no slot 13 was shifted before it. After a core reset the display is blanked.

Stream loss
-----------

Added in release 1.1. The block blanks the display when frames stop arriving and turns it on again when they return. The check is set by the stream-loss timeout *T* in bits ``[15:8]`` of the scan settings word, counted in display refreshes, and *T* = 0 turns it off. Only a scan settings packet changes *T*. Pixel, map, gamma, gain, display control and frame end packets leave it as it is, whatever their words hold in bits ``[15:8]``. Release 1.0 ignored these bits, so a sender must write them as zero to keep the behaviour of release 1.0.

A display refresh is 28,800 ``clk_core`` cycles: 240 us in release 2.0 and 277 us in release 1.1 (see Display timing). The same *T* therefore covers 1.154 times less time in release 2.0 (277 / 240, exactly 9.615 / 8.333), and the setting depends on the release (see Setting the timeout).

**Missed-refresh count.** The block keeps a count *M* from 0 to 255. At each display refresh boundary *M* becomes 0 if a frame swap was pending at any time since the previous boundary, and otherwise *M* steps by one and holds at 255. A good frame end packet that finds the back frame undamaged requests a swap, and the request stays pending for at least one cycle, so every such packet clears *M*. A frame end packet that finds the back frame damaged does not, nor does a bad one.

"At any time" is defined at the ports by status flag 4 (frame swap pending), whose register samples the pending swap at every ``clk_core`` edge. *M* becomes 0 at a boundary if flag 4 is high in any cycle from the one that begins 7 cycles before the previous boundary through the one that begins 8 cycles before this boundary. Each cycle thus counts for exactly one boundary.

**Counting window.** For a frame end packet that the block does not hold, the boundary it counts for follows from its ``tlast`` beat within a few cycles of uncertainty, which come from the clock crossing and from the frame-write clock gate. The packet is not held when no swap is pending and no gamma or gain commit is waiting while it and the packet before it arrive, neither a swap nor a gamma or gain commit was pending in the 32 ``clk_rx`` cycles before its ``tlast`` beat, and no display control packet has been taken in those 32 cycles. A packet directly behind a gamma or gain packet whose commit waits is held, since the commit starts to wait only once that packet has been found good. A hold leaves the crossing FIFO full when it ends: its 16 words drain at 6 words in 7 ``clk_core`` cycles at the slowest (pixel runs, whose sixth word the mapper follows with a cycle of its own), against one word a ``clk_rx`` cycle (1.92 ``clk_core`` cycles) from the stream, so they are through after 16 / (6/7 x 1.92 - 1) = 24.8 ``clk_rx`` cycles, and with the held word in dispatch after 26.3, within the 32. The block needs two ``clk_core`` cycles for each display control packet, which the stream can deliver once a ``clk_rx`` cycle, so a burst of them delays the packets behind it in the same way. Count the rising ``clk_core`` edges at the ports that follow the rising ``clk_rx`` edge on which its ``tlast`` beat is taken. The packet counts for a boundary that is the 18th of these edges or a later one, and for the next boundary when the boundary is the 14th edge or an earlier one. When the boundary is the 15th, 16th or 17th edge it may count for either. The same window places the boundary at which *T* takes effect, counted from the ``tlast`` beat of the scan settings packet, and the boundary at which a display control packet takes effect (a blank at a display refresh boundary, an unblank at a correction refresh boundary), counted from its own ``tlast`` beat.

**Loss.** The stream is lost at a display refresh boundary where *T* is not 0 and *M* >= *T*, both as they stand after that boundary. The display blanks there, as for a display control blank (see Blanked display), and the ports hold the blanked state while the stream is lost. No window opens and no plane buffer is read, so the block draws standby power. When frames stop, the display therefore goes dark at the *T*-th boundary after the last one at which *M* became 0.

**Recovery.** The loss ends at the first display refresh boundary at which *M* is 0 or *T* is 0. The display then turns on as after an unblank: the correction window of row time 7 of the same refresh corrects row 0, and shifting starts at the next display refresh boundary unless the stream is lost again there. A display control blank in force at the correction refresh boundary keeps the display dark. A blank taken before that boundary is in force there even when no display refresh boundary has passed since it was taken, as when a loss has just ended. Raising *T* during a loss does not end it.

**Setting the timeout.** The smallest *T* that never blanks a live stream follows from the definitions above. Let *G* be the longest interval between the ``tlast`` beats of two successive good frame end packets, the sender's own jitter and any time that the block holds a frame end included (see Counting window), and let *R* be the refresh.

1. By the counting window, a frame end counts for the first boundary at or after a point between the 15th and the 18th rising ``clk_core`` edge after its ``tlast`` beat. Two frame ends *G* apart therefore count for boundaries that lie at most ``ceil((G + w) / R)`` refreshes apart, where *w* is less than four ``clk_core`` cycles (33 ns at 8.333 ns), the spread of the window plus one edge of phase.
2. *M* is 0 at each of those boundaries, and between two of them it reaches at most that number less one. A frame end whose swap stays pending across a boundary (one that arrives in row time 7) clears *M* at two boundaries, which only shortens the gap that follows.
3. By Loss, the display blanks at the *T*-th boundary after the last one at which *M* became 0.

The rule is therefore ``T >= ceil((G + w) / R)``, and the smallest *T* is ``ceil((G + w) / R)``. The term *w* changes the result only when *G* lies within 33 ns below a whole number of refreshes, which none of the rates below does, so for them the smallest *T* is *G* / *R* rounded up. Any *T* of one more than *G* / *R* rounded up is safe whatever *w*. The figures below are derived with *R* = 28,800 x 8.333 ns (239.99 us) and, for release 1.1, 28,800 x 9.615 ns (276.91 us); a ``clk_core`` of exactly 120 MHz gives 240.00 us and the same values. *G* is taken as one frame period of the source.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 16 18

   * - Frame rate (Hz)
     - *G* (ms)
     - *G* / *R*, release 2.0
     - Smallest *T*, release 2.0
     - Smallest *T*, release 1.1
     - Release 1.1 value x 1.154, rounded up
     - Growth of *G* allowed before the smallest *T* rises (us)
   * - 23.976
     - 41.708
     - 173.79
     - 174
     - 151
     - 175
     - 49.9
   * - 24
     - 41.667
     - 173.62
     - 174
     - 151
     - 175
     - 91.6
   * - 25
     - 40.000
     - 166.67
     - 167
     - 145
     - 168
     - 78.4
   * - 29.97
     - 33.367
     - 139.03
     - 140
     - 121
     - 140
     - 231.9
   * - 30
     - 33.333
     - 138.89
     - 139
     - 121
     - 140
     - 25.3
   * - 50
     - 20.000
     - 83.34
     - 84
     - 73
     - 85
     - 159.2
   * - 59.94
     - 16.683
     - 69.52
     - 70
     - 61
     - 71
     - 115.9
   * - 60
     - 16.667
     - 69.45
     - 70
     - 61
     - 71
     - 132.6
   * - 100
     - 10.000
     - 41.67
     - 42
     - 37
     - 43
     - 79.6
   * - 120
     - 8.333
     - 34.72
     - 35
     - 31
     - 36
     - 66.3

A sender set up for release 1.1 must raise its *T* by the ratio of the refresh lengths, 277 / 240 = 1.154, rounded up: ``T(2.0) = ceil(1.154 x T(1.1))``. A value that met the rule at 277 us then meets it at 240 us, as the sixth column shows against the fourth; a *T* of 62, for example, becomes 72. Unchanged, a value set for release 1.1 blanks a live stream in release 2.0: at 60 Hz a *T* of 62 lets *M* reach 62 between frame ends that count 69 or 70 boundaries apart, and the display goes dark for 8 or 9 refreshes of every 69 or 70. A release 1.1 value of 221 or more has no release 2.0 equivalent, because the largest *T*, 255, covers 255 refreshes of 240 us (61.2 ms) and so serves sources down to about 16.3 Hz, against about 14 Hz (70.6 ms) in release 1.1. Counted in ``clk_core`` cycles, the function at the ports of release 2.0 is cycle for cycle that of release 1.1. Counted in time, this setting is its one functional change.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. The minimum asserted length of either reset is 256 ns (16 ``clk_rx`` periods), which covers both synchronizers and the handshake between the two sides of the packet path.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Resets all ``clk_core`` logic at once: configuration to its reset values, display blanked, frame 0 in front, damaged mark and pending swap clear, stream-loss timeout and count 0 and no stream loss, ports at idle (``port_oe_n`` high, ``port_lat``, ``sh_clk``, ``port_row`` and data low). It reaches the ``clk_rx`` side through a synchronizer, so ``tready`` falls on the second or third ``clk_rx`` edge after the assertion and the packet unit is reset on that edge. Beats taken before then are lost with the packet that they belong to. The gain table and both frames are memories and keep their contents through the reset, but for the entries of a gain commit and the words of a pixel run that the reset cuts.
   * - ``rst_rx_n``
     - Resets the ``clk_rx`` side at once (``tready`` falls asynchronously). It reaches the ``clk_core`` side through a synchronizer, which then clears the FIFO read side and dispatch on a clock edge and aborts the packet in progress: a partial pixel run is dropped, the back frame is marked damaged (also when no pixel packet was open, since words may have been lost in the FIFO), and staged configuration entries are discarded. The rest of the core keeps running, and the display is not disturbed. The stream-loss timeout, the count and a stream loss are kept.

The packet path leaves reset only when both sides have seen both resets released, so the FIFO's two pointers start together. ``tready`` rises on the fourth to the sixth ``clk_rx`` edge after both resets are released, the fourth only where ``rst_rx_n`` was released first. A synchronizer on the way (``u_reset_ctrl.u_rx_sync``, ``u_core_sync``, ``u_rx_to_core`` or ``u_core_to_rx``) that takes one more edge of its clock makes it one edge later, and all of them together two, so it rises by the eighth edge. The first beat after that is taken as a header if it passes the check, and otherwise the packet unit discards through the next ``tlast``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A gain or gamma packet during a correction window
     - Its entries are staged, the stream is held behind it, and the commit is made at the next gap between windows. The row being corrected uses the old entries throughout.
   * - Pixel packets after a frame end and before the swap
     - The first pixel run is held, and ``tready`` falls when the FIFO fills. The run is written into the new back frame after the swap.
   * - A map packet and a pixel run on the same entry
     - Stream order decides. A run before the map packet's ``tlast`` uses the old entry, and every run after it the new one.
   * - Two runs that map to the same word
     - The later run's data remains.
   * - A frame end while a swap is pending
     - It waits behind the held stream and is processed after the swap.
   * - Scan settings and display control written mid-refresh
     - They take effect at the boundaries given above, so every row of a refresh is lit with one brightness.
   * - A blank and an unblank in the same refresh
     - The later packet decides.
   * - Both resets at once, or one during the other
     - The packet path stays in reset until both are released, then restarts as after either reset alone. A ``clk_rx`` reset whose abort begins while the core reset still holds the packet path leaves the damaged mark clear, and one whose abort begins later sets it, even before ``tready`` has risen again. The last edge for the first case is the third rising ``clk_core`` edge after ``rst_core_n`` rises (the fourth where the core's reset synchronizer takes one more edge): a ``clk_rx`` reset in force at that edge, from the fall of ``rst_rx_n`` until its synchronizer releases it two or three ``clk_rx`` edges after the pin rises, leaves the mark clear, and one asserted after that edge sets it.
   * - A packet whose ``tlast`` was taken before a ``clk_rx`` reset
     - Every packet still in the crossing FIFO when the reset reaches the core side is either applied in full or lost, which is free. Behind a pending swap a packet may have waited there for up to a refresh (28,800 ``clk_core`` cycles) before the reset. The sender sends its configuration again after a ``clk_rx`` reset.
   * - A gamma or gain commit while the display is blanked
     - It is made at once, except in the last 76 ``clk_core`` cycles (19 periods) of a row time of the sequencer, when it waits with the stream held and flag 5 high. Where the next row start opens no window, the wait ends there, up to 77 cycles longer than the entry count. Where it opens one, because an unblank takes effect there, the commit waits until that window has ended, with flag 5 high and the stream held for about 1,000 cycles, and the row corrected in that window uses the old entries. A commit thus never overlaps the window that an unblank opens. A commit made at once may leave status flag 5 low throughout.
   * - A frame end or a scan settings packet near a display refresh boundary (release 1.1)
     - The counting window of Stream loss decides the boundary. *T* and the brightness of one packet always take effect at the same boundary.
   * - A frame swap during a stream loss (release 1.1)
     - It is made at once, as while blanked, so the display returns with the newest good frame.
   * - A frame end that finds the back frame damaged during a stream loss (release 1.1)
     - It clears the mark and leaves *M* as it is. The display stays dark and never returns on the frame in front, unless *T* is set to 0.
   * - A display control unblank during a stream loss (release 1.1)
     - The display stays dark until the loss ends, then turns on as given under Recovery.
   * - A display control blank during a stream loss (release 1.1)
     - The display stays dark after the loss ends, until an unblank.
   * - *T* lowered below *M* (release 1.1)
     - The stream is lost at the boundary at which the new *T* takes effect, unless *M* becomes 0 there. *M* >= *T* is enough, so a count that has passed *T* is never missed.
   * - A core reset during a stream loss (release 1.1)
     - *T* and *M* become 0, the loss ends and the display is blanked, as after any core reset.
   * - A ``clk_rx`` reset during a stream loss (release 1.1)
     - *T*, *M* and the loss are kept. The reset marks the back frame damaged, so the first frame end after it does not count, and the display returns with the second good frame.
