Integration notes
=================

Coquina-SFMT is a hard block of one level, ``coquina_sfmt``, placed against the chip's I/O strip with its long edge south. The packet stream from the Ethernet MAC and the 54 outputs of the LED port bus leave on that edge, and the core clock, the core reset and the scan ports enter on the west edge. The die is 3,020.16 by 1,958.04 um, and 2,749.92 by 1,719.90 um in release 3.0, the compact derivative, and in its repair, release 3.0.1, signed off in r128, whose differences for the chip are in section Release 3.0. These notes give what the chip, the board and the LED drivers must provide. The ports, the packets and the display timing are specified in *Interface*. They describe release 2.1, which runs ``clk_core`` at 120 MHz (8.333 ns) and is a drop-in for release 2.0 (section Release 2.1), itself a drop-in for release 1.1 with the exceptions listed in section Release 2.0. Release 2.1's layout is signed off in r82. Figures marked r30 and r31 come from the first two routed layouts of release 2.0. Its released layout is r65, signed off in r66, which shares synthesis, placement and the built clock tree with the earlier layout r48; figures fixed before the ECO stage (chains, spare cells) are marked r48. Figures marked r21 come from the run that closed release 1.0.1, whose record is kept with the runs; they are history, measured at 104 MHz (9.615 ns), and are kept where release 2.0 gives no figure of its own in these notes.

Pin order
---------

The pins of the south edge follow the ballout of the previous receiving card. The flow places every pin from the list below, in order along each edge (west to east on the south edge, south to north on the west edge), spread evenly over a span that the pin script derives from the macro plan of the outline. The list is included here from the file that the flow reads, so it cannot differ from the layout. Release 3.0 keeps the order and the ports of release 2.1, and its spans, below, are new.

.. literalinclude:: ../flow/pin_order.txt
   :language: none

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Edge
     - Span (mm)
     - Pins
   * - South
     - x 0.246 to 1.047 (die)
     - ``clk_rx``, ``rst_rx_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tkeep[3:0]``, ``s_axis_tdata[31:0]``, at a pitch of 19.52 um
   * - South
     - x 1.107 to 2.710 (die)
     - For *p* from 0 to 7 ``port_r[p]``, ``port_g[p]``, ``port_b[p]``, then ``sh_clk``, ``port_lat``, ``port_oe_n``, ``port_row[2:0]``, then for *p* from 8 to 15 ``port_r[p]``, ``port_g[p]``, ``port_b[p]``, at a pitch of 30.25 um
   * - West
     - y 0.866 to 1.288 (die)
     - ``clk_core`` at the height of channel C, ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, at a pitch of 21.11 um

The spans are those of the layouts r104, r106, r111 and r126, in millimeters from the die's lower left corner; the LEF in ``views/`` gives every pin's place. In release 2.1 they were x 0.51 to 1.31 and x 1.37 to 2.98 on the south edge and y 0.89 to 1.31 on the west edge of a die of 3,020.16 by 1,958.04 um.

The pins of the south edge are on Metal2 and those of the west edge on Metal3. The TopMetal1 straps of VDD and VSS run north to south at a pitch of 37.8 um (see Power).

Clocks
------

``clk_core`` (120 MHz, 8.333 ns; 104 MHz, 9.615 ns, in releases 1.0 to 1.1) enters on the west edge and ``clk_rx`` (62.5 MHz, 16 ns) on the south edge. Each passes a scan multiplexer at its root and then its own tree. ``clk_core`` feeds a trunk with four regional clock gates fixed at taps and 184 leaf gates. ``sh_clk`` (``clk_core`` / 4, 30 MHz, 33.332 ns) is made in the block and leaves it as a data output. ``scan_clk`` (25 MHz, 40 ns) drives both trees in shift mode only.

The latency is the late arrival of the rising edge at the sinks from each clock pin, with the 5% derates of the constraints, over all clock pins of flops and SRAM macros, with nominal-RC extraction. The chip's clock tree must balance its own sinks against it, at each corner. ``scan_clk`` in shift mode reaches the same sinks through both trees. On the routed layout of release 2.0 (r66) at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pin
     - Slow min (ns, derived: max less skew)
     - Slow max (ns)
     - Skew (ns)
   * - ``clk_core``
     - 2.100
     - 2.591
     - 0.492
   * - ``clk_rx``
     - 1.085
     - 1.126
     - 0.041
   * - ``scan_clk`` (shift mode)
     - 2.124
     - 2.616
     - 0.492

