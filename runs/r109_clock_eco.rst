r109 to r117: the clock rows of the compact outline closed on the routed layout
===============================================================================

Release 3.0 had missed its clock rows after three clock plans (record r88 to r108): on r106 the clock-tree script read 0.604 ns of skew, pb and cfg 0.124 and 0.141 ns off the domain's mean, both plane buffers' offsets under 0.25 ns and 13 tree pins over 150 ps at the typical corner. This record holds a fourth plan, which changes neither the floorplan, the placement nor the trunk's taps: the ECO stage's clock steps, which had measured the tree on other parasitics than the check and in an order that undid their own work. Figures are the clock-tree script's (``scripts/clock_tree_report.tcl``, slow corner unless named) unless a run is a sign-off run.

Trials
------

Each trial ran the ECO stage alone on a routed database, or the flow from the tree builder on, in folders of their own outside the work tree, and was judged by the clock-tree script at the slow and typical corners in functional mode and at the slow corner in shift mode. Standby against full load, with the class breakdown, was measured afterwards on each trial's layout by ``make power-ratio`` in a folder of its own (table below); the layouts of T3 and T10 had been overwritten by later trials and were not measured.

The ECO stage and the check read different parasitics (T1). With the balancing and offset steps moved behind the slew steps on r106's routed database, the stage read the regions' means 0.03 to 0.08 ns later than the check did, cfg most (2.321 against 2.237 ns). Read on the same layout, the layout tool's extraction and the check's gave the same delays once the check took the layout tool's SPEF (cfg 2.328 ns), so the difference lay in the parasitics. Over the 2,705 clock nets the layout tool's extraction held 64.6 pF against 61.4 pF; the difference sat on the nets with the wide rule (2x width and spacing), 14 to 19% more capacitance and 15 to 25% less resistance, and on single-width nets the two agreed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 30

   * - Trial
     - Change
     - ``clk_core`` insertion / skew (ns)
     - ``scan_clk`` (ns)
     - Misses
   * - T1
     - r106's routed database, ECO clock steps reordered: slew first, then balancing and offsets
     - 2.624 / 0.623
     - 2.650 / 0.623
     - pb +0.124, cfg -0.141 ns; offsets 0.168, 0.212, 0.225 ns; 14 typical pins
   * - T2
     - tree builder's buffer distance 400 um (800 um)
     - 2.939 / 0.700
     - 2.965 / 0.700
     - insertion; pb +0.196, cfg -0.168 ns
   * - T3
     - no non-default rule on tree nets, no wide wires in the ECO stage (flow from the tree builder on)
     - 2.613 / 0.610
     - 2.645 / 0.610
     - skew; offsets 0.140, 0.192, 0.199 ns; 5 typical pins at up to 192 ps; every region within 0.1 ns
   * - T4
     - T3 with the clock nets that reach no sink on Metal4 to TopMetal1
     - 2.681 / 0.688
     - 2.713 / 0.688
     - insertion in shift mode, skew; 784 tracks of overflow on 615 gcell edges
   * - T5
     - T3, offsets by a buffer on a net up to four levels up the pin's branch, in rounds
     - 2.614 / 0.546
     - 2.646 / 0.546
     - offsets 0.163, 0.219, 0.233 ns; 4 typical pins; in the rounds the offsets came out in no order with the buffer's size
   * - T6
     - T3, offsets by a delay chain at the clock pin (too early) or at the capture gate (too late), in rounds
     - 2.614 / 0.566
     - 2.646 / 0.566
     - a plane buffer at 0.244 ns; 4 typical pins
   * - T7
     - T6 with a second pass on the other side, gate buffers before sizing, slow stages one size larger
     - 2.586 / 0.600
     - 2.619 / 0.600
     - a plane buffer at 0.247 ns; 4 typical pins at a corner-turn slot gate
   * - T8 (r109)
     - T7 with the gate buffers after sizing and buf_16 repeaters for the far loads of long nets, offset aim 0.29 ns
     - 2.656 / 0.589
     - 2.688 / 0.589
     - none of the specification's; release rows 2.65 / 0.55 ns
   * - T9
     - T8 with a stage limit of 0.20 ns and an offset aim of 0.28 ns
     - 2.740 / 0.665
     - 2.772 / 0.665
     - insertion and skew (168 cells made larger)
   * - T10
     - T8 with the tree builder's skew bound at 0.15 ns (0.3 ns)
     - 2.853 / 0.658
     - 2.882 / 0.658
     - insertion, skew, fw and ungated regions
   * - T11
     - T8 with the trunk's nets on Metal5 to TopMetal1
     - 2.738 / 0.581
     - 2.765 / 0.581
     - insertion, pb +0.124 ns
   * - T12
     - T8 with repeaters only for loads over the slew aim
     - 2.632 / 0.550
     - 2.664 / 0.550
     - pb +0.158 ns
   * - T13
     - T8 with an offset aim of 0.275 ns
     - 2.656 / 0.581
     - 2.688 / 0.581
     - release rows
   * - T14
     - T12 with the trunk buffers kept at their size
     - 2.635 / 0.550
     - 2.667 / 0.550
     - pb +0.122 ns
   * - T15
     - T14, routed balancing to a window under the latest branch, pads behind the gates
     - 2.821 / 0.736
     - 2.854 / 0.736
     - a buf_16 behind the cor gate added 0.149 ns and one in front of the port gate 0.258 ns
   * - T16
     - T15 with the pads in front of the roots, the port gate left
     - 2.695 / 0.603
     - 2.727 / 0.603
     - the port registers, under the ungated leaf, went 0.2 ns later
   * - T17 (r111)
     - T16 with the ungated leaf padded behind its buffer and no pad for less than 0.04 ns
     - 2.617 / 0.531
     - 2.649 / 0.531
     - none

