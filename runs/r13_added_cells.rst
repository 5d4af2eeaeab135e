r13, r14: where the placed cells come from
==========================================

Synthesis gives 30,045 standard cells and the routed layout of r12 holds 43,325. ``make cell-classes`` lists every stage database and counts the cells by class and by the stage that added them. r13 is ``make final`` on commit 2406822 (the r12 flow), r14 is the same after the two fixes below. Both were judged by ``signoff run --only slack,electrical`` (r14 with ``clocks`` too).

.. list-table:: Cells in the final layout (fill, decap and macros left out)
   :header-rows: 1

   * - Class, stage that added it
     - r13
     - r14
   * - Synthesis cells still in place
     - 28,178
     - 28,178
   * - Tie cells, floorplan
     - 1,878
     - 1,878
   * - Tap cells
     - 0
     - 0
   * - Antenna diodes
     - 2
     - 1
   * - Clock tree buffers and inverters
     - 913 + 2,019
     - 913 + 2,019
   * - Hold cells after the tree (functional mode)
     - 609
     - 240
   * - Hold cells at global route (functional mode)
     - 356
     - 186
   * - Hold cells, shift-mode ECO
     - 113
     - 0
   * - Hold cells, functional ECO
     - 0
     - 116
   * - scan_clk delay buffers, shift-mode ECO
     - 0
     - 6
   * - Port output stages
     - 162
     - 162
   * - Input buffers, placement and ECO
     - 41 + 5
     - 41 + 7
   * - Output buffers
     - 9
     - 9
   * - Repair buffers: floorplan, placement, resizing, after the tree, global route
     - 669, 6,335, 561, 466, 1,009
     - 669, 6,335, 561, 466, 1,043
   * - Total
     - 43,325
     - 42,830

Resizing adds no cell and is counted apart. In r13, 325 cells changed size at the floorplan, 98 in placement, 250 at resizing, 879 after the tree and 336 at global route (with 52 hold cells made slower), and 4 in the shift ECO (with 3 hold cells). The 10,212 flops that became scan flops at the floorplan keep their names and are not counted as resized.

Hold cells against a padded margin
----------------------------------

The hold repairs after the tree and at global route ran in functional mode on estimated wires with a margin of 0.1 ns, and they also padded ends that already met it. Of the 834 hold chains in r13, 514 ended on a scan input (SCD), and on the extracted layout 447 of their 549 cells left their chain link 0.1 ns or more without them. Before the repair after the tree, the links that it padded had a median slack of 0.113 ns, over the margin. A typical link (r13, functional mode, fast corner, one corner a session)::

   0.000    0.918 ^ u_frame_store.captured[1][20]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.139    1.056 v u_frame_store.captured[1][20]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.045    1.102 v hold14254/X (sg13g2_buf_1)
   0.000    1.102 v u_scan_seq.north_data[29]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
            1.030 ^ u_scan_seq.north_data[29]$_DFF_PP0_/CLK, after uncertainty and pessimism
  -0.092    0.937   library hold time
            0.164   slack (MET)

HOLD_SLACK_MARGIN is now -0.01 ns, just under zero, so these repairs mend only the ends that miss, and the ECO stage repairs the rest on extracted wires with its own margin. A trial of r14 at 0.03 ns gave 265 and 523 hold cells in the two stages (926 with the ECO, setup +0.970 and hold +0.044 ns), because the repair at global route padded 302 chain links in place of the first stage.

Hold cells for the skew between the trees in shift mode
-------------------------------------------------------

