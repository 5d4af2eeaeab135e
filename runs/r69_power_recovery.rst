r69 to r80: power recovery at 120 MHz
=====================================

Release 2.0 draws 23.12 mW in the workload run (r66). Release 2.1 must draw at most 20.8 mW with standby at most 15% of its standard-cell full load, within the tree rows of the release (insertion and skew at most 2.65 and 0.55 ns in both modes, clock-path slew at most 150 ps at the typical corner) and the slack rows. These runs measured release 2.0 by class and then judged the plan's four levers in its order.

Power figures of the standard cells come from ``make power-ratio`` (the project's power script, typical corner, own extraction of the routed DEF at nominal RC, the full-load window of the workload run and the whole standby run, each simulated on the layout's netlist). Clock figures come from ``make clock-tree``, the release check's own script, at the slow corner unless named. Every trial is the whole flow at eight threads in a work tree of its own.

r69: release 2.0 by class
-------------------------

The sign-off report of r65 (run r66) gives 23.119 mW: clock 5.051, sequential 7.772, combinational 2.029 and macros 8.267 mW, no pads. By kind it is 18.721 mW internal, 4.379 mW switching and 0.019 mW leakage. The project's script gives the standard cells 14.779 mW at full load and 1.949 mW in standby.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part (r65, project script)
     - Full load (mW)
     - Standby (mW)
   * - ``clk_core`` trunk
     - 0.774
     - 0.774
   * - ``clk_core`` ungated leaves
     - 0.170
     - 0.170
   * - Leaf gates on the ``clk_core`` root and their trees
     - 0.271
     - 0.147
   * - Subtree of the fw gate
     - 1.798
     - 0.002
   * - Subtree of the cor gate
     - 1.219
     - 0.005
   * - Subtree of the pb gate
     - 0.573
     - 0.005
   * - Subtree of the cfg gate
     - 0.004
     - 0.003
   * - ``clk_rx`` tree (trunk 0.087, ungated leaves 0.060, leaf gates 0.095)
     - 0.242
     - 0.164
   * - Registers of the frame store
     - 1.718
     - 0.001
   * - Registers of the four correction lanes
     - 1.573
     - 0.001
   * - Registers of the plane output
     - 1.038
     - 0.215
   * - Registers of the corner turn
     - 0.933
     - 0.002
   * - Registers of the scan sequencer
     - 0.834
     - 0.102
   * - Registers of the configuration unit
     - 0.520
     - 0.002
   * - Registers of the packet path (packet unit, FIFO, dispatch)
     - 0.647
     - 0.188
   * - Other registers (mapper, gain table, clock and reset control, status flags)
     - 0.437
     - 0.093
   * - Combinational and repair cells
     - 2.027
     - 0.073
   * - Standard cells
     - 14.779
     - 1.949

The 0.07 mW between 8.27 + 14.78 mW and 23.12 mW lies in the registers. The sign-off report's own instance figures give the standard cells 14.852 mW, and an instance-by-instance comparison with the project's script on the same activity window puts +0.0717 mW in the 10,310 registers, +0.002 mW in the other cells and nothing in the clock cells. The macros differ by 0.004 mW (8.267 against 8.263). The two extractions differ, and register power follows the slew at each clock pin, but the register difference was not traced further.

The 384 capture flops of the frame banks alone drew 1.615 mW (4.2 uW each) and the 96 of the plane buffers 0.473 mW, because each took every edge of its regional clock. ``make clock-idle-share`` measured, for each gate, the share of its clocked edges at which no register behind it changes:

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 14

   * - Set (r65, full-load window)
     - Registers
     - Clocked edges
     - Idle
   * - fw gate (capture flops, bank interface)
     - 433
     - 111,512
     - 71.1%
   * - pb gate (plane-buffer interface)
     - 120
     - 111,524
     - 19.1%
   * - Stream-loss gate
     - 18
     - 61,839
     - 100.0%
   * - Ungated ``clk_core`` registers of the sequencer, FIFO, status flags, reset and clock control
     - 40
     - 111,524
     - 56 to 100%
   * - cor gate
     - 906
     - 29,130
     - 0.5%
   * - cfg gate
     - 67
     - 179
     - 26.3%
   * - Every other leaf gate
     - 
     - 
     - 0%

In the standby run the port gate was first: it opened at 21,600 of 43,263 edges and no port register changed at any of them. The other sets that clock in standby are the ungated registers, each idle at nearly every edge.

