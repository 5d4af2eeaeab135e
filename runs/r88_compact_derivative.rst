r88 to r108: the compact derivative
===================================

Release 3.0 must fit a slot of at most 2,750 by 1,720 um (die) with every target of the 120 MHz grade and every release row of release 2.1. The chosen die is 2,749.92 by 1,719.90 um (4.730 mm2), with a core of 2,729.76 by 1,697.22 um. Region figures come from ``scripts/region_budget.py``, clock figures from ``make clock-tree`` (own extraction of the routed DEF at nominal RC, slow corner unless named) or, before routing, from the timer's estimate after the tree, and power from ``make power-ratio``. Every run is the whole flow from synthesis at eight threads unless named; r100 to r103 ran at four threads in a work tree of their own, and r104 rebuilt r103 at eight threads with the same DEF figures.

Budget and floorplan (r88 to r93)
---------------------------------

r88 rebuilt the placement of release 2.1 (6ffd0f6) for the budget by region and unit that the specification's Region budget gives: the north band held 0.615 mm2 (35.1%), of which 0.135 mm2 was the configuration unit, and channel C 0.169 mm2 (46.6%).

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Run
     - Floorplan
     - Band
     - Corridor
     - Channel C
     - Packet area
   * - r89
     - Configuration unit fenced into the corridor and the band's west end, gain table in the band's west end
     - 44.7%
     - 32.7%
     - 55.6%
     - 40.3%
   * - r90
     - No fence, gain table in the band's north-east corner, placement density 0.62
     - 46.5%
     - 30.2%
     - 56.5%
     - 37.1%
   * - r91
     - As r90 at placement density 0.58
     - 46.5%
     - 37.4%
     - 49.0%
     - 38.4%

The fence of r89 placed its members evenly over the whole region, and the lanes left the band: lane 1 put 153 of its registers in the packet area and lanes 0 and 2 most of theirs in channel C. A fence of the configuration unit over the corridor and the packet area filled the band to 57.4%, and one of the corner turn over channel C (r93) spread its registers thinly over the channel and left -7.65 ns of slack after placement. Fences were given up. Without them the configuration unit goes to the corridor and the packet area by itself (r90), the window buffer takes the band's west and middle, and the lanes the east beside the corner turn, so the gain table moved to the band's north-east corner. At 0.62 the configuration unit spilled into channel C's west end (56.5%); 0.58 spreads it (r91), with no setup miss after placement.

Clock plans (r92 to r97)
------------------------

The builder's own tree from the placed taps, as in release 2.1, gave every region a mean of 2.67 to 2.68 ns and a latest register at 2.74 ns after the tree on r91 (r92), against 2.349 ns after the tree in r88's flow. The cor region fills the band from edge to edge, and its subtree ran 15 to 16 levels below the gate against 11 to 13 in r82.

The trunk was then placed and held before the builder (r93, r94). Held nets with free trunk nets let the builder pad the trunk itself (a buf_2 and a buf_4 between two trunk buffers, 0.36 ns); held nets left every branch apart and called for the balancing step. In r94 the cor gate stood in channel C with three held heads (band, channel C, south strip) and the trunk ran five buffers deep to the pb gate. After the tree the latest register was at 2.56 ns, but routed the domain reached 2.764 ns with 0.713 ns of skew, pb 0.132 ns and the ungated leaf 0.143 ns before the mean, a frame bank's offset at 0.413 ns and 0.241 ns of clock slew at the typical corner. Its latest registers were the corner turn's, whose slot gates clocked registers on both sides of row F1. The first tree of the new outline (r94's tree, before routing) drew 11.762 mW of standard cells at full load and 1.586 mW in standby, 13.5%, with 0.741 mW in the ``clk_core`` trunk.

r95 moved the corner turn's stage registers into channel C after global placement (277 cells), which brought channel C to 53.8% after placement; routed before the ECO stage the domain still reached 2.813 ns. r96 compared the builder's slew aim after the tree: the cor subtree's mean arrival was 2.534 ns at 70 ps, 2.331 ns at 80 ps and 2.300 ns at 90 ps. r97 (90 ps, cor tap at the band's foot, one tree) gave 2.533 ns and 0.578 ns routed, with pb 0.139 ns after and the ungated leaf 0.182 ns before the mean, a frame bank at 0.246 ns and seven tree pins over 150 ps at the typical corner (worst 0.204 ns).