The earliest ``clk_core`` and ``scan_clk`` sinks are the clock pins of the 1024x64 macros, which are early by the planned offset (see Release 2.0). The latency of release 2.0 at the typical and fast corners comes from its sign-off run and is given in *Release history*, section Release 2.0. The latency of release 1.0.1 (r21), history, at the three corners:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock pin
     - Slow min
     - Slow max
     - Typical min
     - Typical max
     - Fast min
     - Fast max
   * - ``clk_core``
     - 2.133
     - 2.531
     - 1.385
     - 1.665
     - 0.957
     - 1.164
   * - ``clk_rx``
     - 1.230
     - 1.306
     - 0.785
     - 0.843
     - 0.536
     - 0.576
   * - ``scan_clk`` (shift mode)
     - 2.157
     - 2.555
     - 1.399
     - 1.678
     - 0.968
     - 1.175

The specification sets the clock plan of each region with a planned insertion of 2.2 ns at the slow corner and a limit of 2.7 ns for the whole tree. The regions measured in r21 (release 1.0.1, history) at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Region
     - Contents
     - Planned (ns)
     - Measured (ns)
   * - fw
     - Mapper, frame store, six frame banks
     - 2.2
     - 2.133 to 2.494
   * - cor
     - Window buffer, lanes, gain table, corner turn
     - 2.2
     - 2.141 to 2.531
   * - pb
     - Plane buffers, read capture and select
     - 2.2
     - 2.243 to 2.501
   * - cfg
     - Configuration unit
     - 2.2
     - 2.383 to 2.481
   * - ungated
     - Dispatch, sequencer control, port registers and ``sh_clk`` (behind their leaf gate), synchronizers
     - 2.2
     - 2.315 to 2.462

Ports
-----

Every port budget of the block counts from the mean arrival of its clock at the block's own registers, so the chip's clock at the pin plus the latency above is the reference. The hand-off SDC writes each budget out as a number against that arrival. The timing models give the same figures as arcs at the pins, and agree with flat timing of the routed block within 20 ps at every corner (``make model-check``, 3 ps at most in r21).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_tdata``, ``tkeep``, ``tvalid``, ``tlast``, ``tuser``
     - ``clk_rx``
     - Inputs arrive at most 6.4 ns and at least 0 ns after the clock.
   * - ``s_axis_tready``
     - ``clk_rx``
     - The receiver needs at most 7.2 ns of the period, and no hold.
   * - ``port_*``, ``sh_clk``
     - ``clk_core``
     - Outputs leave within the period less 4.3 ns, which leaves the block 3.74 ns after the uncertainty at 8.333 ns. See LED drivers for the window to ``sh_clk``.
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_mode``, ``scan_clk``
     - ``clk_core``
     - In functional mode, half a period (4.17 ns; 4.81 ns in releases 1.0 to 1.1) each way.
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_rx``
     - In functional mode, half a period (8.0 ns) each way.
   * - ``scan_out[6:0]``
     - ``clk_core``
     - Status flags, half a period (4.17 ns; 4.81 ns in releases 1.0 to 1.1).
   * - All ports
     - ``scan_clk``
     - In shift mode 10 ns each way.
   * - ``rst_core_n``, ``rst_rx_n``
     - none
     - Asserted asynchronously. The assertion reaches every register within 4.1 ns of the pin, within half a ``clk_core`` period (4.8 ns in releases 1.0 to 1.1).

Every input is taken as driven by a ``sg13g2_buf_4`` and every output as loaded with 30 fF. The timing models were written without a driving cell, so the chip's own drivers count once.

LED drivers
-----------

The ``port_*`` outputs and ``sh_clk`` change only at the falling edge of ``sh_clk``, and the 53 ``port_*`` outputs change within 1.2 ns after it at the pins. The LED drivers must therefore shift on the rising edge of ``sh_clk`` and latch on the falling edge of ``port_lat``, with a latch that is transparent while ``port_lat`` is high. ``sh_clk`` runs at 30 MHz and is high for two ``clk_core`` cycles and low for two (16.67 ns each at 8.333 ns), so a driver sees at least 2 x 8.333 - 1.2 = 15.47 ns of setup before the rising edge and about 16.67 ns of hold after it, less the skew of the board traces. At the 26 MHz of releases 1.0 to 1.1 these were 18.0 and 19.2 ns; the drivers must accept the shorter figures (see Release 2.0). The latch closes on the complete plane without a pause in ``sh_clk``.

