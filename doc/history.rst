Release history
===============

Releases 1.0, 1.0.1 and 1.1 of Coquina-SFMT run ``clk_core`` at 104 MHz (9.615 ns), release 1.1 adding the stream-loss function as a change in metal on the layout of release 1.0.1. Release 2.0 is a new base-layer layout at 120 MHz (8.333 ns) and a drop-in for release 1.1. Release 2.1 is a new base-layer layout of the same grade that draws less power, a drop-in for release 2.0. Release 3.0 is the same block in a compact outline, with new pin places, and release 3.0.1 repairs it on a new layout of that outline.

Release 3.0.1
-------------

Release 3.0.1 repairs two defects of release 3.0 and keeps its outline, ports, pin places, targets and function at the ports otherwise. The RTL changed, so the block was laid out again from synthesis. Its layout r126 (DEF SHA-256 8ca96cad...) was signed off in the work tree by ``make signoff SIGNOFF_FLAGS=--record`` at commit 35e010b (r127, SIGNOFF PASS for ``coquina_sfmt_compact``, 31 passed, own checks 15 of 15) and from a clean clone of commit adb7bb5 under the release bars (r128). The kit's extra DRC rules ran on it (r129), every failing case of the own checks fails on it (r130), and ``.ci/run`` passed in a clean clone (r131). The runs are in run record r118 to r131. The chip reads the new timing models and LEF of ``views/``: the latency (integration notes, section Release 3.0) and the pins' antenna figures changed, the pin places did not.

What changed against release 3.0:

- A ``tlast`` beat with ``tuser`` marks the back frame damaged whatever header came before it (*Interface*, Packets). In release 3.0 a pixel packet whose corrupt header failed its check lost its runs without the mark, and the incomplete frame was swapped in; the current lock's ``bad_packets`` run fails on the RTL of release 3.0 (r119) and passes on this one (r118). The crossing FIFO's words carry ``tuser`` in a 35th bit, the packet unit writes a bad pixel header in place of a packet lost after a failed header or a discard, and dispatch sends the mapper the same word behind any packet whose last word carried ``tuser``.
- The hand-off netlist holds no fill cell: release 3.0's kept every ``fill_8`` and ``fill_4``. The views step takes the cells to remove from the flow's fill cell setting and fails on a netlist that still holds one (``make views-fill-bad``).
- The ECO stage's balancing step counts a tree buffer that the port gate hangs below as the port gate's, and pads in front of the ungated leaf's buffer where the port branch is short as well; the offset step delays a macro on both sides where its clock pin alone cannot reach the band; and setup is repaired once on the kit's extraction rules with the capacitance of sign-off's slow corner (design review, C15 to C17). Release 3.0's ECO stage is that of commit afe8af7.

Against release 3.0
~~~~~~~~~~~~~~~~~~~

Release 3.0's figures come from r112 and the own checks on r111, release 3.0.1's from r127 and the own checks, ``make timing-classes`` and ``make check-floorplan`` on r126.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (r111, r112)
     - Release 3.0.1 (r126, r127)
   * - Cells after synthesis / placed, standard-cell area
     - 31,037 / 42,186, 964,283 um2
     - 30,990 / 42,152, 964,985 um2
   * - Utilization; north band / channel C density after placement
     - 67.46%; 45.9% / 49.9%
     - 67.47%; 45.6% / 50.2%
   * - Power in the workload run (sign-off): total / macros
     - 19.285 / 8.267 mW
     - 19.503 / 8.267 mW
   * - Sign-off classes: clock / sequential / combinational
     - 2.988 / 5.927 / 2.103 mW
     - 3.220 / 5.941 / 2.074 mW
   * - Standard cells at full load / in standby (project script)
     - 10.962 / 1.415 mW, 12.9%
     - 11.180 / 1.476 mW, 13.2%
   * - Setup / hold slack (sign-off)
     - +0.144 / +0.051 ns
     - +0.145 / +0.040 ns
   * - 1024x64 read into its capture flop (``make timing-classes``)
     - +0.149 ns
     - +0.149 ns
   * - ``clk_core`` / ``scan_clk`` insertion and skew
     - 2.617 / 0.531, 2.649 / 0.531 ns
     - 2.617 / 0.545, 2.644 / 0.545 ns
   * - ``clk_rx`` insertion / skew
     - 1.207 / 0.143 ns
     - 1.198 / 0.039 ns
   * - Regions against the domain's mean, both modes
     - -0.032 to +0.092 ns
     - -0.096 to +0.065 ns
   * - 1024x64 clock offsets
     - 0.257 to 0.396 ns
     - 0.287 to 0.323 ns
   * - Clock-path slew, typical / slow corner
     - 136 ps / 173 ps, 177 pins over 150 ps
     - 140 ps / 174 ps, 224 pins over 150 ps
   * - Global-route overflow over the adjusted capacity
     - 593 tracks on 471 edges
     - 832 tracks on 559 edges
   * - Static IR drop, worst rail
     - 0.029%
     - 0.034%
   * - Mutants caught, all / control
     - 86.7% / 90%
     - 90% / 95%
   * - Work-tree ``make signoff`` / release run from a clean clone
     - 46 / 47 min (r112, r113)
     - 44 / 48 min (r127, r128)

Release 3.0
-----------

