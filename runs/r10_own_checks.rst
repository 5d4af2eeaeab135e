r10: the project's own checks on the routed layout
==================================================

The own scripts (``make own-checks``) ran on the routed layout of r08, extracted at nominal RC for every corner, so their timing and power figures are estimates. All eight failed on their bad inputs (``make own-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - clock insertion and skew
     - pass
     - clk_core 2.385 ns and 0.393 ns over 9,603 sinks with the SRAM clock pins; clk_rx 1.106 ns and 0.050 ns
   * - clock-path slew at typical
     - pass
     - worst 123 ps against 150 ps
   * - share of clk_core flops behind the regional gates
     - pass
     - 97.5% (9,358 of 9,594), all eight 1024-word macros
   * - sh_clk window at the pins
     - fail
     - outputs change from 0.639 ns before to 0.451 ns after the fall (slow)
   * - standby against full-load power
     - fail
     - 3.720 mW against 11.829 mW, 31.4%
   * - utilization
     - pass
     - 54.0%
   * - TopMetal2 spacing
     - pass
     - nothing drawn on TopMetal2
   * - unknown control outputs after reset
     - pass
     - none in 201,464 samples
   * - scan shift through every chain
     - pass
     - chains of 1,371 (six), 1,368 and 618 flops

Measured insertion by region at the slow corner (ns): fw 1.992 to 2.317, cor 2.065 to 2.385, pb 2.017 to 2.338, cfg 2.232 to 2.350, ungated 2.149 to 2.285.

The window fails on its early side: the fall of sh_clk reaches its pin later than nearly all the data outputs. The power ratio fails because the trunk to the regional gates, the clk_rx tree and the ungated flops kept toggling in standby (1.98 mW sequential, 1.57 mW clock), and because full load was averaged over the whole workload run, bring-up included. Both are followed up in later runs.
