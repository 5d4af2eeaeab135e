r118 to r131: the damage mark on tuser, the hand-off netlist without fill cells, and the layout again
======================================================================================================

Release 3.0 had two defects. A pixel packet that the MAC flagged bad with ``tuser`` lost its runs without the damage mark when its header was corrupt, so the incomplete frame was swapped in; and the hand-off netlist kept every 8- and 4-site fill cell. Both changed the RTL or the flow, so the block was laid out again and signed off at every target of release 3.0. This record holds the runs that decided it. Figures are the clock-tree script's (``scripts/clock_tree_report.tcl``, slow corner unless named) where a run is not a sign-off run.

Function
--------

The lock was copied again, with the reference model's rule (a ``tlast`` beat with ``tuser`` marks the back frame damaged whatever header came before it) and the ``bad_packets`` cases for it.

r119 ran the sign-off command's bench group on the RTL of release 3.0 (457efe6) with the new bench in a work tree of its own: ``FAIL bench 16 of 17 items passed``, the failing run ``bad_packets`` with 22 errors, the first ``after bad configuration packets: damage flag 0, model expects 1``.

r118 ran the lock, design and bench groups on the repaired RTL (a62edbf): ``PASS lock 3 of 3``, ``PASS design 14 of 14``, ``PASS bench 17 of 17`` (``bench_row_write_cycles`` 940, 172,860 cycles in all). The repair writes one word into the crossing FIFO in place of a packet lost after a failed header or a discard that ends with ``tuser`` (a bad pixel header, which the mapper already turns into the mark), carries ``tuser`` on every other last word in a new FIFO bit (35 bits a word), and has dispatch send the same word to the mapper behind any packet whose last word carried it.

Layout
------

The FIFO's 16 new flops and the new logic changed synthesis and placement, and with them the tree that the builder made, so the whole flow ran again from synthesis (``make final``, 3 to 9 minutes from scratch at eight threads).

r120, the first layout, missed the clock rows. The ECO stage's balancing step, which pads the ungated leaf behind the trunk leaf buffer on every load but the port gate, met a tree in which the port gate hung below one of the builder's three first buffers. The buf_2 pad then drove all three across 340 um and added 0.345 ns to both the ungated and the port branch for 0.11 ns foretold: ungated +0.164 ns from its target (0.12 ns allowed), ``clk_core`` insertion 2.695 ns and skew 0.679 ns, 4 tree pins over 150 ps at the typical corner (worst 0.171 ns, and 0.256 ns at the slow corner, both at the pad's loads).

r121 counted a tree buffer that the port gate hangs below as the port gate's, and, where the port branch lacks as much as the ungated one, put one pad in front of the trunk leaf buffer for both: ungated +0.101 ns and ports +0.102 ns, both on the floor, and no typical-corner pin over 150 ps. The skew was still 0.602 ns: the clock pins of the two red frame banks, at 2.022 and 2.015 ns, were the domain's earliest sinks, 0.6 ns before the latest register (2.617 ns). The macro offset step had left them at offsets of 0.333 and 0.335 ns with no chain, since one cell at a clock pin moved 0.127 to 0.157 ns and took them under the band.

r122 let a macro delayed at its clock pin keep the chain that takes it under the band when none brings it inside, and the second pass add a capture chain on top. The red banks came to 0.306 and 0.296 ns with their clock pins 0.154 and 0.170 ns later, and the clock-tree script passed at the three corners in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner)
     - r120
     - r121
     - r122
   * - ``clk_core`` insertion / skew (ns)
     - 2.695 / 0.679
     - 2.617 / 0.602
     - 2.617 / 0.545
   * - ``scan_clk`` insertion / skew (ns)
     - 2.722 / 0.679
     - 2.644 / 0.602
     - 2.644 / 0.545
   * - Regions against the domain's mean (ns)
     - -0.101 to +0.164
     - -0.094 to +0.029
     - -0.096 to +0.060
   * - 1024x64 offsets (ns)
     - 0.287 to 0.337
     - 0.287 to 0.337
     - 0.287 to 0.324
   * - Typical-corner tree pins over 150 ps, worst (ps)
     - 4, 171
     - 0, 140
     - 0, 140