Release 3.0 moves the block into a die of 2,749.92 by 1,719.90 um (4.730 mm\ :sup:`2`, 20% less) for a cost-down controller, with the ports, pin order, function at the ports and targets of release 2.1; the pin spans and the outline are new, so it is not a drop-in (integration notes, section Release 3.0). Its layout r111 (DEF SHA-256 d38f244b...) was signed off in the work tree by ``make signoff SIGNOFF_FLAGS=--record`` at commit afe8af7 (r112, SIGNOFF PASS for ``coquina_sfmt_compact``, 31 passed, own checks 15 of 15) and from a clean clone of the same commit under the release bars (r113, SIGNOFF PASS, 32 passed, own checks 15 of 15, release rows met). The kit's extra DRC rules found no marker on it (r114), ``.ci/run`` passed in a clean clone (r115), and ``make release-2.1`` rebuilt release 2.1 byte for byte with SIGNOFF PASS (r117). The floorplan, budget and first three clock plans are in run record r88 to r108, and the clock closure in run record r109 to r117.

What changed against release 2.1:

- The outline, the core (2,729.76 by 1,697.22 um) and every place of the floorplan, found by query from the core and the placed macros: macro rows P, F0 and F1, a west corridor, the configuration unit in the corridor and the packet area, the gain table at the north-east corner, and the corner turn's stage registers in channel C. Utilization rises from 54.0% to 67.5%.
- The clock trunk is placed and held before the tree builder, every regional gate two or three buffers from the root, and a balancing step follows the builder on estimated and again on routed wires.
- The ECO stage's clock steps run in the order slew, balancing, macro offset; tree nets keep single width; long tree nets get repeaters and slow clock gates a buffer; the routed balancing step brings every branch to within 0.1 ns of the latest; the 1024x64 offset is set by delay chains at the macro's clock pin or its capture gate.
- ``make release-2.1`` rebuilds release 2.1 from 6ffd0f6; the own checks take their windows from the level; the region budget, the regional arrival rule and its failing case are new.

Against release 2.1
~~~~~~~~~~~~~~~~~~~

Release 2.1's figures come from r82 and ``make timing-classes`` on its DEF; release 3.0's from r112 and, where marked, from the own checks and ``make timing-classes`` on r111. Densities are those of the placement, which r111 shares with r106.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (r82)
     - Release 3.0 (r111, r112)
   * - Die, width by height
     - 5.91 mm2, 3,020.16 by 1,958.04 um
     - 4.730 mm2, 2,749.92 by 1,719.90 um
   * - Utilization (cells, taps and macros over the core)
     - 54.0%
     - 67.46%
   * - Density after placement: north band / west corridor / channel C / packet area
     - 35.1% / 3.9% / 46.6% / 17.2%
     - 45.9% / 39.5% / 49.9% / 38.0%
   * - Cells after synthesis / placed, standard-cell area
     - 31,037 / 42,600, 974,362 um2
     - 31,037 / 42,186, 964,283 um2
   * - Power in the workload run (sign-off): total / macros
     - 19.62 / 8.267 mW
     - 19.285 / 8.267 mW
   * - Sign-off classes: clock / sequential / combinational
     - 3.374 / 5.903 / 2.079 mW
     - 2.988 / 5.927 / 2.103 mW
   * - Standard cells at full load / in standby (project script)
     - 11.300 / 1.646 mW, 14.6%
     - 10.962 / 1.415 mW, 12.9%
   * - Setup / hold slack (sign-off)
     - +0.242 / +0.044 ns
     - +0.144 / +0.051 ns
   * - 1024x64 read into its capture flop
     - +0.236 ns
     - +0.149 ns
   * - 256x32 gain-table read
     - +2.471 ns
     - +2.274 ns
   * - 1024x64 ``A_MEN`` / ``A_WEN`` / ``A_REN`` / ``A_ADDR``
     - +4.609 / +4.632 / +4.829 / +4.525 ns
     - +4.725 / +4.468 / +4.626 / +4.548 ns
   * - Lane column-gain product
     - +0.682 ns
     - +0.755 ns
   * - Regional gate enables
     - +5.364 ns
     - +5.183 ns
   * - ``port_*`` register to pin / packet stream
     - +2.497 / +7.451 ns
     - +2.314 / +7.513 ns
   * - ``clk_core`` insertion / skew
     - 2.387 / 0.469 ns
     - 2.617 / 0.531 ns
   * - ``scan_clk`` in shift mode, insertion / skew
     - 2.411 / 0.469 ns
     - 2.649 / 0.531 ns
   * - ``clk_rx`` insertion / skew
     - 1.193 / 0.044 ns
     - 1.207 / 0.143 ns
   * - Regions against the domain's mean, functional: fw / cor / pb / cfg / ungated
     - +0.026 / +0.000 / +0.060 / -0.012 / -0.030 ns
     - +0.075 / -0.031 / +0.092 / +0.071 / +0.007 ns
   * - 1024x64 clock offsets
     - 0.278 to 0.374 ns
     - 0.257 to 0.396 ns
   * - Clock-path slew, typical / slow corner
     - 133 ps / 168 ps, 59 pins over 150 ps
     - 136 ps / 173 ps, 177 pins over 150 ps
   * - Static IR drop, worst rail
     - 0.035%
     - 0.029%
   * - ``make final`` from a clean clone / work-tree ``make signoff`` / release run from a clean clone
     - n/a / 30 / 43 min (r83)
     - 3.7 / 46 / 47 min (r113)