ECO steps and sign-off of the third plan (r98, r99)
---------------------------------------------------

Plane buffers came out 0.41 to 0.43 ns ahead of their capture flops on routed wires, and one buffer in front of the pin, whatever its size, left 0.22 to 0.26 ns, under the ECO's band. The stage stopped there, so it now tries a buffer fed from higher up the pin's branch and reports a pin that it cannot bring into the band. The clk_core reset synchronizer placed at the rst_core_n pin (its recovery path had 0.082 ns) and a first balancing step on routed wires each moved the tree by 0.1 to 0.2 ns; r98 ended at 2.593 ns and 0.638 ns with both taken out again.

r99 (``make signoff SIGNOFF_FLAGS=--record`` at 15e21fc, 42 minutes) gave ``SIGNOFF PASS coquina_sfmt_compact: 31 passed; not applicable: levels, faults, record``, with 19.50 mW, setup +0.017 ns and hold +0.038 ns, 41,947 placed cells and 962,855 um2 of cells. Thirteen of the fifteen own checks passed, standby at 12.4% (1.389 against 11.179 mW) among them. The clock-tree check failed on 0.638 ns of skew, two regions and a frame bank at 0.246 ns, and the release rows failed on the skew and on setup (+0.017 against +0.10 ns).

Shorter trunk (r100 to r105)
----------------------------

In r99 pb was five trunk buffers deep and the latest branch once routed. r100 drove the pb gate from the V2 buffer and V2 from the V1 buffer, so that every gate is two or three buffers from the root: 2.643 ns, 0.527 ns, every region within 0.12 ns, and two offsets under 0.25 ns (0.232 and 0.245 ns). The root buffer drove V1 and the ungated leaf's buffer directly, with 0.212 and 0.221 ns of slew at their inputs at the typical corner. A buffer of its own for the ungated leaf (r101) moved the whole tree (the ungated leaf 0.216 ns before the mean, 0.669 ns of skew) and was taken out. The trunk's nets were signal nets, which the ECO's clock steps skip; marked as clock nets (r102) they gave 2.561 ns and 0.538 ns with the ungated leaf 0.131 ns before the mean. The balancing step on routed wires for a branch more than 0.1 ns early then added one buffer in front of the ungated leaf (r103).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure (routed, own check)
     - r94
     - r97
     - r99
     - r100
     - r103 and r104
   * - ``clk_core`` insertion (ns)
     - 2.764
     - 2.533
     - 2.593
     - 2.643
     - 2.573
   * - ``clk_core`` skew (ns)
     - 0.713
     - 0.578
     - 0.638
     - 0.527
     - 0.550
   * - Regions outside 0.12 ns
     - pb, ungated
     - pb, ungated
     - pb, ungated
     - none
     - none
   * - 1024x64 offsets outside 0.25 to 0.4 ns
     - 0.413
     - 0.246
     - 0.246
     - 0.232, 0.245
     - 0.246, 0.218
   * - Tree pins over 150 ps, typical corner
     - 4
     - 7
     - 7
     - 11
     - 8

r103's offsets sit either side of the ECO's band: one frame bank at 0.257 ns on the stage's own timing with no net of its subtree in the band, and one at 0.420 ns that a buffer takes to 0.269 ns. A band up to 0.43 ns (r103 with ``offset_high`` raised) left two frame banks at 0.415 and 0.419 ns, over the ceiling, and was not kept. r104 is r103 rebuilt in the work tree at eight threads (DEF b9c30e7a...), with the same figures. r105 (``make signoff SIGNOFF_FLAGS=--record`` at 8ca70b3, 41 minutes) gave ``SIGNOFF PASS coquina_sfmt_compact: 31 passed; not applicable: levels, faults, record``:

