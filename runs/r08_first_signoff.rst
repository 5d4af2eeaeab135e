r08, r09: first whole sign-off and the ECO stage
================================================

The first whole sign-off ran on the routed layout of r08. It passed lock, design, size, structure, crossings, equivalence, placement, bench, grid, coverage, antenna, parasitics, corners, power, gatesim, macros, exceptions, constrained, clocks, sdc, routing, rtl, mutants, IR drop and LVS, and failed two checks::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3], scan_in[5]
   FAIL  slack        38 of 42 items passed
         fail hold/shift/slow_1p08V_125C: -0.23718 ns, u_cdc_fifo.write_gray[2] to g_write_sync[2].u_sync.stage1; 6 of 21227 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.19784 ns; 43 of 21227 endpoints miss
         fail output_hold/shift/fast_1p32V_m40C: -0.038754 ns, s_axis_tready

In shift mode both roots run on scan_clk, so the FIFO's Gray pointers and the reset-status synchronizers become paths inside one clock, and the flow had repaired hold in functional mode only. Timing repair had also removed the input buffers of three scan inputs. The DRC check ran the kit's main rules with no marker, and four of the six extra-rule decks with no marker; the other two had not finished after 80 minutes and the run was stopped.

The fix is a scripted ECO stage on the routed database: buffers (delay cells for scan inputs) back on every input, timing repair in shift mode and then in functional mode at both corners, and the router's checker over the whole block with the marked nets routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - r08
     - +1.35
     - -0.237 (shift)
     - 18 of 19
   * - r09, with the ECO stage
     - +1.191
     - +0.064
     - 19 of 19

r09 was judged by partial sign-off runs (slack, electrical, antenna, routing) only.