The layout meets the window. The outputs change 0.526 to 0.645 ns after the fall of ``sh_clk`` at the slow corner, 0.331 to 0.405 ns at typical and 0.225 to 0.279 ns at fast (r21). The window is set by the output stages and their branch of the tree, not by the period, and release 2.0 keeps both. Each port output is launched by a register at its pin through the same stage (a delay cell and a ``buf_4`` for data, a ``buf_4`` for ``sh_clk``), and all 54 registers share one leaf gate that opens on the edges of ``sh_clk``.

``port_oe_n`` is active low and is high while ``port_lat`` is high. The block drives no output-enable pulse shorter than one ``sh_clk`` period. While the display is blanked, ``sh_clk``, ``port_lat`` and the data are low and ``port_oe_n`` is high.

Grayscale
---------

The block keeps the 14-bit data path, a shift rate of 30 MHz and a refresh of 4.17 kHz (eight row times, 28,800 ``clk_core`` cycles, 240 us). Releases 1.0 to 1.1 had 26 MHz and 3.61 kHz (277 us). The 14 slots of a row cannot give binary weights to all 14 planes within one refresh, and the weighting is spread over 32 refreshes by the slot schedule of *Interface*, section Display timing. At brightness 64 bit plane *k* is lit for 2\ :sup:`k` periods over the 32 refreshes, and an LED with value *v* is lit for *v* periods of ``sh_clk`` in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planes
     - Lit
   * - 5 to 10
     - In each refresh, at 4.17 kHz.
   * - 11 to 13
     - In each refresh, with a remainder once in 32 refreshes.
   * - 0 to 4
     - Once in 32 refreshes, at 130 Hz.

The lowest five planes therefore repeat at 130 Hz (113 Hz in releases 1.0 to 1.1), and the panel must accept that rate at low gray levels. At full code an LED is lit for 16,383 of the 28,800 periods for which its row is selected in 32 refreshes (57%).

Below brightness 64 each slot's width is scaled and rounded down, and small weights are lost first. A weight of 1 gives no light below brightness 64, a weight of 2 none below 32, and so on. The 14-bit weighting is exact only at brightness 64.

MAC and packet stream
---------------------

The stream runs on ``clk_rx`` (62.5 MHz) from the MAC. Each beat must have all four ``tkeep`` bits set, each packet ends with ``tlast``, and ``tuser`` is read only on the ``tlast`` beat.

While a frame swap is pending the block holds the stream, and ``s_axis_tready`` can stay low for up to one refresh (28,800 ``clk_core`` cycles, 240 us; 277 us in releases 1.0 to 1.1). The MAC must buffer the incoming data for that time without loss. For every 1 Gb/s of line rate this is 30 kB (about 35 kB in releases 1.0 to 1.1), so a MAC sized for release 1.1 suffices.

The MAC need not be reset with the block. After a reset of the packet path the block takes the first beat as a header only if it passes the header check, and otherwise discards beats through the next ``tlast``. A ``clk_rx`` reset loses the interrupted packet, and each packet still in the crossing FIFO when the reset reaches the core side is either applied in full or lost. Behind a pending swap a packet may wait in the FIFO for up to a refresh (240 us) before that. The sender must therefore send its configuration again after a ``clk_rx`` reset.

Stream loss
-----------

Since release 1.1 the block blanks the display when frames stop arriving and turns it on again when they return, as specified in *Interface*, section Stream loss. The scan settings word carries the timeout *T* in bits ``[15:8]``, counted in display refreshes, and *T* = 0 turns the check off. A refresh is 28,800 ``clk_core`` cycles: 240 us in release 2.0 (239.99 us at 8.333 ns) and 277 us in release 1.1. Release 1.0 ignored these bits. A sender must therefore write them as zero to keep the behaviour of release 1.0, because random bits there would blank a live display.