The plan expected the 10% from the clock network and from registers clocked without loading. The measurement agrees on the second: the capture flops are the largest group. Standby, where the plan named the trunk, the ungated leaves and the ``clk_rx`` tree, is 0.944 mW of ``clk_core`` trunk and leaves, 0.164 mW of ``clk_rx`` tree and 0.215 mW of port registers behind a gate that opens while nothing changes.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 12 12 10 9 9

   * - Run
     - Change
     - ``clk_core`` ins. / skew (ns)
     - Typical slew worst (pins over 150 ps)
     - 1024x64 offsets (ns)
     - Full load (mW)
     - Standby (mW)
     - Ratio
   * - r65
     - release 2.0
     - 2.591 / 0.492
     - 0.127 (0)
     - 0.287 to 0.374
     - 14.779
     - 1.949
     - 13.2%
   * - r70
     - eight capture gates (frame banks, plane buffers); tree as release 2.0
     - 2.514 / 0.528
     - 0.123 (0)
     - 0.272 to 0.430
     - 11.912
     - 2.101
     - 17.6%
   * - r71
     - release 2.0 RTL; slew aim 0.10 ns, eight sinks a cluster
     - 2.536 / 0.667
     - 0.163 (8)
     - 0.377 to 0.459
     - 13.429
     - 1.713
     - 12.8%
   * - r72
     - capture gates; 0.08 ns, eight sinks; ECO offset step for early pins
     - 2.429 / 0.476
     - 0.168 (2)
     - 0.265 to 0.393
     - 11.143
     - 1.920
     - 17.2%
   * - r73
     - as r72 at 0.10 ns
     - 2.584 / 0.543
     - 0.217 (7)
     - 0.281 to 0.412
     - 11.300
     - 2.059
     - 18.2%
   * - r74
     - as r72 at 0.12 ns
     - 2.691 / 0.586
     - 0.225 (10)
     - 0.251 to 0.386
     - 10.930
     - 1.771
     - 16.2%
   * - r75
     - port gate shut while blanked, period gate; 0.08 ns, eight sinks
     - 2.606 / 0.465
     - 0.227 (14)
     - 0.246 to 0.312
     - 11.196
     - 1.694
     - 15.1%
   * - r76
     - as r75 at 0.07 ns
     - 2.387 / 0.469
     - 0.170 (2)
     - 0.278 to 0.374
     - 11.300
     - 1.646
     - 14.6%
   * - r77
     - as r75 at 0.09 ns
     - 2.612 / 0.483
     - 0.205 (6)
     - 0.239 to 0.385
     - 11.131
     - 1.572
     - 14.1%
   * - r78
     - as r75 at 0.06 ns
     - 2.519 / 0.532
     - 0.137 (0)
     - 0.267 to 0.378
     - 11.595
     - 1.694
     - 14.6%
   * - r79
     - r76 with the ECO's load step for slew and its offset margin
     - 2.387 / 0.469
     - 0.133 (0)
     - 0.278 to 0.374
     - 11.300
     - 1.646
     - 14.6%
   * - r80
     - r79 with power recovery in the routed repair
     - 2.387 / 0.469
     - 0.133 (0)
     - 0.278 to 0.374
     - 11.271
     - 1.646
     - 14.6%

``scan_clk`` in shift mode: r70 2.538 / 0.528 ns, r78 2.542 / 0.532 ns, r79 and r80 2.411 / 0.469 ns. The other runs failed a ``clk_core`` row first, so their shift-mode run was not made. The slow-corner slew is recorded beside: r79 has 0.168 ns worst, 59 pins over 150 ps.

Findings
--------

The capture gates (r70) saved 2.87 mW at full load, more than the plan expected, because their subtrees went quiet too (clock cells behind the gates 3.839 to 2.611 mW, other registers 6.807 to 4.983 mW). They saved nothing in standby, where the fw and pb gates are shut, and the tree the builder made around them put 1.144 mW on the trunk, so standby rose to 17.6% of full load. The 1024x64 offsets rose with the capture flops' gate delay, and one plane buffer came out at 0.430 ns, over the 0.4 ns of the specification.

A weaker tree (r71 to r74) cut the clock cells behind the gates by up to 0.7 mW but moved the trunk at random between 0.84 and 1.14 mW, and above 0.08 ns of aim it broke the typical-corner slew and, at 0.12 ns, insertion. Standby came only from the port gate and the period gate (r75 to r78), the fix of review finding Q1: 0.23 to 0.27 mW less than r70 at the same aim, in both runs. The ratio still moves by up to 1 point with the trunk from one tree to the next.

