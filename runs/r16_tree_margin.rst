r16, r17: insertion margin and hold cells
=========================================

r16 is ``make final`` at eight threads on the r15 RTL with the hold margin and ``scan_clk`` balance of r14 and with shared tie cells at the macros. Shared ties took the tie cells from 1,878 to 308, and placed cells fell to 40,808. But ``clk_core`` insertion rose to 2.635 ns, 0.065 ns under the limit, against the 0.1 ns of margin that the port gate must leave, and the shift-mode ECO added 311 hold cells.

The latest sink was a frame-store register in the fw region. Its clock path below the fw gate passed four single-fanout ``buf_1`` cells that the tree builder had added to balance the subtree::

   clkbuf_5_0_0__00838_/X (sg13g2_buf_1)   0.196
   clkbuf_6_0_0__00838_/X (sg13g2_buf_1)   0.090
   clkbuf_7_0_0__00838_/X (sg13g2_buf_1)   0.087
   clkbuf_8_0__f__00838_/X (sg13g2_buf_1)  0.146

The builder had planned 2.124 to 2.428 ns, and the routed tree reached 2.635. The weak cells of the delay chains were the most sensitive to the routed wire. The ECO log showed the cause of the hold cells: one end at 0.019 ns under the ECO's margin of 0.03 ns, for which the repair padded 311 ends that met the margin already.

r17 builds the tree without ``buf_1`` and ``inv_1`` and lets the ECO pad only ends under its margin, raised to 0.06 ns so that sign-off's extraction still leaves positive hold. A trial with a skew bound of 0.4 ns instead gave 2.505 ns and 0.503 ns of skew, and was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - clk_core insertion / skew (ns, slow)
     - 2.635 / 0.409
     - 2.406 / 0.354
   * - Setup slack (ns, sign-off, functional, slow)
     - +1.387
     - +1.310
   * - Hold slack (ns, sign-off, worst)
     - +0.055
     - +0.037 (SRAM data input, fast)
   * - Hold cells of the ECO
     - 311
     - 8
   * - Placed cells
     - 40,808
     - 40,743
   * - Standby against full load
     - 13.1%
     - 13.4%

Both runs were judged by ``signoff run --only slack,electrical,clocks`` and the own clock, window and power scripts, and nothing else.