The smallest *T* that never blanks a live stream is ``ceil((G + w) / R)``, where *G* is the longest interval between the ``tlast`` beats of two successive good frame ends, *R* the refresh and *w* less than four ``clk_core`` cycles (33 ns), the spread of the counting window of *Interface*, section Stream loss. Two frame ends *G* apart count for boundaries at most that many refreshes apart, the count *M* reaches at most one less between them, and the display blanks at the *T*-th boundary after the last one at which *M* became 0. The term *w* matters only when *G* lies within 33 ns below a whole number of refreshes, so for the common rates the smallest *T* is *G* / *R* rounded up. One more than that is safe whatever *w*, and gives a refresh of margin against a late frame. *Interface*, section Stream loss, gives the derivation and the margin of each rate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Frame rate (Hz)
     - Frame period (ms)
     - Smallest *T*, release 2.0 (240 us)
     - Smallest *T*, release 1.1 (277 us)
     - Release 1.1 value x 1.154, rounded up
   * - 24
     - 41.667
     - 174
     - 151
     - 175
   * - 25
     - 40.000
     - 167
     - 145
     - 168
   * - 29.97
     - 33.367
     - 140
     - 121
     - 140
   * - 30
     - 33.333
     - 139
     - 121
     - 140
   * - 50
     - 20.000
     - 84
     - 73
     - 85
   * - 59.94
     - 16.683
     - 70
     - 61
     - 71
   * - 60
     - 16.667
     - 70
     - 61
     - 71
   * - 120
     - 8.333
     - 35
     - 31
     - 36

A sender set up for release 1.1 must raise *T* by the ratio of the refresh lengths, 277 / 240 = 1.154 (exactly 9.615 / 8.333), rounded up. The value of 62 that these notes gave for a 60 Hz source under release 1.1 becomes 72. A value left as it was blanks a live stream: with *T* = 62 a 60 Hz source goes dark for 8 or 9 of every 69 or 70 refreshes. The largest value, 255, now serves sources down to about 16.3 Hz (61.2 ms), against about 14 Hz in release 1.1, so a release 1.1 value of 221 or more has no equivalent. When frames stop, the display goes dark between *T* and *T* + 1 refreshes after the last frame swap, and it lights again one to two refreshes after the first good frame end. A ``rst_rx_n`` reset marks the back frame damaged, so after it the display returns only with the second good frame.

In release 1.1 the change was made in metal on the spare cells of release 1.0.1 (section Release 1.1 (history)). In release 2.0 it is part of the RTL and of the layout, and behaves the same in ``clk_core`` cycles.

Release 3.0 (compact derivative)
--------------------------------

Release 3.0 is the block in a compact outline for a cost-down controller: a die of 2,749.92 by 1,719.90 um (4.730 mm\ :sup:`2`) against 3,020.16 by 1,958.04 um, with the same ports, the same pin order, the same function at the ports cycle for cycle and the same locked bench. It is not a drop-in. The chip must place the block again in its slot against the I/O strip, with the long edge south, and then:

