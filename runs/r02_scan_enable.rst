r02, r03: scan enable timed across the clocks
=============================================

The first placement with scan flops missed setup by 11.05 ns, with 105,686 ns of total negative slack. Every failing endpoint was a clk_core scan flop whose scan enable came from the port ``scan_en``, which the functional constraints timed as an input on clk_rx. The scan enable therefore crossed from clk_rx into clk_core on every flop.

In functional mode ``scan_en`` is 0 (*Interface*, Ports), so the functional constraints now hold it at 0 by case analysis. The chain links stay timed, because a flop's scan-input check does not depend on the enable. Shift mode times the enable on scan_clk.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - r02, scan_en as a clk_rx input
     - -11.05
     - -105,686
   * - r03, scan_en held at 0 in functional mode
     - +0.18
     - 0

The ten worst paths of r03 were SRAM reads into their capture flops (+0.18 to +0.43 ns) and the gain-write register into the mapper's run words (+0.24 to +0.29 ns, nine logic levels). The capture flops were then placed beside the macro pins by the flow.
