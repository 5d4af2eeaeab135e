Run table
=========

Each row is a run that reached the stage shown. Slack is at the slow corner with 5% OCV and the specification's uncertainty. Placement figures use ideal clocks, later ones propagated clocks. Records of the runs that decided something are in this folder under the run's name.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 9 9 9 9 7 9 14

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Area (mm2)
     - Record
   * - r01
     - six lanes, no leaf gates
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.916 cells
     - r01_first_synthesis
   * - r02
     - six lanes
     - placement
     - -11.05
     - -105,686
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_scan_enable
   * - r03
     - six lanes
     - placement
     - +0.18
     - 0
     - n/a
     - n/a
     - n/a
     - 3.091
     - r02_scan_enable
   * - r04
     - four lanes, no leaf gates
     - placement
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 0.857 cells
     - r01_first_synthesis
   * - r05
     - four lanes, leaf gates
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,834 cells
     - r01_first_synthesis
   * - r06
     - six lanes
     - detailed route
     - -0.355
     - n/a
     - met
     - 62
     - 0
     - n/a
     - r06_clock_tree_depth
   * - r07
     - four lanes, leaf gates
     - detailed route
     - +0.84
     - 0
     - met
     - 2
     - 0
     - 3.137
     - r06_clock_tree_depth
   * - r08
     - four lanes, leaf gates
     - GDS, whole sign-off
     - +1.35
     - 0
     - -0.237 (shift)
     - 2
     - 0 (main rules)
     - 3.137
     - r08_first_signoff
   * - r09
     - r08 with the ECO stage
     - GDS, partial sign-off
     - +1.191
     - 0
     - +0.064
     - 2
     - 0
     - 3.137
     - r08_first_signoff
   * - r10
     - r08 layout
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.137
     - r10_own_checks
   * - r11
     - leaf gates for standby
     - GDS, own checks
     - met
     - 0
     - met
     - n/a
     - n/a
     - n/a
     - r11_standby_power
   * - r12
     - RTL freeze 812d0a0, flow 65a730b
     - GDS, whole sign-off, own checks
     - +0.670
     - 0
     - +0.060
     - 2
     - 0
     - 3.143
     - r12_release_signoff
   * - r13
     - RTL freeze 812d0a0, flow 2406822
     - GDS, slack and electrical
     - +0.670
     - 0
     - +0.060
     - n/a
     - n/a
     - 3.143
     - r13_added_cells
   * - r14
     - r13 with the hold margin and scan_clk balance
     - GDS, slack, electrical and clocks
     - +1.079
     - 0
     - +0.057
     - n/a
     - n/a
     - 3.138
     - r13_added_cells
   * - r15
     - port gate in plane_out, flow 2406822
     - GDS, clock, window and power scripts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r15_port_gate
   * - r16
     - r15 with r14's flow and shared tie cells
     - GDS, slack, electrical, clocks, own scripts
     - +1.387
     - 0
     - +0.055
     - n/a
     - n/a
     - n/a
     - r16_tree_margin
   * - r17
     - r16 with the clock buffer list and the ECO's hold option
     - GDS, slack, electrical, clocks, own scripts
     - +1.310
     - 0
     - +0.037
     - n/a
     - n/a
     - 3.125
     - r16_tree_margin
   * - r18
     - r17 with input diodes and fill after the ECO, a66e872
     - GDS, whole sign-off with record, own checks, extra DRC rules
     - +1.276
     - 0
     - +0.037
     - 2
     - 0
     - 3.125
     - r18_closing
   * - r19
     - release commit 597f291, clean clone
     - GDS, whole sign-off at the release bars, own checks
     - +1.276
     - 0
     - +0.037
     - 2
     - 0
     - 3.125
     - r18_closing
   * - r20
     - 2c44ed6 (bench and documents after the release), r18 layout
     - whole sign-off at the release bars in the work tree
     - +1.276
     - 0
     - +0.037
     - 2
     - 0
     - 3.125
     - r18_closing
   * - r21
     - 984f982 (spare cells, fill from 8 sites down, scan_clk into its root multiplexer), 1.0 RTL
     - GDS, whole sign-off with record, own checks, extra DRC rules
     - +1.369
     - 0
     - +0.036
     - 21
     - 0
     - 3.134
     - r21_release_1_0_1
   * - r22
     - release 1.0.1 commit 232f910, clean clone
     - GDS, whole sign-off at the release bars, own checks
     - +1.369
     - 0
     - +0.036
     - 21
     - 0
     - 3.134
     - r21_release_1_0_1
   * - r23
     - stream-loss change on the r21 layout, 211573b
     - change's sign-off and own checks in the work tree
     - +0.985
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r23_stream_loss_eco
   * - r24
     - stream-loss change, 1aed8da, same layout
     - change's sign-off with record
     - +0.985
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r23_stream_loss_eco
   * - r25
     - stream-loss change, 1e98369, same layout
     - change's sign-off at the release bars in the work tree
     - +0.985
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r23_stream_loss_eco
   * - r26
     - stream-loss change routed below Metal4, 9bb9f18
     - change's sign-off in the work tree; masks from Metal4 up unchanged
     - -0.129
     - -0.129
     - +0.036
     - n/a
     - 0
     - 3.134
     - r26_masks_below_metal4
   * - r27
     - same, with the spares' moves and swaps, 2f67a66
     - make eco-signoff in the work tree: SIGNOFF PASS, nine own checks, mask target met
     - +0.944
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r26_masks_below_metal4
   * - r28
     - same layout, 6fd5cc9
     - change's sign-off with --record in the work tree: SIGNOFF PASS
     - +0.944
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r26_masks_below_metal4
   * - r29
     - release 1.1, f695a1e
     - clean clone, make signoff --release: both configurations SIGNOFF PASS, 22 own checks, mask target
     - +0.944
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r26_masks_below_metal4
   * - r30
     - release 2.0 sources (1.1 RTL with the stream-loss change), 8.333 ns, no offset step
     - GDS, path classes
     - +0.112 (flow)
     - n/a
     - +0.060 (flow)
     - n/a
     - n/a
     - n/a
     - r30_speed_grade
   * - r31
     - as r30, macro clock offset
     - GDS, clock tree
     - +0.127 (flow)
     - n/a
     - +0.055 (flow)
     - n/a
     - n/a
     - 3.133
     - r30_speed_grade
   * - r32
     - as r31, e0299bc
     - whole sign-off and own checks: 28 passed, 3 configuration errors, standby 15.3%
     - +0.141
     - 0
     - +0.009
     - n/a
     - 0
     - 3.133
     - r30_speed_grade
   * - r33 to r47, r49 to r54
     - stream-loss registers on a leaf gate, tree settings
     - GDS, clock tree
     - +0.06 to +0.22 (flow)
     - n/a
     - +0.06 (flow)
     - n/a
     - n/a
     - n/a
     - r30_speed_grade
   * - r48
     - be11b36, six sinks a cluster, tree sizing
     - whole sign-off with record, own checks (clock-tree, bench-latency fail)
     - +0.169
     - 0
     - +0.040
     - n/a
     - 0
     - 3.139
     - r30_speed_grade
   * - r55
     - release candidate a875d7d, clean clone
     - make signoff --release: SIGNOFF PASS, own checks stopped
     - +0.169
     - 0
     - +0.040
     - n/a
     - 0
     - 3.139
     - r30_speed_grade
   * - r56
     - release 2.0, 8779778, clean clone
     - make signoff --release: SIGNOFF PASS (32), own checks 12 of 13
     - +0.169
     - 0
     - +0.040
     - n/a
     - 0
     - 3.139
     - r30_speed_grade
   * - r57
     - release 1.1 (f695a1e), rebuilt by make release-1.1
     - both configurations SIGNOFF PASS, own checks 13 and 9, mask target
     - +0.944
     - 0
     - +0.036
     - n/a
     - 0
     - 3.134
     - r30_speed_grade
   * - r58 to r64
     - release 2.0 RTL, clock-tree trials
     - GDS, clock tree
     - -0.079 to +0.219 (flow)
     - n/a
     - +0.040 to +0.042 (flow)
     - n/a
     - n/a
     - n/a
     - r58_clock_slew
   * - r65
     - 422d7e9, LEF cut resistances, ECO sizing on extracted wires, five tree nets wide, offset on routed wires
     - GDS, every clock-tree check passes
     - +0.224 (flow)
     - n/a
     - +0.048 (flow)
     - n/a
     - n/a
     - n/a
     - r58_clock_slew
   * - r66
     - a493a91, layout r65
     - whole sign-off with record, own checks 13 of 13
     - +0.170
     - 0
     - +0.028
     - n/a
     - 0
     - 3.139
     - r58_clock_slew
   * - r67
     - 22092ed, clean clone, release bars
     - SIGNOFF PASS (32), own checks 13 of 13, same DEF as r65
     - +0.170
     - 0
     - +0.028
     - n/a
     - 0
     - 3.139
     - r58_clock_slew
   * - r68
     - 22092ed, layout r65
     - the kit's extra DRC rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 3.139
     - r58_clock_slew
   * - r69
     - a493a91, layout r65
     - power by class and part, idle share of every gate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r70
     - ecdf243, eight capture gates; tree of release 2.0
     - GDS, offset 0.430 ns over 0.4, standby 17.6%
     - +0.229 (flow)
     - n/a
     - +0.061 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r71
     - release 2.0 RTL, slew aim 0.10 ns, eight sinks
     - GDS, clk_core skew 0.667 ns, 8 typical slews over 150 ps
     - +0.220 (flow)
     - n/a
     - +0.061 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r72
     - capture gates, 0.08 ns, eight sinks, ECO delay for early macro pins
     - GDS, 2 typical slews over 150 ps, standby 17.2%
     - +0.026 (flow)
     - n/a
     - +0.063 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r73
     - as r72 at 0.10 ns
     - GDS, 7 typical slews over 150 ps, standby 18.2%
     - +0.174 (flow)
     - n/a
     - +0.060 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r74
     - as r72 at 0.12 ns
     - GDS, clk_core 2.691 / 0.586 ns, standby 16.2%
     - +0.198 (flow)
     - n/a
     - +0.053 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r75
     - 70d78fc, port gate shut while blanked, period gate; 0.08 ns
     - GDS, offset 0.246 ns, 14 typical slews over 150 ps
     - +0.213 (flow)
     - n/a
     - +0.043 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r76
     - as r75 at 0.07 ns
     - GDS, 2 typical slews over 150 ps, standby 14.6%
     - +0.242 (flow)
     - n/a
     - +0.081 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r77
     - as r75 at 0.09 ns
     - GDS, offset 0.239 ns, 6 typical slews over 150 ps
     - +0.091 (flow)
     - n/a
     - +0.023 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r78
     - as r75 at 0.06 ns
     - GDS, every tree row met, standby 14.6%
     - +0.204 (flow)
     - n/a
     - +0.061 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r79
     - r76 with the ECO's load step for slew
     - GDS, every tree and power row met, DEF 411c9341...
     - +0.242 (flow)
     - n/a
     - +0.081 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r80
     - r79 with power recovery in the routed repair
     - GDS, 0.029 mW less at full load, not kept
     - +0.242 (flow)
     - n/a
     - +0.080 (flow)
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r81
     - e45ae1a, layout r79
     - whole sign-off with record: SIGNOFF FAIL on electrical (two nets over their slew and capacitance limits), own checks 15 of 15
     - +0.242
     - 0
     - +0.044
     - n/a
     - 0
     - 3.135
     - r69_power_recovery
   * - r82
     - 1b4832c, ECO buffers on nets near their limits, DEF f8d9e3c5...
     - whole sign-off with record: SIGNOFF PASS (31), own checks 14 of 15 (power script stopped in the timer's VCD reader; 14.6% after fc7fb64)
     - +0.242
     - 0
     - +0.044
     - n/a
     - 0
     - 3.135
     - r69_power_recovery
   * - r83
     - fbd2a7b, clean clone, release bars
     - SIGNOFF PASS (32, lock and record among them), own checks 15 of 15, release rows met, same DEF as r82
     - +0.242
     - 0
     - +0.044
     - n/a
     - 0
     - 3.135
     - r69_power_recovery
   * - r84
     - 4753552, layout of r82
     - the kit's extra DRC rules, 0 markers under 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 3.135
     - r69_power_recovery
   * - r85
     - release 2.0 (dd588f8), rebuilt by make release-2.0
     - SIGNOFF PASS (31), own checks 13 of 13, DEF equal to r65's
     - +0.170
     - 0
     - +0.028
     - n/a
     - 0
     - 3.139
     - r69_power_recovery
   * - r86
     - 4753552, clean clone, release bars
     - SIGNOFF PASS (32, lock and record among them), own checks 15 of 15, release rows met, same DEF as r82
     - +0.242
     - 0
     - +0.044
     - n/a
     - 0
     - 3.135
     - r69_power_recovery
   * - r87
     - 4753552, clean clone, empty HOME
     - .ci/run, 13 of 13 CI steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r69_power_recovery
   * - r88
     - 6ffd0f6, release 2.1 rebuilt
     - placement, region budget by unit
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 3.071
     - r88_compact_derivative
   * - r89
     - compact outline, configuration unit fenced
     - placement: lanes driven out of the band, channel C 55.6%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.086
     - r88_compact_derivative
   * - r90
     - no fence, gain table north-east, density 0.62
     - placement: channel C 56.5%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.078
     - r88_compact_derivative
   * - r91
     - density 0.58
     - placement: band 46.5%, channel C 49.0%
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 3.074
     - r88_compact_derivative
   * - r92
     - r91, builder's own tree
     - clock tree: 2.74 ns by the estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r88_compact_derivative
   * - r93
     - fences of the configuration unit and the corner turn
     - placement: band 57.4%, or -7.65 ns
     - -7.65
     - -144.8
     - n/a
     - n/a
     - n/a
     - n/a
     - r88_compact_derivative
   * - r94
     - held trunk, cor heads, balancing step
     - routed: 2.764 / 0.713 ns, regions and offset missed
     - n/a
     - n/a
     - -0.056
     - 298 over adjusted capacity
     - 0
     - n/a
     - r88_compact_derivative
   * - r95
     - corner turn's stages into channel C
     - routed before ECO: 2.813 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r96
     - slew aim 80 and 90 ps
     - clock tree: cor mean 2.331 and 2.300 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r88_compact_derivative
   * - r97
     - slew aim 90 ps, cor tap at the band's foot
     - routed: 2.533 / 0.578 ns
     - +0.030
     - 0
     - +0.045
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r98
     - ECO offset fallbacks, routed balancing, reset synchronizer at its pin
     - routed: 2.593 to 2.718 ns, skew 0.638 to 0.735 ns
     - +0.030
     - 0
     - +0.045
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r99
     - 15e21fc
     - SIGNOFF PASS (31); own checks 13 of 15; release-slack missed (+0.017 ns)
     - +0.017
     - 0
     - +0.038
     - n/a
     - 0
     - 3.124
     - r88_compact_derivative
   * - r100
     - trunk two or three buffers deep (four threads)
     - routed: 2.643 / 0.527 ns, every region within 0.12 ns
     - +0.176
     - 0
     - +0.080
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r101
     - buffer of its own for the ungated leaf
     - routed: 2.529 / 0.669 ns, taken out
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r102
     - trunk nets as clock nets
     - routed: 2.561 / 0.538 ns
     - +0.160
     - 0
     - +0.080
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r103
     - routed balancing step
     - routed: 2.573 / 0.550 ns, two offsets and 8 typical slews missed
     - +0.162
     - 0
     - +0.080
     - n/a
     - 0
     - n/a
     - r88_compact_derivative
   * - r104
     - 89ca33a, eight threads
     - final, DEF b9c30e7a..., as r103
     - +0.162
     - 0
     - +0.080
     - about 270 edges over adjusted capacity, free tracks
     - 0
     - 3.128
     - r88_compact_derivative
   * - r105
     - 8ca70b3
     - SIGNOFF PASS (31), own checks 13 of 15, release-power and release-slack met
     - +0.173
     - 0
     - +0.043
     - n/a
     - 0
     - 3.128
     - r88_compact_derivative
   * - r106
     - 633da53, gain table one site and one row inside the corner
     - final layout, DEF 89e7c11f...: 2.613 / 0.604 ns, regions, offsets and slews missed
     - +0.066
     - 0
     - +0.068
     - about 270 edges over adjusted capacity, free tracks
     - 0
     - 3.129
     - r88_compact_derivative
   * - r107
     - 633da53
     - SIGNOFF PASS (31); clock-tree, release-clock and release-slack missed
     - +0.062
     - 0
     - +0.032
     - n/a
     - 0
     - 3.129
     - r88_compact_derivative
   * - r108
     - 633da53, clean clone, empty HOME
     - .ci/run, 14 of 14 CI steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r88_compact_derivative
   * - r109
     - a31ab28, ECO clock steps reordered, no wide clock wires, delay chains for the offsets
     - final layout, DEF 46d180a8...: 2.656 / 0.589 ns, clock-tree check met, release clock row missed
     - +0.176
     - 0
     - +0.068
     - 593 tracks on 471 edges over adjusted capacity, free tracks
     - 0
     - 3.125
     - r109_clock_eco
   * - r110
     - a31ab28
     - make signoff --record: SIGNOFF FAIL on rebuilt views alone (30 passed), 19.28 mW, standby 12.8%
     - +0.168
     - 0
     - +0.044
     - n/a
     - 0
     - 3.125
     - r109_clock_eco
   * - r111
     - 4178988, routed balancing to a window, trunk sizes kept, repeaters over the aim only
     - final layout, DEF d38f244b...: 2.617 / 0.531 ns and 2.649 / 0.531 ns, every clock row met
     - +0.153
     - 0
     - +0.080
     - 593 tracks on 471 edges over adjusted capacity, free tracks
     - 0
     - 3.125
     - r109_clock_eco
   * - r112
     - afe8af7, work tree
     - make signoff --record: SIGNOFF PASS (31), own checks 15 of 15, 19.285 mW, standby 12.9%
     - +0.144
     - 0
     - +0.051
     - n/a
     - 0
     - 3.125
     - r109_clock_eco
   * - r113
     - afe8af7, clean clone beside the lock
     - make signoff --release: SIGNOFF PASS (32), own checks 15 of 15, release rows met
     - +0.144
     - 0
     - +0.051
     - n/a
     - 0
     - 3.125
     - r109_clock_eco
   * - r114
     - afe8af7, clean clone of r113
     - the kit's extra DRC rules on r111's GDS: 0 markers under 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r109_clock_eco
   * - r115
     - d276fc6, clean clone, empty HOME
     - .ci/run, 14 of 14 CI steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r109_clock_eco
   * - r116
     - d276fc6, work tree, layout r111
     - make own-bad, 23 of 23 failing cases fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r109_clock_eco
   * - r117
     - d276fc6, make release-2.1 (6ffd0f6 rebuilt under build/)
     - release 2.1 rebuilt byte for byte (DEF f8d9e3c5...): SIGNOFF PASS coquina_sfmt_120 (31), own checks 15 of 15
     - +0.242
     - 0
     - +0.044
     - n/a
     - 0
     - 3.135
     - r109_clock_eco
   * - r118
     - a62edbf, damage mark on tuser
     - sign-off lock, design and bench groups: 17 of 17 bench runs, bad_packets passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r119
     - 457efe6 (release 3.0) with the current lock's bench
     - sign-off bench group: FAIL, bad_packets with 22 errors (16 of 17)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r120
     - a62edbf, make final from synthesis
     - final layout: ungated +0.164 ns, 2.695 / 0.679 ns, 4 typical tree pins over 150 ps
     - n/a
     - n/a
     - n/a
     - 832 tracks on 559 edges over adjusted capacity, free tracks
     - 0
     - n/a
     - r118_tuser_mark
   * - r121
     - a62edbf with the balancing change of 8f510d1, ungated pad in front of the trunk leaf
     - final layout: regions met, skew 0.602 ns over 0.6 ns
     - n/a
     - n/a
     - n/a
     - 832 tracks on 559 edges over adjusted capacity, free tracks
     - 0
     - n/a
     - r118_tuser_mark
   * - r122
     - 8f510d1, red frame banks delayed on both sides
     - final layout, DEF eded65fa...: clock-tree check met, 2.617 / 0.545 and 2.644 / 0.545 ns
     - +0.157 (ECO stage, nominal RC)
     - 0
     - +0.080 (ECO stage)
     - 832 tracks on 559 edges over adjusted capacity, free tracks
     - 0
     - n/a
     - r118_tuser_mark
   * - r123
     - 0f66673, work tree, layout r122
     - make signoff --record: SIGNOFF FAIL on crossings (out_user unlisted, 30 passed), release-slack FAIL at +0.075 ns
     - +0.075
     - 0
     - +0.040
     - n/a
     - 0
     - 3.126
     - r118_tuser_mark
   * - r124
     - 0f66673, work tree
     - the kit's extra DRC rules on r122's GDS: stopped by hand after 80 minutes, the layout superseded; no result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r125
     - 2d0c401, clean clone, empty HOME
     - ``.ci/run``, 14 of 14 CI steps, 13.9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r126
     - 19a06be, setup repaired on the slow corner's capacitance
     - final layout, DEF 8ca96cad...: clock-tree check met; sign-off slack and electrical groups passing
     - +0.145
     - 0
     - +0.040
     - 832 tracks on 559 edges over adjusted capacity, free tracks
     - 0
     - 3.126
     - r118_tuser_mark
   * - r127
     - 35e010b, work tree
     - make signoff --record: SIGNOFF PASS (31), own checks 15 of 15, 19.503 mW, standby 13.2%
     - +0.145
     - 0
     - +0.040
     - n/a
     - 0
     - 3.126
     - r118_tuser_mark
   * - r128
     - adb7bb5, clean clone beside the lock
     - make signoff --release: SIGNOFF PASS (32), own checks 15 of 15, release rows met, record 19 of 19, same DEF
     - +0.145
     - 0
     - +0.040
     - n/a
     - 0
     - 3.126
     - r118_tuser_mark
   * - r129
     - 35e010b, work tree, layout r126
     - the kit's extra DRC rules on r126's GDS: 0 markers under 862 rules, 75 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r118_tuser_mark
   * - r130
     - 35e010b, work tree, layout r126
     - make own-bad, 24 of 24 failing cases fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r131
     - adb7bb5, clean clone, empty HOME
     - ``.ci/run``, 14 of 14 CI steps, 11.8 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r118_tuser_mark
   * - r132
     - 5cc96ec, clean clone, empty HOME
     - ``.ci/run`` with case settings_only and its failing case, 16 of 16 CI steps, 7.8 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r132_settings_only