The same power by part of the clock tree and registers by unit, from the project's script (r82 and r112):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part, typical corner
     - 2.1 full load (mW)
     - 2.1 standby (mW)
     - 3.0 full load (mW)
     - 3.0 standby (mW)
   * - ``clk_core`` trunk
     - 0.743
     - 0.743
     - 0.557
     - 0.557
   * - ``clk_core`` ungated leaves
     - 0.185
     - 0.185
     - 0.130
     - 0.130
   * - Subtree of the fw gate
     - 0.544
     - 0.002
     - 0.488
     - 0.002
   * - Subtree of the cor gate
     - 1.030
     - 0.005
     - 0.974
     - 0.004
   * - Subtree of the pb gate
     - 0.378
     - 0.011
     - 0.357
     - 0.011
   * - Subtree of the cfg gate
     - 0.004
     - 0.003
     - 0.003
     - 0.003
   * - Registers of the frame store
     - 0.187
     - 0.001
     - 0.190
     - 0.001
   * - Registers of the plane output
     - 0.725
     - 0.033
     - 0.725
     - 0.033
   * - Registers of the corner turn
     - 0.931
     - 0.002
     - 0.946
     - 0.002
   * - Combinational and repair cells
     - 2.077
     - 0.089
     - 2.101
     - 0.106
   * - Standard cells
     - 11.300
     - 1.646
     - 10.962
     - 1.415

By the script's classes, the clock root and trunk (66 cells with the repeaters) draw 0.792 mW in both runs of r112, against 0.777 mW for the 65 cells of r109, whose trunk repeater also carried the cor gate (r110).

Release 2.1
-----------

Release 2.1 recovers power at 120 MHz. Its layout (DEF SHA-256 f8d9e3c5...) was signed off in the work tree by ``make signoff SIGNOFF_FLAGS=--record`` at commit 1b4832c (r82) and from a clean clone under the release bars (r83 at fbd2a7b, r86 at 4753552), and the kit's extra DRC rules ran on it (r84). Its trials and decisions are in run record r69 to r80.

What changed:

- The 384 capture flops of the frame banks and the 96 of the plane buffers load through eight new leaf gates, open only at the edge after a read of their macro. The nine period registers of the plane output load through a gate open in the last cycle of each ``sh_clk`` period, and the port gate stays shut while the display is blanked. Each gate's enable is proven on the RTL against the design without it (``make gate-enable-proof``, specification, Gates of release 2.1).
- The tree builder's slew aim is 70 ps (60 ps before) and it clusters eight sinks a leaf (six before).
- The ECO stage delays a 1024x64 clock pin more than 0.38 ns ahead of its gated capture flops with a buffer, takes the buffer loads of a still slow tree net one size down, buffers nets within a tenth of their Liberty slew or capacitance limit (found by r81), and aims hold at 0.08 ns.
- Own checks for every release row (``make release-clock``, ``make release-power``, ``make release-slack``), the clock-tree check's ceiling of 0.4 ns on the 1024x64 offset, the power script's breakdown by part of the tree and unit, and ``make clock-idle-share``.
- The frozen ports, pins, pin order and outline are those of release 2.0's floorplan, and ``make release-2.0`` rebuilds release 2.0 from dd588f8.

Against release 2.0
~~~~~~~~~~~~~~~~~~~

Release 2.0's figures come from r66 on r65 and ``make timing-classes`` on r65, release 2.1's from r82 and ``make timing-classes`` on its DEF. Power by class in both runs is given in the specification, section Power plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (r65/r66)
     - Release 2.1 (r82)
   * - Power in the workload run (sign-off): total / macros
     - 23.12 / 8.267 mW
     - 19.62 / 8.267 mW
   * - Sign-off classes: clock / sequential / combinational
     - 5.051 / 7.772 / 2.029 mW
     - 3.374 / 5.903 / 2.079 mW
   * - Standard cells at full load / in standby (project script)
     - 14.779 / 1.949 mW, 13.2%
     - 11.300 / 1.646 mW, 14.6%
   * - Cells after synthesis / placed
     - 30,973 / 42,590
     - 31,037 after synthesis, 42,600 placed with 480 spare cells
   * - Standard-cell area, utilization
     - 977,751 um2, 54.1%
     - 974,362 um2, 54.0%
   * - Setup / hold slack (sign-off)
     - +0.170 / +0.028 ns
     - +0.242 / +0.044 ns
   * - 1024x64 read into its capture flop
     - +0.225 ns
     - +0.236 ns
   * - 256x32 gain-table read
     - +2.444 ns
     - +2.471 ns
   * - 1024x64 ``A_MEN`` / ``A_WEN`` / ``A_REN`` / ``A_ADDR``
     - +5.391 / +4.746 / +4.909 / +5.282 ns
     - +4.609 / +4.632 / +4.829 / +4.525 ns
   * - Lane column-gain product
     - +0.852 ns
     - +0.682 ns
   * - Regional gate enables
     - +5.440 ns
     - +5.364 ns
   * - ``port_*`` register to pin / packet stream
     - +2.547 / +7.325 ns
     - +2.497 / +7.451 ns
   * - ``clk_core`` insertion / skew
     - 2.591 / 0.492 ns
     - 2.387 / 0.469 ns
   * - ``scan_clk`` in shift mode, insertion / skew
     - 2.616 / 0.492 ns
     - 2.411 / 0.469 ns
   * - ``clk_rx`` insertion / skew
     - 1.126 / 0.041 ns
     - 1.193 / 0.044 ns
   * - 1024x64 clock offsets
     - 0.287 to 0.374 ns
     - 0.278 to 0.374 ns
   * - Clock-path slew, typical / slow corner
     - 127 ps / 166 ps, 25 pins over 150 ps
     - 133 ps / 168 ps, 59 pins over 150 ps
   * - Tree nets routed wide
     - 5
     - 1
   * - Work-tree ``make signoff`` / release run from a clean clone
     - 37 / 41 min
     - 30 / 43 min (r83), 42 min (r86)

