r58 to r65: the clock-path slew at the typical corner
=====================================================

On the release 2.0 layout r48 five pins inside the ``clk_core`` tree had a slew of 162 to 205 ps at the typical corner, over the 150 ps of the specification, and the item stood in ``signoff/pending``. These runs looked for its cause and closed it. Every run is the flow at eight threads from the commit after 361b3c1 with the change named, in a work tree of its own. The clock figures of r58 to r65 come from ``scripts/clock_tree_report.tcl`` run by the layout tool on the run's DEF (own extraction with the LEF's cut resistances, 5% OCV), slow corner unless named; ``make clock-tree`` runs the same script in OpenROAD, whose figures on the same DEF differ by up to 0.05 ns (r65 against r66 below). ECO slack is the ECO stage's own report.

Cause
-----

The five pins sat on four tree nets below leaf gates of the configuration registers (``g_gamma[0]``, ``g_staging[13]``, ``g_staging[15]``, ``g_map[8]``). Each gate stands north of the frame bank ``u_bank_1r`` with some of its registers south of it, in the channel between the two rows of frame banks. The bank blocks Metal1 to Metal4, and the router took these nets round its west end on Metal4 and Metal5: 1,260 to 1,880 um of wire for a half perimeter of 435 to 713 um. 32 tree nets of r48 had more than 200 um of such detour.

Two faults in the flow had hidden them:

- The platform's RC settings set Via1 to Via4 to 2 ohms in the database, where the technology LEF and the sign-off extraction have 20 ohms. On the flow's extraction (the hand-off SPEF of r48) the worst pin read 156 ps at the typical corner; on the sign-off command's parasitics, and on the own check's extraction from the DEF with the LEF, it read 205 ps.
- The ECO stage's clock sizing, meant for routed wires, read slews before the session's first update on extracted wires, that is on the router's estimate. A 1,000 um tree net read 125 ps there and 182 ps extracted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - r58
     - the tree builder's own gate cloning (``-clone_clock_gates``), with and without the flag that keeps the root multiplexers single
     - no copy made: with the flag the builder warns that cloning has no effect (the layout of r48 byte for byte), without it the builder copies no gate (188 clock gates, the same latencies)
   * - r59
     - a greatest length for the router on the 624 clock nets with a half perimeter over 200 um (1.3 times it, plus 50 um)
     - the longest detour unchanged (1,875 um); 25 nets still over 200 um of detour
   * - r60
     - each leaf gate with registers beyond a macro that spans both gets a copy among them, after global placement (57 copies, 852 registers); the LEF's cut resistances in the ECO stage; the ECO's clock sizing on extracted wires; tree nets behind ``inv_16`` or ``buf_16`` over 0.15 ns routed at twice the width and spacing
     - no detour over 246 um; typical slew 132 ps worst (the one wide net, a 1,000 um trunk net of the fw region, from 160 ps); but ``clk_core`` insertion 2.685 ns (skew 0.454 ns), since the configuration region's tree now reached across the bank and the builder balanced the other regions to it (means 0.09 ns later than r48), and the frame bank ``u_bank_1g`` at an offset of 0.247 ns, under 0.25 ns, though the tree stage had estimated 0.273 ns
   * - r61
     - as r60, and a second look at the 1024x64 offset on routed wires in the ECO stage (``flow/macro_offset_eco.tcl``): a macro under 0.27 ns moves its clock pin within its own subtree
     - offsets 0.265 to 0.363 ns, every ``clk_core`` check passes; ``scan_clk`` in shift mode reaches 2.710 ns, over 2.7 ns
   * - r62
     - as r61, and the drivers on the way to sinks later than 2.62 ns one size larger (56 cells in four passes)
     - worse: 2.702 ns; the larger first cells loaded two gates, whose outputs reached 0.323 ns
   * - r63
     - as r61, and each leaf later than 2.64 ns takes its driver's input from an earlier net of its subtree: 43 leaves, then 23 with one leaf a net
     - worse: 2.845 ns and a skew of 0.629 ns (five leaves on one net, 0.236 ns), then 2.741 ns with two offsets under 0.25 ns and setup at -0.079 ns in the ECO
   * - r64
     - as r61, and the 40 upper nets that the builder rules at double spacing also at double width
     - worse: 2.699 ns, ``scan_clk`` 2.724 ns
   * - r65
     - no gate copies; the rest of r61 (LEF cut resistances, sizing on extracted wires, the wide rule, the offset on routed wires). The ECO stage sized five tree drivers up, routed the five detoured nets wide (0.167 to 0.231 ns before) and moved the clock pin of ``u_bank_0r`` (0.269 ns routed). DEF SHA-256 b9cdffed...
     - every clock-tree check passes in both modes at every corner: ``clk_core`` 2.639 / 0.485 ns, ``scan_clk`` 2.664 / 0.485 ns, ``clk_rx`` 1.133 / 0.039 ns; typical slew 127 ps worst, none over 150 ps (30 pins over 150 ps at the slow corner, worst 169 ps, where the specification sets no limit); offsets 0.289 to 0.377 ns; ECO slack +0.224 / +0.061 ns

