r23 to r25: the stream-loss change in metal on release 1.0.1
=============================================================

r23 is the stream-loss change of release 1.1, made by ``flow/eco_stream_loss.tcl`` on the routed database of release 1.0.1 (the r21 layout). ``make eco-src`` applies ``eco/*.patch`` to a copy of the sources, ``make eco-synth`` synthesizes the patched copy, and the change's new module, ``stream_loss``, is mapped onto the spare cell types alone (``build/eco/mapped.v``, 18 flip-flops and 88 gates). The layout script puts each of these 106 cells on a spare of its type beside the sequencer's control, wires it, and routes what changed.

Sign-off
--------

``signoff run signoff/coquina_sfmt_eco.toml -j 8`` on the change's layout passed every check but the record, which has no row for the change until a run with ``--record`` writes one::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for coquina_sfmt_eco: run once with --record, and commit it
   SIGNOFF FAIL coquina_sfmt_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check holds the pins, their order, the outline and the base layers of release 1.0.1: no cell was added, removed or moved, fill included. Equivalence compares the change's netlist with the synthesis of the patched RTL, and rtl with the patched RTL itself, so the spares as wired do what ``eco/rtl.patch`` says. The bench, with ``eco/bench.patch``, ran its twelve runs on the patched RTL, its synthesis and the change's netlist. The views of ``views/eco`` were committed after this run started, so rebuilt had nothing to compare.

r24 ran the same configuration with ``--record`` on the same layout (DEF SHA-256 1f30418c...), after the hand-off views of ``views/eco`` were committed, and wrote the change's rows into ``runs/signoff.csv``::

   PASS  rebuilt      6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coquina_sfmt_eco: 31 passed; not applicable: levels, faults, record

r25 ran it at the release bars in the work tree (``signoff run signoff/coquina_sfmt_eco.toml --release``, commit 1e98369, 22 minutes)::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS coquina_sfmt_eco: 32 passed; not applicable: levels, faults

No clean clone has run ``make signoff`` with both configurations, which release 1.1 needs.

The kit's extra DRC rules ran on the change's GDS from ``signoff/coquina_sfmt_eco_full_drc.toml`` (``--only drc``, the same DEF, SHA-256 1f30418c...) in 125 minutes, the extra deck 6,955 s on one core, and found no marker under 862 rules (``Number of DRC errors for maximum rule set: 0``).

``make eco-own-checks`` passed its nine checks on the change's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.0.1)
     - r23 (change)
   * - Setup / hold slack (ns)
     - +1.369 / +0.036
     - +0.985 / +0.036
   * - Insertion / skew, ``clk_core`` (ns)
     - 2.531 / 0.398
     - 2.531 / 0.398
   * - Insertion / skew, ``clk_rx`` (ns)
     - 1.306 / 0.076
     - 1.307 / 0.073
   * - Insertion / skew, ``scan_clk`` in shift mode (ns)
     - 2.555 / 0.398
     - 2.555 / 0.398
   * - ``sh_clk`` window at slow (ns)
     - 0.526 to 0.645
     - 0.526 to 0.645
   * - Gated share of ``clk_core`` flops
     - 97.5% (9,358 of 9,594)
     - 97.4% (9,358 of 9,612)
   * - Standby against full load
     - 14.2%
     - 14.8% (1.956 against 13.214 mW)
   * - Strict antenna, worst ratio
     - 199.5
     - 199.5
   * - Scan chains
     - 6 x 1,371, 1,368, 618
     - 1,389, 5 x 1,371, 1,368, 618
   * - Power, whole block (mW)
     - 20.34
     - 20.44
   * - Cells used / added, removed, moved
     - n/a
     - 129 spare cells used (106 of the change, 21 repeaters and buffers on the taps, 2 clock leaf buffers); 0 / 0 / 0

The bench took 34.7 s of simulation against 40 s with the new run, coverage was 100% of 748 lines, and the mutants check caught 26 of 30 (86.7%, at least 85%) and 19 of 20 control mutants. The two mutants drawn in the change's logic were caught. The four survivors are the known ``port_shift``, FIFO synchronizer and ``column_phase`` mutants and a new draw, the enable of ``pix_map``'s run 2 gate held at 1 (``!packet_abort && take && !header && pixel_packet && !bad`` stuck at 1), on which no test was tried.

The worst setup path moved to the change: the timeout and the pending swap run 1.7 to 2.2 mm through two repeaters each into the loss logic and the blank cone in one cycle. The spare cells now in use draw 0.094 mW in standby, because the new flip-flops sit on ungated leaves, which leaves 0.2 points of the 15% limit.

Connections
-----------

The script finds every tap by its function in the released layout and stops if one is not as the change plan gives it::

   eco: 106 cells of the change on spare cells
   eco: 2 flip-flops on clknet_leaf_25__00691_
   eco: 8 count flip-flops on a leaf of clknet_12_4__f__00691_ through spare_g00_buf_2_0
   eco: 8 timeout flip-flops on a leaf of clknet_12_4__f__00691_ through spare_g02_buf_2_0
   eco: 18 flip-flops stitched after u_scan_seq.correct_on$_DFF_PP0_
   eco: swap_pending reaches 1788 um, repeated in spare_g13, spare_g02, longest stage 1007 um
   eco: settings_load reaches 1740 um, repeated in spare_g13, spare_g03, longest stage 1027 um
   eco: 21 repeaters
   eco: 214 nets touched, 68 of them rerouted for a lost pin, 106 new

- Clocks. ``stream_lost`` and ``frame_seen`` take the ungated leaf of ``correct_on``, which their result steers. The count and the timeout each take a new leaf, a spare ``buf_2`` on the net that feeds that leaf's buffer. A first cut hung the timeout's buffer on a leaf and put the other flip-flops on a weak ``buf_2`` leaf 280 um away: the clock-tree script then failed on 0.635 ns of skew and 2.695 ns of insertion, with a 0.19 ns edge at the slow corner. With the leaves of their own, insertion is 2.585 ns and skew 0.401 ns.
- Resets, scan enables. Each flip-flop takes the nearest core-reset net and ``scan_en`` net with a free pin under the fanout limit of 8. The reset nets are those whose buffers lead back to the reset of ``correct_on``.
- Scan. The 18 flip-flops form one run between ``correct_on`` and the flip-flop that it fed, so chain 0 grows from 1,371 to 1,389 flops and still ends on its status flag.
- Long taps. The nine taps from the configuration unit and the mapper (``timeout`` data, its load enable and ``swap_pending``) run 1.6 to 2.2 mm. Each passes two inverting spares (an inverter, or a NAND or NOR with its inputs joined) in the two groups on its way that make the longest stage shortest. Without them the sign-off command's electrical check failed on 354.5 fF at ``swap_pending`` and 335.4 fF at the load enable against 300 fF. ``display_boundary`` would have had 12 loads, so it drives the change through a spare buffer.

Masks from Metal4 up
--------------------

The change must leave every mask from Metal4 up as released. ``signoff/coquina_sfmt_eco_masks.toml`` holds the layers in its frozen table and is run with ``--only frozen``. Three attempts missed it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result (changes on Metal4, Via4, Metal5, TopVia1, TopMetal1)
   * - 1. Every touched net loses its wires and is routed again
     - 99, 49, 50, 2, 2
   * - 2. Only nets that lost a pin lose their wires; the session's global route keeps to Metal2 and Metal3
     - 101, 46, 46, 0, 0 (100, 51, 51, 0, 0 with the clock leaves above)
   * - 3. In a session from the edited DEF, every untouched net held as special wires, the touched nets routed with Metal3 as the top layer, the result to be spliced back
     - The router stopped: ``[ERROR DRT-0073] No access point for u_scan_seq.pending_width\[0\]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1). 99 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.``

In attempts 1 and 2 the detailed router takes new wires up to Metal5 whatever layers the global route gives them, and moves neighbouring wires to make way. A top routing layer of Metal3 on the routed database routes anew every net with wire above it (``[WARNING DRT-9675] 10425 nets have wire above the top routing layer and are routed anew``, 10,440 Metal4 changes), so it cannot hold the masks. In attempt 3 nothing may move, and 99 pins of the change, among them the spares' outputs and pins of nets that gained a load, have no way in past the held wires of their neighbours. The best figure is attempt 2: TopVia1 and TopMetal1 (and TopMetal2, on which nothing is drawn) are unchanged, and Metal4, Via4 and Metal5 change at 100, 51 and 51 places. The first places that the check lists are on the change's new nets, the tapped nets (``display_boundary``, the load enable) and the clock nets that it loads. The full list was not analysed. The target stayed open after these three; a fourth attempt met it (record of r26 and r27).