The same power by part of the clock tree and registers by unit, from the project's script (r69 on r65, and on the release 2.1 layout):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part, typical corner
     - 2.0 full load (mW)
     - 2.0 standby (mW)
     - 2.1 full load (mW)
     - 2.1 standby (mW)
   * - ``clk_core`` trunk
     - 0.774
     - 0.774
     - 0.743
     - 0.743
   * - ``clk_core`` ungated leaves
     - 0.170
     - 0.170
     - 0.185
     - 0.185
   * - Leaf gates on the ``clk_core`` root and their trees
     - 0.271
     - 0.147
     - 0.285
     - 0.050
   * - Subtree of the fw gate
     - 1.798
     - 0.002
     - 0.544
     - 0.002
   * - Subtree of the cor gate
     - 1.219
     - 0.005
     - 1.030
     - 0.005
   * - Subtree of the pb gate
     - 0.573
     - 0.005
     - 0.378
     - 0.011
   * - Subtree of the cfg gate
     - 0.004
     - 0.003
     - 0.004
     - 0.003
   * - ``clk_rx`` tree
     - 0.242
     - 0.164
     - 0.206
     - 0.135
   * - Registers of the frame store
     - 1.718
     - 0.001
     - 0.187
     - 0.001
   * - Registers of the four correction lanes
     - 1.573
     - 0.001
     - 1.561
     - 0.001
   * - Registers of the plane output
     - 1.038
     - 0.215
     - 0.725
     - 0.033
   * - Registers of the corner turn
     - 0.933
     - 0.002
     - 0.931
     - 0.002
   * - Registers of the scan sequencer
     - 0.834
     - 0.102
     - 0.838
     - 0.102
   * - Registers of the configuration unit
     - 0.520
     - 0.002
     - 0.517
     - 0.002
   * - Registers of the packet path
     - 0.647
     - 0.188
     - 0.657
     - 0.189
   * - Other registers
     - 0.437
     - 0.093
     - 0.432
     - 0.093
   * - Combinational and repair cells
     - 2.027
     - 0.073
     - 2.077
     - 0.089
   * - Standard cells
     - 14.779
     - 1.949
     - 11.300
     - 1.646

Hand-off views
~~~~~~~~~~~~~~

The hand-off views in ``views/`` were rebuilt from the release 2.1 layout (DEF f8d9e3c5...). The large views stay in ``build/views`` (``make views-list``); the GDS holds its write time in its header:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Bytes
     - SHA-256 (r82)
   * - ``coquina_sfmt.gds``
     - 74,946,752
     - ``42c24cc22dba2a73fa743aae1f628b7124889c6767a20d34da3b119d79e7f946``
   * - ``coquina_sfmt.v``
     - 12,009,983
     - ``63ef5b9bae5c8b530698d532fdfd986bf07ce53d4eb4d3928874d7584f1508ec``
   * - ``coquina_sfmt_slow.spef``
     - 70,194,672
     - ``02c5d2a729f7e47cf0e1999c3b90a656d58eed95c3a7529aa39853b2951df46d``
   * - ``coquina_sfmt_typ.spef``
     - 70,194,670
     - ``a67042cfe2be478e51a985392b5217cb2ef000bd37831e5508eb3a33af1f0d83``
   * - ``coquina_sfmt_fast.spef``
     - 70,194,675
     - ``9ef4396bc938ff070679594a26af717e2acbe9b709ccc4ff12fbcf7150532e19``

Release runs
~~~~~~~~~~~~

