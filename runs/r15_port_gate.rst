r15: a leaf gate for the port registers
=======================================

r12 missed the standby target at 15.4% of full load. The power script now breaks both figures down by class, and on the r12 layout the 54 port registers with ``sh_clk``, their output stages and the trunk cells that feed only them drew 0.526 of the 1.999 mW of standby. They ran on every ``clk_core`` edge, although they change only at the two edges of each ``sh_clk`` period.

The port registers and the ``sh_clk`` register now load through one leaf gate (``u_plane_out.u_port_gate``) whose enable is ``phase[0]``, the two phases before the edges at which ``sh_clk`` rises and falls. The registers keep their own load conditions, so the ports behave as before. One gate for all 54 keeps ``sh_clk`` and the data on one branch of the tree, which the output window needs.

r15 is ``make final`` with the changed RTL and the r12 flow, at four threads, followed by the clock, window and power scripts. The bench passed the changed RTL (``signoff run --only lock,design,bench,coverage``) and the synthesized netlist was proved equal to it (``make equiv``).

::

   clk_core   all   9603   2.204   2.449   2.561   insertion 2.561 (limit 2.7), skew 0.357 (limit 0.6)
   window (slow): outputs change from 0.472 to 0.666 ns after sh_clk's fall, allowed 0 to 1.2
   standby 1.652 mW against full load 12.933 mW: 12.8% (limit 15%)

.. list-table::
   :header-rows: 1

   * - Standby class (typical corner, mW)
     - r12
     - r15
   * - Clock root and trunk
     - 0.988
     - 0.817
   * - Clock cells feeding only the port stages
     - 0.224
     - 0.043
   * - Port stages and ``sh_clk`` divider
     - 0.302
     - 0.185
   * - Clock cells behind the gates
     - 0.024
     - 0.130
   * - Everything else
     - 0.461
     - 0.477
   * - Standard cells
     - 1.999
     - 1.652

The port branch moved from the trunk to the gated cells, and its activity halved. Insertion rose from 2.505 to 2.561 ns, within the 0.1 ns of margin that a new gate must leave, but the latest sink was no port register: the whole tree came out later in this run.