Standby against full load on each trial's layout (``make power-ratio``, typical corner, standard cells; the clock root and trunk by the script's classes, the ``clk_core`` trunk by part of the tree; both draw the same in both runs):

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 18 18

   * - Trial
     - Standby (mW)
     - Full load (mW)
     - Ratio
     - Clock root and trunk (mW)
     - ``clk_core`` trunk (mW)
   * - T1
     - 1.379
     - 10.890
     - 12.7%
     - 0.765
     - 0.530
   * - T2
     - 1.414
     - 11.194
     - 12.6%
     - 0.781
     - 0.559
   * - T3
     - not measured
     -
     -
     -
     -
   * - T4
     - 1.509
     - 11.190
     - 13.5%
     - 0.887
     - 0.635
   * - T5
     - 1.373
     - 10.900
     - 12.6%
     - 0.750
     - 0.515
   * - T6
     - 1.373
     - 10.902
     - 12.6%
     - 0.750
     - 0.515
   * - T7
     - 1.375
     - 10.930
     - 12.6%
     - 0.753
     - 0.517
   * - T8 (r109, measured in r110)
     - 1.399
     - 10.958
     - 12.8%
     - 0.777
     - 0.542
   * - T9
     - 1.501
     - 11.180
     - 13.4%
     - 0.875
     - 0.620
   * - T10
     - not measured
     -
     -
     -
     -
   * - T11
     - 1.396
     - 10.939
     - 12.8%
     - 0.774
     - 0.538
   * - T12
     - 1.397
     - 10.953
     - 12.8%
     - 0.774
     - 0.539
   * - T13
     - 1.399
     - 10.955
     - 12.8%
     - 0.777
     - 0.542
   * - T14
     - 1.406
     - 10.962
     - 12.8%
     - 0.784
     - 0.548
   * - T15
     - 1.458
     - 11.018
     - 13.2%
     - 0.815
     - 0.600
   * - T16
     - 1.459
     - 11.006
     - 13.3%
     - 0.836
     - 0.601
   * - T17 (r111, measured in r112)
     - 1.415
     - 10.962
     - 12.9%
     - 0.792
     - 0.557

The trials with clock nets on the upper layers (T4) or 168 cells made larger (T9) drew about 0.1 mW more in the trunk; the routed pads in front of the roots (T15, T16) about 0.06 mW more; r111 keeps 2.1% of standby margin against 15%.

What each step does in the end (``flow/eco.tcl``, ``flow/clock_balance.tcl``, ``flow/macro_offset_eco.tcl``, and ``-apply_ndr none`` among the tree builder's limits in the tools' make include):

- Tree nets keep single width, so that the ECO stage and the check read the same parasitics (T1, T3). On the offsets the two then agreed to 0.01 ns.
- The slew steps come first: drivers one size larger, lighter loads behind the largest drivers (trunk buffers excepted), tree cells with a stage over 0.25 ns one size larger, a buf_16 repeater for the loads over the slew aim of a long net behind a size-16 driver, and a buf_8 beside each clock gate whose output is over the aim.
- The balancing step then brings every branch to within 0.1 ns of the latest branch's mean with one buffer in front of its root a round, its size chosen by the foretold delay and corrected by what the last one measured, and leaves a branch under 0.04 ns short.
- The offset step last delays a macro whose offset is over 0.33 ns at its clock pin and one under 0.26 ns at its capture gate, which clocks its capture flops alone, in rounds on routed wires, and keeps the best chain; a macro that one side leaves outside gets the other side too.

The layouts
-----------

