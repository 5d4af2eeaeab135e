r11: standby power
==================

r10 measured standby standard-cell power at 31.4% of full load, against the specification's 15%. The regional gates were not the cause: in the standby run the cor and pb enables never rise, and fw and cfg rise only while reset is released. The power went into logic on ungated clocks:

- the packet unit loaded ``s_axis_tdata`` into its beat registers on every clk_rx edge, and those registers drive the data pins of all 544 FIFO word flops, so random idle data toggled them (0.64 mW with their clocks off);
- 236 clk_core flops sat on the root clock with no gate: the dispatch word, the FIFO pointers, and the sequencer's row timer and window registers;
- the full-load figure was averaged over the whole workload run, bring-up included.

The fix put leaf gates on the beat registers (load on a taken beat), the dispatch word (on a FIFO read), the FIFO pointers (on a write or read), the row timer (on the last cycle of each sh_clk period) and the window registers (while a window is open or a row ends). Full load is now taken over the workload's steady window, from display start to the last beat.

.. list-table::
   :header-rows: 1

   * - Standby group (typical corner)
     - Before (mW)
     - After (mW)
   * - clk_core trunk
     - 1.332
     - 0.991
   * - FIFO word flops
     - 0.644
     - 0.000
   * - sequencer flops on the root clock
     - 0.393
     - 0.083
   * - plane output flops on the root clock
     - 0.303
     - 0.301
   * - packet unit
     - 0.207
     - 0.078
   * - clk_rx tree
     - 0.206
     - 0.125
   * - dispatch
     - 0.175
     - 0.005
   * - FIFO pointers and synchronizers
     - 0.167
     - 0.094
   * - combinational
     - 0.169
     - 0.068
   * - standby total
     - 3.719
     - 1.878

.. list-table::
   :header-rows: 1

   * - Ratio
     - Before
     - After
   * - steady window of the workload
     - 27.0% (13.797 mW full load)
     - 14.4% (13.028 mW)
   * - whole workload run
     - 31.4%
     - 17.5%

These figures come from a routed layout of the changed RTL extracted at nominal RC, so they are estimates. The margin to 15% is about 0.08 mW. The clock tree's insertion rose from 2.387 to 2.532 ns with the new gates. A further gate on the port output registers, tried and not taken, gave 12.6% but raised insertion to 2.656 ns against 2.7 ns. The sh_clk window check still failed on this layout (0.719 ns early at the slow corner).