Release run r83 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit fbd2a7b beside the locked limits, with an empty build. It rebuilt the layout of r82 byte for byte (DEF SHA-256 f8d9e3c5...) in 43 minutes, and the sign-off command gave SIGNOFF PASS for ``coquina_sfmt_120`` under the release bars (32 passed, the lock and record checks among them, the record equal to r82's). All fifteen own checks passed (``own checks: 15 passed, 0 failed``), the release-row checks ``make release-clock``, ``make release-power`` and ``make release-slack`` passed, and ``make signoff`` ended without error. Release run r86 repeated it at commit 4753552, whose changes after fbd2a7b are the proof of the packet unit's unlimited flag, the Makefile's list of large views and documents, and gave the same result in 42 minutes on the same DEF. ``.ci/run`` passed in a clean clone of fbd2a7b with an empty ``HOME`` (``ci: 13 passed, 0 failed``, 10.5 minutes), and again in a clean clone of 4753552 (r87, 10 minutes).

The kit's extra DRC rules ran on the layout of r82, rebuilt by ``make final`` at commit 4753552 with the same DEF (``signoff/coquina_sfmt_120_full_drc.toml`` with ``--only drc``), and found no marker under the same 862 rules as on r65, in 154 minutes, 142 of them for the extra deck on one core (r84, ``Number of DRC errors for maximum rule set: 0``). As in every run, the command notes that the SRAM macros are black boxes to it and that density was not checked.

``make release-2.0`` in the work tree at commit 4753552 (r85, 44 minutes) cloned dd588f8, rebuilt release 2.0's layout byte for byte (DEF SHA-256 b9cdffed..., that of r65) and gave SIGNOFF PASS for ``coquina_sfmt_120`` (31 passed; the lock check was not applicable there, since no locked limits stand beside ``build/release_2_0``) with 23.119 mW, setup +0.170 ns and hold +0.028 ns, the figures of r66, and all thirteen of its own checks passing.

Release 2.0
-----------

Release 2.0 is the 120 MHz speed grade. Its layout is r65 (DEF SHA-256 b9cdffed...). On it, ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at commit a493a91 gave SIGNOFF PASS for ``coquina_sfmt_120`` (r66, 31 passed) with all thirteen own checks passing, and the release run r67 from a clean clone of commit 22092ed passed under the release bars (see Release runs). ``.ci/run`` passed in a clean clone of 0fcdb7c with an empty ``HOME`` (``ci: 13 passed, 0 failed``, 10.5 minutes).

Release 2.0 runs ``clk_core`` at 8.333 ns instead of 9.615 ns, so ``sh_clk`` runs at 30 MHz and a refresh of 28,800 cycles takes 240 us (4.17 kHz). ``clk_rx`` and ``scan_clk`` keep their rates. The outline, the ports, the pins and their order are those of release 1.1, which the sign-off command's frozen check holds against release 1.1's own floorplan, and the function at the ports is that of release 1.1 cycle for cycle. The stream-loss timeout counts refreshes, so a sender set up for release 1.1 must raise it by 277/240, rounded up. That is the one functional exception to the drop-in claim. The integration notes, section Release 2.0, list it with the budgets that change with the period (``sh_clk`` at the LED drivers, the test ports' functional budgets of 4.17 ns, the reset bound of 4.1 ns).

Changes
~~~~~~~

- The stream-loss change of release 1.1 is part of the RTL (module ``stream_loss`` in the scan sequencer), and the bench of release 1.1, with its stream-loss run, is the testbench. Every bench run takes ``+period_ns=8.333``. The stream-loss registers load through a leaf gate whose enable is a refresh boundary, a settings packet or a pending swap, which kept standby at 13.2% of full load where the ungated registers gave 15.3% (r32).
- The constraints take the new period, with the test-port budgets at half a period, the reset bound at 4.1 ns and the crossing bound at 7.5 ns, each with its reason restated.
- The clock-tree stage gives each 1024x64 macro its planned clock offset of about 0.3 ns against its own capture flops (``flow/macro_clock_offset.tcl``), and sizes the tree's inner nets for slew after the offset. The builder clusters six sinks a leaf instead of eight.
- The ECO stage extracts with the cut resistances of the technology LEF (``flow/cut_resistance.tcl``), which the sign-off extraction uses, where the platform's RC settings had left a tenth of them in the database; the hand-off views do the same. It times the tree on extracted wires before it sizes tree drivers for slew (it had read the router's estimate), routes a tree net that stays over 0.15 ns behind an ``inv_16`` or ``buf_16`` at twice the width and spacing, and reads each 1024x64 offset again on routed wires, moving a clock pin under 0.27 ns once more within its own subtree (``flow/macro_offset_eco.tcl``). These changes closed the typical-corner slew of r48 (run records r58 to r66).
- No lane stage was added. The plan's table expected the lanes' column-gain product to miss by 0.2 ns, but it had +0.604 ns on the first layout (r30) and has +0.852 ns on r48 and r65, and a stage would have made status flag 0 and every commit that waits for the correction window one cycle later (design review, finding G7).
- The *Design review* covers the speed grade (findings G1 to G11), and the specification's section Sizes and margins gives every budget at 8.333 ns.
- ``signoff/coquina_sfmt_120.toml`` is the sign-off configuration, on the locked limits of the speed grade. The 1.0.1 layout, the stream-loss change in metal, its configurations and ``eco/`` are no longer built at this commit. ``make release-1.1`` rebuilds release 1.1 from its own commit f695a1e in ``build/release_1_1`` and runs its ``make signoff`` there. In the work tree (run r57, 62 minutes) it rebuilt both layouts of release 1.1 and gave SIGNOFF PASS for ``coquina_sfmt`` (30 passed) and ``coquina_sfmt_eco`` (31 passed), with 13 and 9 own checks passing and the mask target met; the lock check was not applicable there, since no locked limits stand beside ``build/release_1_1``.

The first layout of release 2.0, r48, had missed one own target: five pins inside the ``clk_core`` tree had a slew of 162 to 205 ps at the typical corner against 150 ps. Their nets ran round a frame bank, and two faults of the flow, both fixed in the ECO stage as above, had hidden them. The run records r58 to r66 trace the cause and the fix.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

The table compares the layout of release 2.0 with that of release 1.1. Release 1.1's figures come from its release run r29 (the stream-loss change on the 1.0.1 layout), its path classes from ``make timing-classes`` on r29's DEF with its own constraints at 9.615 ns. Release 2.0's figures come from its sign-off run r66 on the r65 layout, its path classes from ``make timing-classes`` on r65's DEF. All slack is setup slack at the slow corner with OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r29, 9.615 ns)
     - Release 2.0 (r65/r66, 8.333 ns)
   * - Cells after synthesis / placed
     - 30,089 / 41,250
     - 30,973 / 42,590
   * - Standard-cell area, utilization
     - 973,104 um2, 54.0%
     - 977,751 um2, 54.1%
   * - Wire length
     - 3.30 m
     - 3.63 m
   * - Setup / hold slack (sign-off)
     - +0.944 / +0.036 ns
     - +0.170 / +0.028 ns
   * - 1024x64 read into its capture flop
     - +1.452 ns
     - +0.225 ns
   * - 256x32 gain-table read
     - +3.761 ns
     - +2.444 ns
   * - 1024x64 ``A_MEN`` / ``A_WEN`` / ``A_REN``
     - +5.700 / +5.542 / +5.739 ns
     - +5.391 / +4.746 / +4.909 ns
   * - Lane column-gain product
     - +1.581 ns
     - +0.852 ns
   * - Regional gate enables
     - +6.777 ns
     - +5.440 ns
   * - ``port_*`` register to pin
     - +3.818 ns
     - +2.547 ns
   * - ``clk_core`` insertion / skew
     - 2.531 / 0.398 ns
     - 2.591 / 0.492 ns
   * - ``clk_rx`` insertion / skew
     - 1.306 / 0.076 ns
     - 1.126 / 0.041 ns
   * - ``scan_clk`` in shift mode, insertion / skew
     - 2.555 / 0.398 ns
     - 2.616 / 0.492 ns
   * - 1024x64 clock offset against the capture flops
     - 0.216 to 0.255 ns, as the tree gave it
     - 0.287 to 0.374 ns, planned
   * - Clock-path slew at the typical corner
     - 116 ps (r21)
     - 127 ps (205 ps on r48)
   * - ``port_*`` change after the fall of ``sh_clk``, slow corner
     - 0.526 to 0.645 ns
     - 0.529 to 0.639 ns
   * - Power in the workload run, all cells and macros
     - 20.45 mW
     - 23.12 mW
   * - Standby against full load, standard cells
     - 14.8% (1.962 / 13.220 mW)
     - 13.2% (1.949 / 14.779 mW)
   * - Static IR drop
     - 0.033%
     - 0.034% (0.40 mV)
   * - Strict antenna ratio, worst gate
     - 199.5
     - 198.7
   * - Bench, twelve runs in the sign-off command
     - 25.2 s
     - 37.8 s
   * - ``make signoff`` from a clean clone with ``--release``
     - 55 minutes, both configurations (r29)
     - 41 minutes (r67)
   * - Flow, synthesis to GDS, eight threads
     - about 2 minutes
     - 100 s (r48); the ECO stage alone 50 s (r65)

