r01, r04, r05: cell count and lane count
========================================

The first full synthesis, with six correction lanes, gave 53,839 cells, of which 5,727 were buffers and 10,618 registers, over 0.916 mm2 of cell area. Against the estimate of 31,000 placed cells this was far too many. About 9,000 cells were load-enable multiplexers in front of wide registers (window buffer, corner-turn stages, gain cache, FIFO words, configuration staging), because synthesis inferred no leaf clock gates: the scan clock mux at each clock root hides the clock from its clock-gating step (note SEQ-011 of the synthesis tool, reproduced on a small case).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Clock gates
     - Buffers
   * - six lanes, no leaf gates
     - 55,333
     - 10,666
     - 4
     - 5,349
   * - four lanes, no leaf gates
     - 49,731
     - 10,212
     - 4
     - 5,074
   * - six lanes, leaf gates in the RTL
     - 37,128
     - 10,666
     - 172
     - 1,931
   * - four lanes, leaf gates in the RTL
     - 30,834
     - 10,212
     - 180
     - 1,698

The fix put the leaf gates into the RTL through the ``clk_gate`` wrapper, with ``scan_mode`` as their test enable, so every wide register loads on a gated edge instead of through a multiplexer. The ports are unchanged cycle for cycle (all bench runs compared as logs of every port change). Four lanes then come nearest to 31,000 cells, and the workload run still writes a row in 940 cycles against 1,000, so N_LANES is 4. Placement of the four-lane design without leaf gates (r04) had 58,237 placed cells and put channel C at 57.5%, over its 55% limit, because the smaller core packs the channel.