The ECO stage needed two changes for the gated capture flops. The offset step could only move a pin earlier, so a pin more than 0.38 ns ahead of its capture flops now gets a buffer in front of it, kept only where the offset stays at 0.27 ns or more (r72 onward; with 0.25 ns kept, r75's own check read 0.246 ns). Upper tree nets behind the largest drivers still read 0.168 to 0.170 ns at the typical corner with eight sinks a cluster (r72, r76), because their four leaf drivers were ``inv_8``. The ECO now takes those loads one size down where their own nets stay within the aim (r79: four loads, 0.133 ns worst).

Lever 3, power recovery by the routed repair (``-recover``, setup kept at 0.15 ns), resized 593 cells down and saved 0.029 mW at full load and nothing in standby (r80). It is not kept, since the plan keeps a lever only with a gain in both runs. Lever 4, the configuration registers on one side of ``u_bank_1r``, was not tried: the cfg subtree draws 0.004 mW at full load and 0.003 mW in standby (r69), so it has no power to recover, and the tree's typical-corner slew is met without it (r79).

r79 is the layout of release 2.1: slew aim 0.07 ns, eight sinks a cluster, the capture, port and period gates, and the ECO changes above.

Sign-off
--------

r81 (``make signoff SIGNOFF_FLAGS=--record`` at e45ae1a, the r79 layout, DEF 411c9341...) failed one check::

    FAIL  electrical   15 of 19 items passed, 383 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_frame_store.g_frame[0].g_bank[2].u_capture_gate.u_cell/GATE 2.586 ns (at most 2.507), ...
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_plane_out.addr_1[3]$_DFFE_PP0P_/Q 314.8 fF (at most 300), ...

The enable of the three capture gates of frame 0 comes from one ``nor2b_1`` and runs 1.3 mm along the bank row to gates placed by their flops, and a plane-buffer address flop drives its macro pin across the south strip. The ECO stage's own extraction read both just under their limits, so its routed repair left them. The ECO stage now runs ``repair_design`` with a margin of a tenth on slew and capacitance before the timing repair, legalizes the new cells alone and routes them. In the shift-mode session it added two buffers and resized four cells; the functional session then found nothing to add. A run of the sign-off command's electrical check alone on that layout passed 19 of 19. Everything else of r81 passed: 19.62 mW, setup +0.242 ns, hold +0.044 ns, own checks 15 of 15.

r82 (``make signoff SIGNOFF_FLAGS=--record`` at 1b4832c, DEF f8d9e3c5..., 30 minutes) gave ``SIGNOFF PASS coquina_sfmt_120: 31 passed``: power 19.624 mW (clock 3.374, sequential 5.903, combinational 2.079, macros 8.267 mW), setup +0.242 ns, hold +0.044 ns, IR drop 0.035%, 31,037 cells after synthesis and 42,600 placed, mutants 86.7% of all and 90% of control mutants caught. The release-row checks passed, and 14 of 15 own checks: the power script stopped with ``stoll`` inside the timer's VCD reader on the standby run. The reader takes the identifier ``#I(`` of the bench's real-valued variable ``release_at`` for a time stamp; in r81 the same variable had ``!I(``, because the shift ECO's two cells added two identifiers before it. The power script now reads both runs without the bench's real-valued variables (fc7fb64), and on the r82 layout it gives 11.300 mW at full load and 1.646 mW in standby, 14.6%, the same as r79.

r83 (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of fbd2a7b beside the locked limits, empty build, 43 minutes) rebuilt the same DEF byte for byte and gave ``SIGNOFF PASS coquina_sfmt_120: 32 passed``, the lock and record checks among them, with ``own checks: 15 passed, 0 failed`` (14.6% in the power script) and both report checks passing; ``make signoff`` exited 0. ``.ci/run`` in a clean clone of fbd2a7b with an empty ``HOME``: ``ci: 13 passed, 0 failed`` in 10.5 minutes.

r85 (``make release-2.0`` in the work tree at 4753552, 44 minutes) cloned dd588f8 into ``build/release_2_0``, rebuilt release 2.0's layout byte for byte (DEF SHA-256 b9cdffed..., that of r65) and gave ``SIGNOFF PASS coquina_sfmt_120: 31 passed`` (lock not applicable there) with 23.119 mW, setup +0.16973 ns and hold +0.027963 ns, the figures of r66, and ``own checks: 13 passed, 0 failed``.

r86 (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 4753552 beside the locked limits, empty build, 42 minutes) rebuilt the same DEF f8d9e3c5... and gave ``SIGNOFF PASS coquina_sfmt_120: 32 passed`` with the figures of r82 (19.624 mW, setup +0.24155 ns, hold +0.043639 ns, 31,037 cells after synthesis), ``own checks: 15 passed, 0 failed`` (14.6% in the power script) and the three release-row checks passing.

r84 (``signoff run signoff/coquina_sfmt_120_full_drc.toml --only drc -j 2`` on the layout rebuilt by ``make final`` at 4753552, DEF f8d9e3c5..., the same as r82) gave ``PASS drc 3 of 3 items passed, 9268 s``: 862 KLayout rules, ``Number of DRC errors for maximum rule set: 0``, the extra deck running 142 minutes on one core. Its notes: the SRAM macros are black boxes, and density was not checked. ``.ci/run`` in a clean clone of 4753552 with an empty ``HOME`` (r87): ``ci: 13 passed, 0 failed`` in 10 minutes.

The mutant draw of r82 has six survivors, four of all mutants and two of control mutants. One is new: ``u_pkt_rx.unlimited`` without its reset, a control mutant that no port can show, since the register is loaded at every header beat before the payload state reads it (specification, Verification limits). The others are those of release 2.0.

Not run: the shift-mode clock runs of trials that failed a ``clk_core`` row, and any trial with six sinks a cluster at 0.07 ns. The own checks other than ``make clock-tree`` and ``make power-ratio`` ran only in r81 and later.