r66: the sign-off of r65
------------------------

r66 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at commit a493a91 on the r65 layout (DEF SHA-256 b9cdffed...), 37 minutes in all. The sign-off command gave::

   PASS  slack        42 of 42 items passed, 195 s
   PASS  clocks       13 of 13 items passed, 408 s
   PASS  routing      6 of 6 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  lvs          11 of 11 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 1488 s
   SIGNOFF PASS coquina_sfmt_120: 31 passed; not applicable: levels, faults, record

with setup +0.170 ns, hold +0.028 ns (r48: +0.169 and +0.040 ns), 23.12 mW and 30,973 cells after synthesis, and its figures became ``runs/signoff.csv``. All thirteen own checks passed (``own checks: 13 passed, 0 failed``). The clock-tree script, in OpenROAD::

   clk_core   all          9621   2.100   2.459   2.591   insertion 2.591 (limit 2.7), skew 0.492 (limit 0.6)
   scan_clk   both        10239   2.124   2.483   2.616   insertion 2.616 (limit 2.7), skew 0.492 (limit 0.6)
   clk_rx     all           618   1.085   1.104   1.126   insertion 1.126 (limit 2.7), skew 0.041 (limit 0.6)
   clock-path slew at 18411 pins: worst 0.127 ns at clkbuf_3_0_0__00758_/A, 0 over 0.150 ns   (typical)
   clock tree (typ): PASS

The 1024x64 offsets are 0.287 to 0.374 ns; the frame bank whose pin the ECO stage moved reads 0.328 ns (0.268 ns in r48). At the slow corner, where the specification sets no limit on inner pins, 25 pins exceed 150 ps, the worst at 166 ps (28 pins and 229 ps in r48). Standby is 13.2% of full load (1.949 against 14.779 mW), the ``port_*`` outputs change 0.529 to 0.639 ns after the fall of ``sh_clk`` at the slow corner, utilization is 54.06%, the strict antenna ratio 198.7 at worst, and 97.4% of the ``clk_core`` flops sit behind the regional gates. The hold slack fell by 0.012 ns against r48; the ECO stage, which now extracts with the LEF's cut resistances, read +0.048 ns.

r67: release run
----------------

r67 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 22092ed beside the locked limits, with an empty build, 41 minutes with an extra DRC run beside it. It rebuilt the r65 layout byte for byte (DEF SHA-256 b9cdffed...)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS coquina_sfmt_120: 32 passed; not applicable: levels, faults
   own checks: 13 passed, 0 failed

r68: the kit's extra DRC rules
------------------------------

r68 ran ``signoff/coquina_sfmt_120_full_drc.toml`` with ``--only drc -j 2`` on a copy of r65's GDS and DEF (DEF SHA-256 b9cdffed..., the layout of r66 and r67), beside r66 and r67: no marker under 862 rules, 8,759 s in all, 8,097 s of them for the extra deck on one core (6,484 s on r48)::

   PASS  drc          3 of 3 items passed, 8759 s
   Number of DRC errors for maximum rule set: 0

``.ci/run`` then passed in a clean clone of commit 0fcdb7c with an empty ``HOME`` and no other environment than the tool paths (``ci: 13 passed, 0 failed``, 10.5 minutes).