Power rose by 13% against a clock 15.4% faster, within the sixth that the plan allows (r48: the macros' power by 15.4%, 7.17 to 8.27 mW, and the standard cells' by 11.8%, 13.22 to 14.79 mW).

Hand-off views
~~~~~~~~~~~~~~

The hand-off views in ``views/`` were rebuilt from the r65 layout, with the cut resistances of the technology LEF in their extraction. The large views stay in ``build/views`` (``make views-list``). The netlist and the SPEF files repeat exactly from the same commit at eight threads; the GDS holds its write time in its header:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Bytes
     - SHA-256 (r65)
   * - ``coquina_sfmt.gds``
     - 76,649,994
     - ``6a769c93313f7e290861fbfc1e2b6ea6ec3ef45ea92c241dc236704b42e8e924``
   * - ``coquina_sfmt.v``
     - 12,057,132
     - ``d2ef5c71e87ee5c399bc855f031f650112d6e27871a76a714997b17299771100``
   * - ``coquina_sfmt_slow.spef``
     - 74,907,471
     - ``ebdc73d4a73672a195650d0859c6beac5a788c06ba6133dca8332caa0fdc7357``
   * - ``coquina_sfmt_typ.spef``
     - 74,907,474
     - ``0634957585feba304c2f69d12554749497ef7b62ddcb48aba14f03a2a45d014a``
   * - ``coquina_sfmt_fast.spef``
     - 74,907,484
     - ``6c0f695cfb3154cf293479777860533bbf5358b3e3797a5de1386422572ffefb``

Release runs
~~~~~~~~~~~~