::

  power_mw 19.669   setup_slack_ns 0.173277   hold_slack_ns 0.043495   ir_drop_pct 0.043
  placed_cells 42612   cell_area_um2 967322   die 2749.92 x 1719.90 um   mutants 86.7% / 90%
  standby 1.506 mW against full load 11.347 mW: 13.3% (limit 15%)
  utilization: PASS, 67.52% within 65.3 to 70.3% around the starting 66.3%
  clock tree (slow): FAIL, u_frame_store.u_bank_0b.u_macro clock offset 0.246 ns under 0.25 ns
  clock tree (slow): FAIL, u_frame_store.u_bank_0r.u_macro clock offset 0.218 ns under 0.25 ns
  clock tree (typ): FAIL, 8 clock-path pins over 150 ps at the typical corner
  own checks: 13 passed, 2 failed

``make release-clock`` failed in r105 only because ``make clock-tree`` stopped after functional mode; with both modes run (733c745) it passes on the same layout with 2.573 / 0.550 ns (``clk_core``) and 2.597 / 0.550 ns (``scan_clk`` in shift mode), every region within 0.12 ns in both modes (pb +0.074 ns at worst) and ``clk_rx`` at 1.164 / 0.041 ns. The slow-corner tree slew, recorded only, is 237 ps at worst with 300 pins over 150 ps (168 ps and 59 pins in r82).

The clock-tree row is missed after three clock plans: the builder's own tree from placed taps (r92), a held trunk with cor heads (r94, r95) and the held trunk two or three buffers deep with the corner turn's stages in channel C and a 90 ps aim (r97 to r104). 

The layout that lands (r106 to r108)
------------------------------------

CI failed the floorplan check on r104: the placer had rounded the gain table's place, which the macro script put exactly at the core's north-east corner less its halo, and its halo ended 0.26 um outside the core (``FAIL u_gain_table.u_memory.u_macro with its 20 um halo leaves the core``). The table now stands one site and one row further in (633da53). That changed the placement, and the tree with it (r106, DEF 89e7c11f...):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r104 / r105
     - r106 / r107
   * - ``clk_core`` insertion / skew (ns)
     - 2.573 / 0.550
     - 2.613 / 0.604
   * - ``scan_clk`` insertion / skew in shift mode (ns)
     - 2.597 / 0.550
     - 2.639 / 0.604
   * - Regions outside 0.12 ns
     - none
     - pb +0.124, cfg -0.141 ns
   * - 1024x64 offsets outside 0.25 to 0.4 ns
     - 0.246, 0.218 ns (frame banks)
     - 0.196, 0.212 ns (plane buffers)
   * - Tree pins over 150 ps, typical corner
     - 8, worst 188 ps
     - 13, worst 274 ps
   * - Setup / hold at sign-off (ns)
     - +0.173 / +0.043
     - +0.062 / +0.032
   * - Power, standby
     - 19.67 mW, 13.3%
     - 19.23 mW, 12.6%
   * - Band / channel C after placement
     - 45.1% / 53.8%
     - 45.9% / 49.9%

r107 (``make signoff SIGNOFF_FLAGS=--record`` at 633da53, 35 minutes) gave ``SIGNOFF PASS coquina_sfmt_compact: 31 passed; not applicable: levels, faults, record``, with 42,669 placed cells, 0.968 mm2 of cells and IR drop of 0.028%. Thirteen of the fifteen own checks passed; they failed on ``make clock-tree`` and ``make release-clock`` (``clk_core skew 0.604 ns over 0.55 ns``), and ``make release-slack`` on setup (``setup_slack_ns 0.062 under 0.1``), on the read of a plane buffer whose clock leads its capture flops by only 0.196 ns. r108 ran ``.ci/run`` in a clean clone of 633da53 with an empty ``HOME``: ``ci: 14 passed, 0 failed`` in 9.5 minutes.

The clock rows are missed after three clock plans: the builder's own tree from placed taps (r92), a held trunk with cor heads (r94, r95) and the held trunk two or three buffers deep with the corner turn's stages in channel C and a 90 ps aim (r97 to r106). r104 came closest, and r106 shows that a move of one site of the gain table moved the routed branches by up to 0.2 ns. The misses stand in ``signoff/pending`` with the figures of r106 and r104, no release was cut, and the kit's extra DRC rules were not run. Not run either: a clean-clone ``make signoff SIGNOFF_FLAGS=--release``, since the release bar allows no open item, and ``make release-2.1``, whose floorplan alone was built for the frozen check.
