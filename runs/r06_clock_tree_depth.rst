r06, r07: clock tree insertion
==============================

The first routed run (r06, six lanes) built the clk_core tree with buffers at most 100 um apart. Insertion came out at 3.57 to 3.81 ns against the specification's 2.7 ns, and setup after the tree missed by 0.355 ns on the recovery check of ``rst_core_n``. Global routing left 62 edges over capacity, all with free tracks beside them.

The tree was too deep because the short buffer distance stacked levels along the 3 mm trunk. With the leaf gates in the RTL and four lanes (r07), trials of the tree alone gave:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Insertion (ns)
   * - buffer distance 500 um
     - 2.38 to 2.58 (six lanes)
   * - buffer distance 800 um, default slew aim
     - 2.45 to 2.76
   * - slew aim 0.15 or 0.2 ns
     - worse
   * - slew aim 0.06 ns
     - 1.98 to 2.26
   * - slew aim 0.05 ns
     - 2.09 to 2.40

The flow keeps 800 um and a 60 ps slew aim, with a 0.3 ns skew bound. The routed tree of r08 has 2.385 ns of insertion and 0.393 ns of skew over 9,603 clk_core sinks, the nine SRAM clock pins included, and a worst clock-pin slew of 123 ps at the typical corner.
