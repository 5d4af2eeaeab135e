Integration notes
=================

Coquina-SFMT is a hard block of one level, ``coquina_sfmt``, placed against the chip's I/O strip with its long edge south. The packet stream from the Ethernet MAC and the 54 outputs of the LED port bus leave on that edge, and the core clock, the core reset and the scan ports enter on the west edge. These notes give what the chip, the board and the LED drivers must provide. The ports, the packets and the display timing are specified in *Interface*.

LED drivers
-----------

The ``port_*`` outputs and ``sh_clk`` change only at the falling edge of ``sh_clk``, and the 53 ``port_*`` outputs change within 1.2 ns after it at the pins. The LED drivers must therefore shift on the rising edge of ``sh_clk`` and latch on the falling edge of ``port_lat``, with a latch that is transparent while ``port_lat`` is high. ``sh_clk`` is high for two ``clk_core`` cycles and low for two (19.2 ns each), so a driver sees at least 18.0 ns of setup before the rising edge and 19.2 ns of hold after it, less the skew of the board traces. The latch closes on the complete plane without a pause in ``sh_clk``.

The layout meets the window: the outputs change 0.523 to 0.691 ns after the fall of ``sh_clk`` at the slow corner, 0.339 to 0.436 ns at typical and 0.231 to 0.328 ns at fast (r12). Each port output is launched by a register at its pin through the same stage (a delay cell and a buf_4 for data, a buf_4 for ``sh_clk``).

``port_oe_n`` is active low and is high while ``port_lat`` is high. The block drives no output-enable pulse shorter than one ``sh_clk`` period.

Grayscale
---------

The block keeps the 14-bit data path, the 26 MHz shift rate and the refresh of 3.61 kHz (eight row times, 28,800 ``clk_core`` cycles). The 14 slots of a row cannot give binary weights to all 14 planes within one refresh, and the weighting is spread over 32 refreshes by the slot schedule of *Interface*, section Display timing. At brightness 64 bit plane *k* is lit for 2\ :sup:`k` periods over the 32 refreshes, and an LED with value *v* is lit for *v* periods of ``sh_clk`` in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planes
     - Lit
   * - 5 to 10
     - In each refresh, at 3.61 kHz.
   * - 11 to 13
     - In each refresh, with a remainder once in 32 refreshes.
   * - 0 to 4
     - Once in 32 refreshes, at 113 Hz.

The lowest five planes therefore repeat at 113 Hz, and the panel must accept that rate at low gray levels. At full code an LED is lit for 16,383 of the 28,800 periods for which its row is selected in 32 refreshes (57%).

Below brightness 64 each slot's width is scaled and rounded down, and small weights are lost first. A weight of 1 gives no light below brightness 64, a weight of 2 none below 32, and so on. The 14-bit weighting is exact only at brightness 64.

MAC and packet stream
---------------------

The stream runs on ``clk_rx`` (62.5 MHz) from the MAC. Each beat must have all four ``tkeep`` bits set, each packet ends with ``tlast``, and ``tuser`` is read only on the ``tlast`` beat.

While a frame swap is pending the block holds the stream, and ``s_axis_tready`` can stay low for up to one refresh (28,800 ``clk_core`` cycles, 277 us). The MAC must buffer the incoming data for that time without loss. For every 1 Gb/s of line rate this is about 35 kB.

The MAC need not be reset with the block. After a reset of the packet path the block takes the first beat as a header only if it passes the header check, and otherwise discards beats through the next ``tlast``. Only the interrupted packet is lost.

South-edge pin order
--------------------

The pins of the south edge follow the ballout of the previous receiving card. They are listed below from west to east, and the pin placement script of the flow is the source of this order.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Positions
     - Span (x, mm)
     - Pins, west to east
   * - 1 to 42
     - 0.50 to 1.30
     - ``clk_rx``, ``rst_rx_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tkeep[0]`` to ``s_axis_tkeep[3]``, ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``
   * - 43 to 66
     - 1.36 to 2.97
     - For *p* from 0 to 7: ``port_r[p]``, ``port_g[p]``, ``port_b[p]``
   * - 67 to 72
     - 1.36 to 2.97
     - ``sh_clk``, ``port_lat``, ``port_oe_n``, ``port_row[0]``, ``port_row[1]``, ``port_row[2]``
   * - 73 to 96
     - 1.36 to 2.97
     - For *p* from 8 to 15: ``port_r[p]``, ``port_g[p]``, ``port_b[p]``

The west edge holds 21 pins between y 0.88 and 1.30 mm, listed from south to north. ``clk_core`` comes first, at the height of channel C, followed by ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]``.

Power
-----

The block's supply pins are its TopMetal1 straps for VDD and VSS, and nothing is drawn on TopMetal2 (r10). The chip grid must run TopMetal2 straps across the block at a pitch of 150 um or less, with vias at every crossing with the block's TopMetal1 straps. Static IR drop of the block is analysed with those crossings as the power sources, and its limit of 3% per rail is the block's share (met in r08). The drop of the chip grid up to the crossings adds to it.

At the typical corner the standard cells draw about 13.0 mW at full load and 2.0 mW in standby, with the display blanked and no packets (r12). The sign-off command puts the whole block, macros included, at 20.2 mW over the workload's full-load window (r12). These are estimates from a routed layout with nominal-RC extraction, and the SRAM macros are not included.

Resets
------

``rst_core_n`` and ``rst_rx_n`` are active low and may be asserted at any time, alone or together, without regard to either clock. Each must be held for at least 256 ns. The effect of each reset alone is given in *Interface*, section Resets. After a core reset the display is blanked and the configuration is at its reset values. The gain table and both frames hold no defined value after power-up, and they must be written before the first unblank.

Scan and modes
--------------

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` must be held at 0. Shift mode is selected by ``scan_mode`` at 1, which switches both clock roots to ``scan_clk`` (25 MHz), forces every clock gate on and holds both resets inactive inside the block. ``scan_en`` at 1 then shifts the eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 7 holds the ``clk_rx`` flops and chains 0 to 6 the ``clk_core`` flops. In shift mode every scan port is timed with 10 ns of external delay on ``scan_clk``.

Status flags
------------

In functional mode ``scan_out[7:0]`` carries the status flags of *Interface*, section Ports. Bits 0 to 6 come from ``clk_core`` flops and bit 7 from a ``clk_rx`` flop. The chip must synchronize each flag into the clock of the logic that reads it.

Hand-off views
--------------

``make views`` builds these views from the routed layout, and ``make final`` builds the GDS alone. ``make signoff`` runs the sign-off on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The block with the SRAM macros merged.
   * - LEF
     - Abstract with the pins, the supply straps on TopMetal1 and the obstructions of the layers in use.
   * - Liberty
     - Timing model of the block in functional mode, one file for each corner (slow at 1.08 V and 125 C, typical at 1.20 V and 25 C, fast at 1.32 V and -40 C).
   * - Netlist
     - Verilog netlist of the routed block, with scan flops, chains and clock tree, and without fill cells.
   * - SPEF
     - Extracted parasitics, one file for each Liberty corner. The kit has a single extraction model, so all three files hold nominal RC.
   * - SDC
     - Constraints of each mode, ``func`` and ``shift``, with propagated clocks.

Because the parasitics are nominal at every corner, the block's timing in the slow and fast models is an estimate.