- route the packet stream and the port bus again to the new pin spans (Pin order), which moved west by 0.26 mm at the packet stream's west end and by 0.27 mm at the port bus's east end;
- route ``clk_core``, ``rst_core_n`` and the scan ports again to the west edge, where ``clk_core`` now sits 0.866 mm above the die's lower edge;
- put the chip grid's TopMetal2 straps across the block again, with one crossing for each of the block's TopMetal1 straps every 150 um as in release 2.1 (792 crossings a net in the block's IR analysis);
- read the new timing models and LEF from ``views/``, since insertion, port timing and the pin places have changed;
- leave TopMetal2 over the block to the chip grid and give the block its metal fill, as before.

The clock latency of release 3.0 on its routed layout (r126), with the same definition as in section Clocks (all clock pins of flops and SRAM macros, nominal-RC extraction, the 5% derates of the constraints), replaces that of release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pin, corner
     - Earliest sink (ns)
     - Latest sink (ns)
     - Skew (ns)
   * - ``clk_core``, slow / typical / fast
     - 2.072 / 1.373 / 0.957
     - 2.617 / 1.765 / 1.267
     - 0.545 / 0.391 / 0.310
   * - ``scan_clk`` in shift mode, both trees, slow / typical / fast
     - 2.099 / 1.389 / 0.969
     - 2.644 / 1.780 / 1.279
     - 0.545 / 0.391 / 0.310
   * - ``clk_rx``, slow / typical / fast
     - 1.159 / 0.746 / 0.508
     - 1.198 / 0.776 / 0.542
     - 0.039 / 0.030 / 0.033

As in release 2.1 the earliest ``clk_core`` and ``scan_clk`` sinks are 1024x64 clock pins, early by the planned offset (0.287 to 0.323 ns on r126). In release 3.0 the ECO stage sets that offset with delay chains in front of a macro's clock pin or of its capture gate instead of moving the pin (*Specification*, section Macro clock offset); nothing of it reaches the ports.

Release 3.0.1 keeps the outline, the ports and the pin places of release 3.0; the latency above is that of its layout r126, and the chip reads its timing models and LEF, whose antenna figures changed. Its sign-off status, power and slack are given in the README (Status) and in *Release history*, section Release 3.0.1.

Release 2.1
-----------

Release 2.1 is a new base-layer layout of the 120 MHz grade that draws less power. It is a drop-in for release 2.0 with no exception: the outline, the ports, the pins and their order are those of release 2.0, which the sign-off command's frozen check holds against release 2.0's own floorplan, the function at the ports is that of release 2.0 cycle for cycle, and the hand-off SDC of each mode keeps release 2.0's constraints. The chip sees the changes below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 (r66)
     - Release 2.1 (r82)
     - For the chip
   * - Power of the block in the workload run, typical corner
     - 23.12 mW
     - 19.62 mW
     - The supply budget of the card may fall by the difference.
   * - Standard cells in standby, display blanked, no packets
     - 1.949 mW
     - 1.646 mW
     - 
   * - ``clk_core`` insertion / skew, slow corner
     - 2.591 / 0.492 ns
     - 2.387 / 0.469 ns
     - The timing models carry the new latencies; the chip's clock balance uses them.
   * - ``scan_clk`` insertion / skew in shift mode
     - 2.616 / 0.492 ns
     - 2.411 / 0.469 ns
     - As above.
   * - ``port_*`` change after the fall of ``sh_clk``, slow corner
     - 0.529 to 0.639 ns
     - 0.526 to 0.651 ns
     - Within the 1.2 ns window as before.

The new clock gates change no port, status flag or chain: the chains keep their lengths and order of release 2.0, and the spare cells their groups.

Release 2.0
-----------

Release 2.0 is a new base-layer layout of the block with ``clk_core`` at 120 MHz (8.333 ns), against 104 MHz (9.615 ns) in release 1.1. It is a drop-in for release 1.1: the outline (die 3,020.16 by 1,958.04 um), the ports, the pins and their order are those of release 1.1, and the function at the ports is cycle for cycle that of release 1.1. Its RTL is the RTL of release 1.1 with the stream-loss change, a patch in metal in release 1.1, merged into the sources. No pipeline stage was added, so the correction window (940 cycles a row on status flag 0), the other status flags and the commits keep their cycles. ``clk_rx`` (62.5 MHz) and ``scan_clk`` (25 MHz) are unchanged.

The figures in nanoseconds and microseconds change with the period, and the chip must accept the changed budgets. Four of them are exceptions to the drop-in claim:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Drop-in exception
     - Release 1.1
     - Release 2.0
     - What the chip or the sender does
   * - Stream-loss timeout *T*, the one functional exception
     - refreshes of 277 us; 61 at 60 Hz at the smallest (62 by the rule that these notes gave for release 1.1)
     - refreshes of 240 us; 70 at 60 Hz
     - The sender raises *T* by 277 / 240 = 1.154, rounded up (section Stream loss). *T* = 0 is unchanged.
   * - ``sh_clk`` at the LED drivers
     - 26 MHz; 18.0 ns setup, 19.2 ns hold
     - 30 MHz; 15.47 ns setup, about 16.67 ns hold
     - The drivers and the board must accept 30 MHz (section LED drivers).
   * - Functional-mode budgets of ``scan_in[6:0]``, ``scan_en``, ``scan_mode``, ``scan_clk`` and ``scan_out[6:0]``
     - 4.81 ns each way
     - 4.17 ns each way (4.1665)
     - The chip's test logic meets half a ``clk_core`` period (section Ports).
   * - Assertion of ``rst_core_n`` and ``rst_rx_n``
     - within 4.8 ns of the pin
     - within 4.1 ns of the pin
     - The chip's constraints and timing of the reset nets take the bound of 4.1 ns of the hand-off SDC, which keeps the assertion within half a ``clk_core`` period (section Ports).

The drop-in claim in *Release history*, section Release 2.0, names the stream-loss timeout as its one functional exception, and the same holds here: a sender set up for release 1.1 must raise *T* by the ratio of the refresh lengths, 1.154, rounded up, or a live stream is blanked. The other three are timing budgets at the pins.

Other figures change with the period without adding a demand on the chip:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Row time and refresh
     - 34.6 us and 277 us (3.61 kHz)
     - 30.0 us and 240 us (4.17 kHz)
   * - ``s_axis_tready`` low for at most
     - 277 us
     - 240 us
   * - MAC buffer for every 1 Gb/s of line rate
     - about 35 kB
     - 30 kB
   * - Lowest five planes repeat at
     - 113 Hz
     - 130 Hz
   * - Minimum reset length
     - 256 ns (26 ``clk_core`` cycles)
     - 256 ns (30.7 ``clk_core`` cycles)
   * - ``port_*`` output delay outside the block
     - 4.3 ns
     - 4.3 ns, leaving 3.74 ns in the block
   * - ``port_*`` change after the fall of ``sh_clk``
     - 1.2 ns at most
     - 1.2 ns at most, independent of the period

**Macro clock offset.** At 8.333 ns the read of each 1024x64 macro closes only with the macro's clock pin early against its own capture flops, by a planned offset of 0.3 ns nominal. The clock-tree stage makes it by moving each macro clock pin up its own branch of the tree to the net whose arrival is nearest 0.3 ns before its capture flops (``flow/macro_clock_offset.tcl``), the ECO stage reads it again on routed wires and moves a pin under 0.27 ns once more within its own subtree (``flow/macro_offset_eco.tcl``), and the offset counts in the 0.6 ns skew limit of ``clk_core`` and of ``scan_clk`` over both trees (*Specification*, section Clock plan). The offset lies inside the block and asks nothing of the chip, but it lowers the earliest sink arrival in the latency table of section Clocks. Measured on the routed layout of release 2.0 (r66; path slack r65, ``make timing-classes``) at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, slow corner
     - Limit or plan
     - r66
   * - Offset of the six frame banks
     - 0.3 ns planned
     - 0.287 to 0.374 ns
   * - Offset of the two plane buffers
     - 0.3 ns planned
     - 0.349 and 0.326 ns
   * - ``clk_core`` insertion and skew, SRAM clock pins included
     - 2.7 / 0.6 ns
     - 2.591 / 0.492 ns
   * - ``scan_clk`` in shift mode, both trees
     - 2.7 / 0.6 ns
     - 2.616 / 0.492 ns
   * - ``clk_rx`` insertion and skew
     - 2.7 / 0.6 ns
     - 1.126 / 0.041 ns
   * - Setup slack of the 1024x64 read into its capture flop
     - 0 ns or more
     - +0.225 ns (+0.114 ns on r30, without the offset step)

The figures that only the sign-off run of release 2.0 gives, among them the final setup and hold slack, the power at full load and in standby and their ratio, the cell count, the chain lengths and the clock latency at the typical and fast corners, are given in *Release history*, section Release 2.0. The rest of these notes gives release 2.0's figures where they are marked r30, r31, r48, r65 or r66 or stated for 8.333 ns, and otherwise the figures of release 1.0.1 (r21) as history.

Release 1.1 (history)
---------------------

This section is history. It describes release 1.1 (commit f695a1e), which ran ``clk_core`` at 104 MHz; its views under ``views/eco`` and its ``eco`` make targets belong to that commit and are not part of release 2.0.

Release 1.1 is the layout of release 1.0.1 with the stream-loss change in metal. Its pins, their order, the outline, the base layers and every mask from Metal4 up are those of 1.0.1, so the chip's grid, its TopMetal2 straps and the block's LEF pins stay as they are; only Metal1 to Metal3, Via1 and Via2 differ. Its hand-off views are committed under ``views/eco`` and built by ``make eco-views``, each Liberty corner in a session of its own as for 1.0.1. Figures marked r27 come from the change's sign-off run in the work tree, whose record is kept with the runs. The rest of these notes held for release 1.1, with the following figures in place of those of r21.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0.1 (r21)
     - Release 1.1 (r27)
   * - ``clk_core`` insertion and skew, slow
     - 2.531 / 0.398 ns
     - 2.531 / 0.398 ns
   * - ``clk_rx`` insertion and skew, slow
     - 1.306 / 0.076 ns
     - 1.306 / 0.076 ns
   * - ``scan_clk`` in shift mode, slow
     - 2.555 / 0.398 ns
     - 2.555 / 0.398 ns
   * - Port outputs after the fall of ``sh_clk``, slow / typical / fast
     - 0.526-0.645 / 0.331-0.405 / 0.225-0.279 ns
     - the same
   * - Chain 0, the longest chain
     - 1,371 flops
     - 1,389 flops
   * - Standby and full load of the standard cells, typical
     - 1.858 / 13.117 mW (14.2%)
     - 1.962 / 13.220 mW (14.8%)
   * - Whole block over the workload window
     - 20.34 mW
     - 20.45 mW
   * - Strict antenna, worst ratio
     - 199.5
     - 199.5
   * - Spare cells left
     - 456
     - 327 (58 flip-flops)

The change's 18 flip-flops join chain 0 after ``u_scan_seq.correct_on`` and are clocked from ungated ``clk_core`` leaves, since a frame end or a refresh boundary may come in any cycle. A full load or unload of the chains therefore takes 1,389 ``scan_clk`` cycles, and chains 1 to 7 keep the lengths given under Scan and modes. The change uses 129 spare cells: 106 for its logic, two buffers for its clock leaves and 21 repeaters on the long wires from the configuration unit and the mapper. The scan settings word's bits ``[15:8]`` must be written as the section Stream loss says.

Power
-----

The block's supply pins are its TopMetal1 straps for VDD and VSS, which run north to south across the core, and nothing is drawn on TopMetal2. The chip grid must run TopMetal2 straps across the block, at right angles to them, at a pitch of 150 um or less, with TopVia2 arrays at every crossing with the block's TopMetal1 straps. The block's static IR drop is analysed with those crossings as the power sources, and its limit of 3% per rail is the block's share of the chip's drop. The sign-off command measured 0.033% on VDD and 0.027% on VSS in r21. The drop of the chip grid up to the crossings adds to it.

At the typical corner the standard cells draw 13.117 mW at full load, over the steady window of the workload, and 1.858 mW in standby, with the display blanked and no packets (14.2% of full load, r21). The spare cells draw leakage only. The sign-off command puts the whole block, the nine SRAM macros included, at 20.34 mW over the same window (r21). These are estimates from a routed layout with nominal-RC extraction, at 104 MHz (history). At 120 MHz, release 2.1 draws 19.62 mW for the whole block in the workload run, 8.267 mW of it in the macros, and its standard cells draw 11.300 mW at full load and 1.646 mW in standby (14.6%, r82, the project's script for the standard cells). Release 2.0 drew 23.12 mW (r66); its figures are in *Release history*, section Release 2.0.

Antennas
--------

Every input pin has an antenna diode (``sg13g2_antennanp``) beside it, within 12 um of the pin, on the port's net. The LEF gives each signal pin its antenna data on the pin's layer, summed from the cells in the layout: the gate area that the pin reaches inside the block (``ANTENNAGATEAREA``) and the diffusion area of its drivers and diode (``ANTENNADIFFAREA``). The chip's router must use these to protect the gates behind the pins from its own wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Gate area (um2)
     - Diffusion area (um2)
     - Diode
   * - ``s_axis_*`` inputs
     - 0.109 to 0.181
     - 2.015
     - yes
   * - ``clk_core``, ``clk_rx``, ``scan_clk``
     - 0.181 to 0.226
     - 2.015
     - yes
   * - ``rst_core_n``, ``rst_rx_n``, ``scan_in``, ``scan_en``, ``scan_mode``
     - 0.109 to 0.725
     - 2.015
     - yes
   * - ``port_*``, ``sh_clk``
     - none
     - 1.414
     - driver
   * - ``s_axis_tready``, ``scan_out``
     - none
     - 0.707 to 0.709
     - driver

The block's GDS passes the kit's antenna rules in the sign-off run and a stricter copy of the kit's antenna deck that counts no driver joined only through a higher metal (``make antenna-strict``). The worst ratio in r21 was 154.8 on input-port nets, 164.1 on clock nets and 199.5 on other nets, against the limit of 200.

Resets
------

``rst_core_n`` and ``rst_rx_n`` are active low and may be asserted at any time in functional mode, alone or together, without regard to either clock. In shift mode both must be held high (see Scan and modes). Each must be held for at least 256 ns (30.7 ``clk_core`` cycles at 8.333 ns; the length is a time and is unchanged from release 1.1). The effect of each reset alone is given in *Interface*, section Resets. After a core reset the display is blanked and the configuration is at its reset values. The gain table and both frames hold no defined value after power-up, and they must be written before the first unblank.

Scan and modes
--------------

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` must be held at 0. Shift mode is selected by ``scan_mode`` at 1, which switches both clock roots to ``scan_clk``, forces every clock gate on through its test enable, and holds both resets inactive inside the block by bypassing the reset synchronizers and the cross-domain reset holds. The bypass acts behind the synchronizers: ``rst_core_n`` and ``rst_rx_n`` still clear the flops of ``u_reset_ctrl.u_core_sync`` and ``u_rx_sync``, which are on chains, so a chain shifted with either pin low reads zeros from those flops on. Both pins must therefore be held high while ``scan_mode`` is 1. ``scan_en`` at 1 then shifts the eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 25 MHz. Every flop of the block is a scan flop and on a chain, but for the spare flip-flops (see Spare cells), and the SRAM macros are not on a chain.

The root multiplexers are plain cells, and ``scan_mode`` also releases the resets of the registers clocked straight from them. ``scan_mode`` must therefore change only while ``clk_core``, ``clk_rx`` and ``scan_clk`` are stopped, and ``rst_core_n`` and ``rst_rx_n`` must be asserted after shift mode before the block is used in functional mode. A change of ``scan_mode`` with the clocks running can give a runt clock pulse in the same instant as a reset release.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - In
     - Out
     - Flops (r48)
   * - 0 to 5
     - ``scan_in[0]`` to ``[5]``
     - ``scan_out[0]`` to ``[5]``
     - 1,374 each
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,368
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 618, all on ``clk_rx``

Chains 0 to 6 hold the ``clk_core`` flops. A full load or unload takes as many ``scan_clk`` cycles as the longest chain. The lengths in the table are those of release 2.0 (r48), 10,230 flops in all. Release 1.0.1 had 1,371 flops on each of chains 0 to 5 (r21), and release 1.1 made chain 0 1,389 flops long (r27). In shift mode ``scan_clk`` reaches the ``clk_rx`` flops through a short delay line in front of the ``clk_rx`` root multiplexer, which brings them to the arrival of the ``clk_core`` flops (a skew of 0.469 ns over all ``scan_clk`` sinks, the macro clock offset included, and an insertion of 2.411 ns at the slow corner, r82; 0.492 and 2.616 ns in release 2.0, r66). Every scan port is timed with 10 ns of external delay on ``scan_clk`` in shift mode.

Status flags
------------

In functional mode ``scan_out[7:0]`` carries the status flags of *Interface*, section Ports. Bits 0 to 6 come from ``clk_core`` flops and bit 7 from a ``clk_rx`` flop. The chip must synchronize each flag into the clock of the logic that reads it.

Spare cells
-----------

The block carries 480 spare cells for changes in metal, in 20 groups of 24 (r48; 456 in 19 groups in releases 1.0.1 and 1.1) (four ``sg13g2_sdfrbpq_1``, four ``sg13g2_nand2_1``, five ``sg13g2_nor2_1``, three ``sg13g2_inv_1``, three ``sg13g2_mux2_1``, one ``sg13g2_xor2_1``, three ``sg13g2_a21oi_1`` and one ``sg13g2_buf_2``), with 160 tie cells that hold their inputs low. Six groups stand beside the scan sequencer's refresh and blanking control at the east end of the packet area, four beside the configuration registers in the north band, and ten cover the south strip, the west corridor, channel C and the north band at a pitch of about 1,000 by 560 um. Their names start with ``spare_g`` and the group number. They hold still (clocks, resets and inputs low, outputs open), draw leakage only, and are on no scan chain. The specification gives the placement rule (section Spare cells).

Hand-off views
--------------

``make views`` builds the views from the routed layout, each Liberty corner in a session of its own. The LEF, the three Liberty models and the two SDC files are committed under ``views/``, and the sign-off command compares them with the rebuilt ones. *Release history* lists the large views of each release with their sizes and checksums.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The block with the SRAM macros merged, with filler cells and no metal fill. The block's own DRC runs do not check metal density (release 2.1: r84, r86), so the chip's fill step must bring every layer over the block to the kit's density rules.
   * - LEF
     - Abstract with the pins and their antenna data, the supply straps on TopMetal1 and the obstructions of the layers in use.
   * - Liberty
     - Timing model of the block in functional mode, one file for each corner (slow at 1.08 V and 125 C, typical at 1.20 V and 25 C, fast at 1.32 V and -40 C), written from the constraints without driving cells.
   * - Netlist
     - Verilog netlist of the routed block, with scan flops, chains and clock tree, and without fill cells. The views step removes the cells of the flow's fill cell setting and fails on a netlist that still holds a fill cell (``make views-fill-bad``).
   * - SPEF
     - Extracted parasitics, one file for each Liberty corner. The extraction rules have a single corner, so all three files hold nominal RC.
   * - SDC
     - Constraints of each mode, ``func`` and ``shift``, with every clock, budget and exception written out as numbers. Each reads into OpenSTA against the netlist without a warning (``make views-sdc-read``).

The setup and hold arcs of the models already hold the 5% derates of the functional constraints, and the delay arcs do not. A top therefore derates the block's delays as it derates any cell, and applies no derate to its checks. Because the parasitics are nominal at every corner, the block's timing in the slow and fast models is an estimate.