r109 is T8 built in the work tree at a31ab28 (``make final``; DEF SHA-256 46d180a8...). ``make clock-tree`` passed in both modes at the three corners: ``clk_core`` 2.656 / 0.589 ns, ``scan_clk`` 2.688 / 0.589 ns, ``clk_rx`` 1.207 / 0.143 ns. ``make release-clock`` failed on the release rows.

r110 (``make signoff SIGNOFF_FLAGS=--record`` at a31ab28, 26 minutes for the sign-off command) gave ``SIGNOFF FAIL coquina_sfmt_compact: 30 passed; failed: rebuilt``: the committed views were still r106's. Every other group passed, with setup +0.168 ns, hold +0.044 ns and 19.28 mW. Standby drew 1.399 mW against 10.958 mW at full load (12.8%), with 0.777 mW in the 65 cells of the clock root and trunk at full load and in standby alike. Its figures in ``runs/signoff.csv`` were not kept.

r111 is T17 built in the work tree at 4178988 (DEF SHA-256 d38f244b...): ``clk_core`` 2.617 / 0.531 ns and ``scan_clk`` 2.649 / 0.531 ns against the release rows of 2.65 / 0.55 ns, regions from -0.031 (cor) to +0.092 ns (pb), offsets 0.257 to 0.396 ns, no tree pin over 150 ps at the typical corner (worst 136 ps) and, recorded only, 177 pins over 150 ps at the slow corner (worst 173 ps). ``make release-clock`` passed. The sign-off command's slack and clocks groups alone (``--only slack,clocks``, 4 minutes) read setup +0.144 ns and hold +0.051 ns. The views were rebuilt (7be8eeb) and ``signoff/pending`` emptied (afe8af7).

Sign-off and release runs
-------------------------

r112 (``make signoff SIGNOFF_FLAGS=--record`` at afe8af7 in the work tree, 46 minutes) gave ``SIGNOFF PASS coquina_sfmt_compact: 31 passed; not applicable: levels, faults, record`` and renewed ``runs/signoff.csv``; all fifteen own checks passed, and ``make release-power`` and ``make release-slack`` after them:

::

  power_mw 19.285   setup_slack_ns 0.144091   hold_slack_ns 0.050763   ir_drop_pct 0.029
  placed_cells 42186   cell_area_um2 964283   utilisation_pct 67.46   mutants 86.7% / 90%
  standby 1.415 mW against full load 10.962 mW: 12.9% (limit 15%)
  clock root and trunk (66 cells) 0.792 mW at full load and in standby; clk_core trunk 0.557 mW
  release-clock: PASS   release-power: PASS (19.285 <= 20.8)   release-slack: PASS (0.144 >= 0.1, 0.051 >= 0.028)
  own checks: 15 passed, 0 failed

r113 ran in a clean clone of afe8af7 beside the lock (``make signoff SIGNOFF_FLAGS=--release``, 47 minutes, ``make final`` from synthesis to GDS 3.7 minutes of it). The clone rebuilt the same DEF (SHA-256 d38f244b...) and gave ``SIGNOFF PASS coquina_sfmt_compact: 32 passed; not applicable: levels, faults``, with the record compared (19 of 19 items), all fifteen own checks, ``make release-power`` and ``make release-slack`` passing, and the same figures as r112.

r114 ran the kit's extra DRC rules in the clone of r113, on its GDS of the same layout (``signoff run signoff/coquina_sfmt_compact_full_drc.toml --only drc --out build/drc_full``, 58 minutes): ``PASS drc 3 of 3 items passed``, ``ran 862 KLayout rules``, no marker, and each of the six parts of the extra deck ends with ``Number of DRC errors for maximum rule set: 0``. As in every run, the command notes that the SRAM macros are black boxes to it and that density was not checked.

r115 ran ``.ci/run`` in a clean clone of d276fc6 (the code of afe8af7 with the tools notes) with an empty ``HOME``: ``ci: 14 passed, 0 failed`` in 10.7 minutes. r116 ran ``make own-bad`` on r111 in the work tree: ``bad inputs: 23 passed, 0 failed``. On r111 the regional rule's failing case (``make clock-tree-region-bad``, the fw gate behind a delay cell) puts fw 0.264 ns after its target in both modes and also takes insertion to 2.771 ns (2.803 ns in shift mode) and skew to 0.657 ns, over the limits, so the case no longer shows the regional rule failing alone; the rule prints its own failure, which the target checks.

r117 ran ``make release-2.1`` in the work tree at d276fc6 (43 minutes): the clone of 6ffd0f6 under ``build/`` rebuilt the release 2.1 layout byte for byte (DEF SHA-256 f8d9e3c5..., as r82) and gave ``SIGNOFF PASS coquina_sfmt_120: 31 passed; not applicable: lock, levels, faults``, with all fifteen own checks and ``make release-power`` and ``make release-slack`` passing (19.624 mW, setup +0.242 ns, hold +0.044 ns).