Release run r67 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 22092ed beside the locked limits, with an empty build. It rebuilt the layout of r65 byte for byte (DEF SHA-256 b9cdffed...) in 41 minutes, with an extra DRC run beside it, and the sign-off command gave SIGNOFF PASS for ``coquina_sfmt_120`` under the release bars (32 passed, the lock and record checks among them, the record equal to r66's). All thirteen own checks passed (``own checks: 13 passed, 0 failed``), and ``make signoff`` ended without error. The earlier release runs r55 and r56 (commits a875d7d and 8779778) rebuilt the r48 layout, gave the same SIGNOFF PASS and failed the clock-tree script at the typical corner.

The kit's extra DRC rules ran on a copy of r65's GDS and DEF (``signoff/coquina_sfmt_120_full_drc.toml`` with ``--only drc``, the same DEF as r66 and r67) and found no marker under the same 862 rules as on r48, in 146 minutes, 135 of them for the extra deck on one core (r68, ``Number of DRC errors for maximum rule set: 0``). On r48 they had taken 117 minutes and found none either.

Targets at sign-off
~~~~~~~~~~~~~~~~~~~

*Coquina-SFMT*, section Targets and results, gives the figures of r66 in short. In r66 no pin of the tree exceeded 150 ps at the typical corner. The bench time of 37.8 s is the sum of the twelve runs' wall times, with the own checks and an extra DRC run beside it. The read-to-pin latency of 4 cycles is the worst in every run that shifts, on the RTL and both netlists. The die area of 5,913,594 um2 is the outline of release 1.1. The 480 spare cells of the 42,590 placed cells stand in 20 groups. Under the strict antenna deck the worst ratio of 198.7 is on other nets than the input ports, and every input has a diode. The surviving mutants are the five known ones.

Open items at sign-off
~~~~~~~~~~~~~~~~~~~~~~

These were the open items of release 2.0 when r66 signed it off.

- The builder's tree is the margin-setting part of the layout: insertion is 2.591 ns against 2.7 ns (2.616 ns for ``scan_clk`` in shift mode) and skew 0.492 ns against 0.6 ns (r66), and a small netlist change moved insertion by up to 0.3 ns (r33 to r47). Copies of the leaf gates beside their far registers, the direct cure for the detoured tree nets, raised ``scan_clk`` to 2.710 ns on the layout tool's timing (r60, r61) and were dropped. Any later change that rebuilds the tree must recheck insertion, skew and the typical-corner slew.
- Five tree nets of configuration-register leaf gates still run round the frame bank ``u_bank_1r`` (up to 1,880 um for a half perimeter of 713 um); they are routed at twice the width and spacing, and the worst pin of the tree has 127 ps at the typical corner (r66). At the slow corner, where no limit applies to the tree's inner pins, 25 pins exceed 150 ps (166 ps worst). The sign-off command notes that it held these nets to the LEF's spacing, not to their rule's.
- The project's clock-tree script runs in OpenROAD under ``make clock-tree``, while the flow and its ECO steps time the tree in the layout tool. On the r65 DEF the two differ by up to 0.05 ns of insertion (2.639 ns in the layout tool, 2.591 ns in OpenROAD) and 0.06 ns on single offsets. The trials r60 to r64 were judged on the layout tool's figures (run records r58 to r65).
- ``make bench-latency`` leaves the scan_mode run out on the RTL, as it already did on the netlists. At 8.333 ns the bench reads the first ``sh_clk`` level of shift mode from its first watched ``scan_clk`` edge, and with the project's cell models that level showed for one watched cycle (at 241,817 ns, r48), which the bench counts as a fault; every later level lasted two cycles. The sign-off command's bench passes the run, so the read-to-pin latency of the scan_mode run's functional display is measured nowhere.
- Setup slack is +0.170 ns and hold slack +0.028 ns at sign-off (r66; +0.169 and +0.040 ns on r48). The ECO stage aims at 0.06 ns of hold on its own extraction, which now takes the LEF's cut resistances, and read +0.048 ns; sign-off read 0.02 ns less. The 1024x64 read (+0.225 ns, r65) rests on the planned clock offset, which the clock-tree script checks on every layout.
- The stream-loss timeout of a sender set up for release 1.1 must be raised (integration notes, section Release 2.0). The block cannot tell, so a sender that keeps the old value blanks a live stream at low frame rates.
- The review items of release 1.1 on the stream-loss function stand as they were (bench case control_burst checks one burst size; the count's hold at 255 is checked on the module alone by ``make stream-loss-hold``). The slot-2 mutant's proof (``make mutant-slot2-proof``) still assumes that a bad word ends its packet.

Release 1.1
-----------

Release 1.1 is commit f695a1e, at 104 MHz. It added the stream-loss function of *Interface*, section Stream loss, as a change in metal on the spare cells of release 1.0.1, with every mask from Metal4 up unchanged. Its RTL and bench were patches in ``eco/``, applied to a copy of the frozen sources, and the change was a script on the routed 1.0.1 database, routed on Metal2 and Metal3 around held wires. Those files and targets stay at that commit, and ``make release-1.1`` rebuilds and signs off both of its layouts there. Its run records are those of r23 to r25 and r26 to r29.

The change's own targets, on the layout of r27 to r29:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Result
     - Check
   * - No base cell added, removed or moved
     - none, fill included
     - ``signoff`` frozen
   * - Masks from Metal4 up unchanged
     - unchanged (Metal4 to TopMetal2); the first three attempts left up to 100 changes on Metal4
     - ``signoff`` frozen, masks configuration
   * - Spare cells used
     - 129 of 456: 106 for the logic (18 flip-flops, 88 gates), 2 buffers for new clock leaves, 21 repeaters
     - edit log
   * - Nets rerouted
     - 350: 129 new nets and 221 of the 41,338 nets of 1.0.1, of which 86 gained or lost a pin and 135 were moved aside by the router on Metal2 and Metal3
     - comparison of the two DEFs
   * - Setup and hold slack
     - +0.944 ns slow, +0.036 ns fast
     - ``signoff`` slack
   * - Scan chains
     - chain 0 grows from 1,371 to 1,389 flops, every chain shifts
     - ``make scan-shift``
   * - Standby against full load
     - 14.8% (limit 15%)
     - ``make power-ratio``

Every other own check passed on the change's layout with the figures of 1.0.1 or within a few picoseconds of them (integration notes, section Release 1.1). The kit's extra DRC rules ran on the change's GDS (DEF SHA-256 0b71316f76..., the layout of r27 to r29) and found no marker under 862 rules, in 102 minutes, 94 of them for the extra deck on one core.

The change's large views, which its own commit builds, had these sizes and checksums in r29:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Bytes
     - SHA-256 (r29)
   * - ``coquina_sfmt.gds``
     - 74,384,294
     - ``30d73642e4716b8b524c4ac33a26edf211ccbf31d5a94ea73567af4e2efb450e``
   * - ``coquina_sfmt.v``
     - 11,920,616
     - ``550108404590617493e9bf815fc805049a5f56bb82cdb228c8920a2f424eec9a``
   * - ``coquina_sfmt_slow.spef``
     - 67,459,867
     - ``a0d3958cd0817672f56f9ca46b50bcd4f631765c3ca6c5fabe17971595f8d9aa``
   * - ``coquina_sfmt_typ.spef``
     - 67,459,876
     - ``e7b3dfcf8c6fa7d60590b04a49e2a2b79ad93b90f776f904957cab8536701f6a``
   * - ``coquina_sfmt_fast.spef``
     - 67,459,599
     - ``cb46d95e2d96ff1bbcfeb9717706ec35c04856c7b5d8c4b9a5cfd9d08a781bff``

Release 1.0.1
-------------

Release 1.0.1 is commit 232f910. It keeps the RTL of release 1.0 and changes the layout scripts, the bench and the documents:

- 19 groups of spare cells (456 cells and 152 tie cells, 1.1% of the placed cells) for later changes in metal, six of them beside the scan sequencer's refresh and blanking control and four beside the configuration registers (specification, section Spare cells);
- fill with the kit's 8-, 4-, 2- and 1-site fill cells from one setting, 174,779 fill cells against about 627,000;
- ``scan_clk`` straight into the ``clk_core`` root multiplexer, which brings its insertion in shift mode from 2.896 to 2.555 ns, now judged by the clock-tree script beside ``clk_core`` and ``clk_rx``;
- a measured read-to-pin latency (``make bench-latency``, 4 cycles against 5 on the RTL and both netlists);
- the analysis of the synthesis warnings (``tools/``) and the rule that ``scan_mode`` changes only with the clocks stopped (integration notes, section Scan and modes).

Its figures come from r21 and r22, kept in their run record with a table against r18. Its hand-off views were rebuilt from the r21 layout, and the sign-off command's rebuilt check held them equal to those of r22. The large views had these sizes and checksums:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Bytes
     - SHA-256 (r22)
   * - ``coquina_sfmt.gds``
     - 74,174,880
     - ``6b21d77699c1812839731f71258275faee3813a35330312971cad9b60db669b6``
   * - ``coquina_sfmt.v``
     - 11,914,218
     - ``f3a9f794a251e948298e10fb415c16ee6ff8b386134bbe8976e908fe123cdc2f``
   * - ``coquina_sfmt_slow.spef``
     - 65,493,329
     - ``b1271ac8245433b39789f261905041ec82868b8437f942a14487933326cc46fe``
   * - ``coquina_sfmt_typ.spef``
     - 65,493,338
     - ``b50edc5aa9d90fbaf837bf44d4a4331bc724e2ced6ac1ebc221efd8323835f3f``
   * - ``coquina_sfmt_fast.spef``
     - 65,493,069
     - ``c45b53d7f1ac79aed5eb51e0baefcf4d72891a6d8e540e91be367596baeb3007``

The netlist and the SPEF files of r21 and r22 are equal. The GDS holds the time at which it was written in its header, so its checksum changes with every build. The *Integration notes* give the pin order, the clock latency the chip must balance, the port budgets, the power grid, the antenna data, scan use, the spare cells and power.

The open items of release 1.0.1 were these:

- ``make ci`` at the release commit 232f910 fails its floorplan check, which took the 76 idle spare flip-flops for scan flops without a chain. The sign-off runs do not use that check. Commit 43d7668 counts them apart, and ``.ci/run`` passed on it in a clean clone with an empty ``HOME`` (``ci: 11 passed, 0 failed``).
- Hold slack is +0.036 ns at the fast corner (r21), on a scan link from the mapper's run words into the corner turn. The ECO's margin of 0.06 ns on its own extraction leaves about 0.02 ns less on sign-off's, and the margin is small against the 0.05 ns of hold uncertainty already in the constraints.
- The antenna ratio on the block's GDS reaches 199.5 against 200 on one internal net under the strict deck (r21). The kit's deck and the sign-off command's antenna check pass with margin.
- Four mutants survive the bench (r21, as in r18), each listed with its reason in the specification, section Verification limits. The specification also gives the port-level test that was tried on each of the three older ones. A FIFO synchronizer stage without reset showed once under core reset pulses of a few nanoseconds, far below the specification's minimum of 256 ns, for which the interface promises nothing, so no run may fail on it.
- The sign-off figures ``clock_latency_ns`` (2.397 ns) and ``clock_skew_ns`` (0.230 ns) are the mean arrival and spread of ``scan_clk`` at the port registers in shift mode (r21). The clock-tree script judges ``scan_clk`` over all sinks of both trees (2.555 ns, 0.398 ns).
- ``scan_mode`` selects the root multiplexers, which are plain cells, and releases the resets of the registers clocked straight from them. 28 of the 320 synthesis warnings of kind SV-265 point at this (``tools/``). The RTL is frozen, so the integration notes require ``scan_mode`` to change only with the clocks stopped and a reset after shift mode. A glitch-free multiplexer or a synchronized bypass would remove the hazard in the RTL.
- The clock trees came out about 0.1 ns later than in r18 on the placement that the spare cells disturb (``clk_core`` 2.531 ns, 0.169 ns to the limit), and standby power rose from 13.4% to 14.2% of full load with them.
- All three corners use the kit's one extraction model, scaled by the sign-off command for minimum and maximum RC, and the hand-off SPEF of each corner holds nominal RC. The timing models are therefore estimates at the slow and fast corners.
- The GDS is merged by the flow with a time stamp in its header, so its checksum changes with every build.

Release 1.0
-----------

Release 1.0 is commit 597f291 (r18, r19, r20, run record r18). It gave SIGNOFF PASS under the release bars from a clean clone with eleven own checks passing. Its layout had no spare cells, was filled with one- and two-site cells only, and the kit's extra DRC rules had not finished on it.