r122's DEF has SHA-256 eded65fa.... Global routing ends over the adjusted capacity by 832 tracks on 559 gcell edges, none short of tracks (593 on 471 on r111), and detailed routing is clean. The views step wrote the hand-off netlist with 42,158 instances of 56 masters and no fill cell, and ``make views-fill-bad`` fails on it with one ``sg13g2_fill_8`` put back.

Sign-off
--------

r123 ran ``make signoff SIGNOFF_FLAGS=--record`` at 0f66673 in the work tree on r122 (55 minutes): ``SIGNOFF FAIL coquina_sfmt_compact: 30 passed; failed: crossings``, with all fifteen own checks passing, and ``make release-slack`` failed at setup +0.075 ns against the row's +0.10 ns (hold +0.040 ns). The crossing check found the FIFO words reaching dispatch's new ``out_user`` register with no entry; the configuration's qualified crossing of the FIFO words now names it. The setup path ran from ``u_corner_turn.plane_index[0]`` to ``u_corner_turn.plane_data[1]`` through one-strength cells driving 52 to 152 fF, with slews of about 1 ns. The ECO stage had read it at +0.65 ns on the kit's nominal extraction; sign-off reads the slow corner with the capacitance times 1.12, and on a copy of the rules scaled so the layout tool read +0.025 ns on it, every other path of the block over +0.14 ns. The ECO stage now repairs setup alone to +0.14 ns on that copy before its hold repair on the nominal rules (r126: +0.027 to +0.153 ns with one resized cell and one buffer). The extra DRC rules had been started on r122's GDS beside r123 (r124) and were stopped by hand after 80 minutes, once the layout was to change; they gave no result.

r125 ran ``.ci/run`` in a clean clone of 2d0c401 with an empty ``HOME``: ``ci: 14 passed, 0 failed`` in 13.9 minutes, beside r123.

r126 is the layout with the setup repair (DEF SHA-256 8ca96cad...). The sign-off command's slack and electrical groups (``--only slack,electrical``) passed 42 of 42 and 19 of 19 with setup +0.145 ns and hold +0.040 ns, and the clock-tree script passed at the three corners with the clock figures of r122.

r127 ran ``make signoff SIGNOFF_FLAGS=--record`` at 35e010b in the work tree on r126 (44 minutes): ``SIGNOFF PASS coquina_sfmt_compact: 31 passed; not applicable: levels, faults, record``, all fifteen own checks, ``make release-power`` (19.503 mW) and ``make release-slack`` (+0.145 / +0.040 ns) passing. Standby against full load is 13.2% (1.476 / 11.180 mW), 42,152 cells are placed, the mutant draw caught 90% of all and 95% of control mutants (four survivors, each one of the specification's list of Verification limits), and coverage is 100% of lines and 99.7% of branches.

r128 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of adb7bb5 beside the lock, with an empty build (48 minutes). The clone rebuilt the same DEF (SHA-256 8ca96cad...) and gave ``SIGNOFF PASS coquina_sfmt_compact: 32 passed; not applicable: levels, faults``, with the record compared (19 of 19 items), all fifteen own checks, ``make release-power`` and ``make release-slack`` passing.

r129 ran the kit's extra DRC rules on r126's GDS in the work tree (``signoff run signoff/coquina_sfmt_compact_full_drc.toml --only drc --out build/drc_full``, 75 minutes beside r127 and r128): ``PASS drc 3 of 3 items passed``, ``ran 862 KLayout rules``, no marker, and each of the six parts of the extra deck ends with ``Number of DRC errors for maximum rule set: 0``. The command notes that the SRAM macros are black boxes to it and that density was not checked.

r130 ran ``make own-bad`` on r126 in the work tree: ``bad inputs: 24 passed, 0 failed``, the new case ``views-fill-bad`` among them. The regional rule's failing case puts fw 0.218 ns after its target (0.224 ns in shift mode) and also takes insertion to 2.755 ns (2.782 ns) and skew to 0.686 ns, over the limits, as on r111.

r131 ran ``.ci/run`` in a clean clone of adb7bb5 with an empty ``HOME``: ``ci: 14 passed, 0 failed`` in 11.8 minutes.

Not run: ``make release-2.1`` was not run again, since nothing that it builds changed (r117 stands, at d276fc6); the bench-latency scan_mode run stays left out, as before.