In shift mode scan_clk reaches both trees through the root muxes. The clk_rx tree is shorter (mean register arrival 2.18 against 2.78 ns at the slow corner in r13), so each path from a clk_rx register to a clk_core register, and each clk_rx port, missed hold by up to 0.15 ns (r13, before the ECO, shift mode, fast corner)::

   0.137    0.438 ^ u_clock_ctrl.u_rx_mux.u_cell/X (sg13g2_mux2_2)
   0.000    0.813 ^ u_cdc_fifo.write_gray[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.133    0.946 v u_cdc_fifo.write_gray[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.000    0.946 v u_cdc_fifo.g_write_sync[3].u_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   0.143    0.273 ^ u_clock_ctrl.u_core_mux.u_cell/X (sg13g2_mux2_2)
   0.000    1.158 ^ u_cdc_fifo.g_write_sync[3].u_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
           -0.151   slack (VIOLATED)

The 43 such ends (the five write-pointer synchronizers, ``u_rx_to_core.stage1``, ``u_pkt_dispatch.in_packet``, 34 bits of ``u_pkt_dispatch.out_word``, ``s_axis_tready`` and ``scan_out[7]``) took the 113 hold cells of the shift ECO. The shift ECO now puts buffers on scan_clk's arm into the clk_rx mux until the mean arrivals match. In r14 six buffers closed a gap of 0.507 ns to -0.033 ns, the same path meets hold by +0.057 ns with no hold cell, and scan_clk's skew is 0.306 ns against 0.78 in r12. Functional mode does not pass through the arm.

Results
-------

The margin alone was judged in a trial of r14 before the balance went in.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slack and electrical)
     - r13
     - r14 trial, margin only
     - r14
   * - Setup, functional, slow (ns)
     - +0.670
     - +1.079
     - +1.079
   * - Hold, functional, fast (ns)
     - +0.068
     - +0.058
     - +0.061
   * - Hold, functional, slow (ns)
     - +0.191
     - +0.183
     - +0.189
   * - Hold, shift, fast (ns)
     - +0.060
     - +0.064
     - +0.057
   * - Hold, shift, slow (ns)
     - +0.191
     - +0.189
     - +0.098
   * - Electrical
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - Hold cells (after the tree, global route, shift ECO, functional ECO)
     - 1,078 (609, 356, 113, 0)
     - 591 (240, 186, 165, 0)
     - 542 (240, 186, 0, 116)
   * - Placed cells
     - 43,325
     - 42,873
     - 42,830

In r14 the shift-mode hold at the slow corner is set by the packet inputs (``s_axis_tdata[14]``, +0.098 ns), whose budget counts from scan_clk's mean arrival, which the clk_rx registers now share. The clocks check passed in r14 with 13 of 13 items.

Another trial of r14 also left the chain links out of the functional repairs before routing (a hold exception in ``flow/post_cts.tcl``) cut the flow's hold cells to 305, but the shift ECO then added 226 for four ends at 0.010 ns, so the total stayed at 552 (setup +1.055, hold +0.047 ns). It was not kept.

Open
----

- The ECO's repair of routed hold pads every end once any end is under its 0.03 ns margin: in r14 the functional ECO added 116 hold cells to take one end from 0.030 to 0.032 ns. The margin and this behaviour are set in the tools folder and were not changed here.
- The SRAM inputs take 364 of the hold cells in r13 and 339 in r14. The macros' hold time (0.392 ns on ``A_DIN`` at the fast corner) is met with registers and macros clocked together, and the tree builder puts no skew on purpose while the hold exceptions of the crossings stand.
- Of the 1,878 tie cells, 1,808 each drive a single SRAM pin (BIST inputs, write mask, ``A_DLY``). The floorplan's tie repair gives every pin its own cell, where a fanout of 8 would serve with about 230.
- Of the repair buffers, 1,768 form the scan_en tree and 1,992 the tree of the clk_core reset behind its scan bypass, for about 10,000 loads each at a fanout of 8.
- The clock tree has 1,964 leaf drivers for 10,221 clock pins, about five pins each, because of its 60 ps slew aim. The tree is being changed for power, so it was left as it is.
- r13 and r14 had no DRC, LVS, antenna, power or whole sign-off run. On r14 ``make clock-tree`` passed (clk_core insertion 2.512 ns and skew 0.416 ns, clk_rx 1.208 and 0.067 ns at the slow corner) and so did ``make sh-clk-window`` (0.474 to 0.688 ns at the slow corner). The other own checks, the standby power ratio among them, were not rerun.
