r18, r19: the closed layout and release 1.0
===========================================

r18 is the layout of ``make final`` at eight threads on commit a66e872, which holds the port gate (r15), shared tie cells, the hold margin and ``scan_clk`` balance of r14, the clock buffer list and the ECO's hold option (r17), the diodes at the input pins, and the fill cells put back after the ECO. The whole sign-off ran on it in the work tree with ``--record``, and ``make own-checks`` beside it. r19 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 597f291, which rebuilt that layout from synthesis.

A first run of ``--release`` on the layout before the fill fix failed DRC on 1,626 NW.b markers, and the extra rules added 98 pSD.b markers on the same layout. Each marker lay in a gap of one or two sites between two cells. The routed repair of the ECO had taken the fill cells out around its new cells and left their return to the caller, which the ECO script now does at the end of each pass. A combined ``--release --record`` is refused by the sign-off command, so the record was written in r18 and the release bars were judged in r19. In r18 the check rebuilt failed, because the committed timing models still gave the area of the layout without fill. The views were renewed from the r18 layout in f8a49c7, after which ``--only rebuilt`` passed 6 of 6.

The sign-off command ended r18 with::

   SIGNOFF FAIL coquina_sfmt (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   PASS  drc          ran 590 KLayout rules
   PASS  lvs          compared 668217 instances, 41330 nets and 119 ports
   PASS  ir           drop/VDD 0.03575 % (at most 3), drop/VSS 0.0285 %
   PASS  mutants      all 90 % (27 of 30), control 95 % (19 of 20)
   PASS  coverage     lines 100 % (728 of 728), branches 100 % (314 of 314)

and the own checks with ``own checks: 11 passed, 0 failed``.

.. list-table:: Worst paths of r18, from the sign-off command's slack check
   :header-rows: 1
   :widths: 12 18 12 58

   * - Mode
     - Corner
     - Slack (ns)
     - Path
   * - func
     - slow, setup
     - +1.276
     - ``g_lane[0].u_lane.gain_4[6]`` to ``column_high_5[27]``
   * - func
     - slow, hold
     - +0.141
     - ``u_pix_map.g_run[5].slot_word[11]`` to ``u_frame_store.u_bank_1r.u_macro/A_DIN[59]``
   * - func
     - typical, setup
     - +3.264
     - ``rst_core_n`` to its input diode
   * - func
     - typical, hold
     - +0.094
     - ``u_gain_table.memory_wdata[24]`` to the gain table's ``A_DIN[24]``
   * - func
     - fast, setup
     - +3.744
     - ``scan_in[1]`` to ``column_high_5[23]/SCD``
   * - func
     - fast, hold
     - +0.037
     - ``u_pkt_dispatch.out_word[17]`` to ``u_pix_map.g_run[0].slot_word[0]/SCD``
   * - shift
     - slow, setup
     - +27.403
     - ``scan_in[1]`` to ``column_high_5[23]/SCD``
   * - shift
     - slow, hold
     - +0.141
     - as in func
   * - shift
     - typical, setup / hold
     - +28.251 / +0.093
     - as at slow / as in func
   * - shift
     - fast, setup / hold
     - +28.734 / +0.037
     - as at slow / as in func

Clock tree, slow corner::

   clk_core   all   9603   2.073   2.322   2.431   insertion 2.431 (limit 2.7), skew 0.358 (limit 0.6)
   clk_rx     all    618   1.166   1.231   1.258   insertion 1.258 (limit 2.7), skew 0.092 (limit 0.6)
   clock-path slew at 16775 pins: worst 0.120 ns (typical), 0 over 0.150 ns

Output window::

   window (slow): outputs change from 0.508 to 0.663 ns after sh_clk's fall, allowed 0 to 1.2
   window (typ): outputs change from 0.338 to 0.415 ns after sh_clk's fall, allowed 0 to 1.2
   window (fast): outputs change from 0.229 to 0.290 ns after sh_clk's fall, allowed 0 to 1.2

Power by class at the typical corner (mW)::

   class                                  standby   full load
   clock root and trunk                     0.926       0.926
   regional and leaf gates                  0.040       0.105
   clock cells behind the gates             0.136       3.443
   clock cells feeding only port stages     0.031       0.031
   port stages and sh_clk divider           0.177       0.241
   packet-path registers                    0.177       0.564
   other registers                          0.170       5.910
   combinational and repair cells           0.071       1.754
   leakage                                  0.012       0.013
   standby 1.742 mW against full load 12.987 mW: 13.4% (limit 15%)

Antennas and the timing models::

   input ports with an antenna diode: 54 of 54
   input port     10 reported, 0 over limit, worst metal 143.0 (scan_in[3])
   clock         418 reported, 0 over limit, worst metal 176.8
   other signal 3154 reported, 0 over limit, worst metal 199.4
   model check (slow), (typ), (fast): PASS, every figure within 20 ps (worst 4 ps, test ports at typical)

.. list-table:: Against the first whole sign-off
   :header-rows: 1

   * - Figure
     - r12
     - r18
   * - Setup / hold slack (ns)
     - +0.670 / +0.060
     - +1.276 / +0.037
   * - clk_core insertion / skew (ns)
     - 2.505 / 0.406
     - 2.431 / 0.358
   * - Standby against full load
     - 15.4%
     - 13.4%
   * - Placed cells
     - 43,325
     - 40,784
   * - Tie cells / hold cells
     - 1,878 / 1,078
     - 308 / 802
   * - Wire length (m)
     - 3.391
     - 3.265
   * - Sign-off clock skew over scan_clk (ns)
     - 0.78
     - 0.257

By ``make cell-classes``, the hold cells are 730 from the repair after the tree, 51 from global route and 21 from the shift-mode ECO, beside 54 input diodes, 5 delay buffers on ``scan_clk``'s arm into the ``clk_rx`` root, 161 port output stage cells and 3,087 clock tree cells. The flow's margin is just under zero, so these mend ends that miss hold on the builder's estimate. In r14, 339 of the hold cells guarded the SRAM data inputs, whose hold time at the fast corner is 0.39 ns, because the macros are clocked with the registers that feed them. They were not counted again here.

r19
---

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the release commit 597f291, from synthesis to GDS and the views, then the sign-off command and the own checks. It rebuilt the r18 layout exactly: the DEF, the netlist and the SPEF files are byte for byte equal, and the GDS differs only in the time stamp of its header. The sign-off command ended::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS coquina_sfmt: 30 passed; not applicable: lock, frozen, levels, faults

Lock had nothing to judge in the clone, which holds no locked limits beside it; it passed in r18. The record check compared every figure with those that r18 wrote, and the bench took 21.8 s of simulation against 40 s. The own checks gave ``own checks: 11 passed, 0 failed``, with the same figures as in r18 (insertion 2.431 ns, window 0.508 to 0.663 ns at slow, standby 13.4% of full load).

r20
---

After the release, the bench gained the tests tried on the surviving mutants and the CI its tool check. ``signoff run --release`` ran in the work tree at commit 2c44ed6 on the r18 layout::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS coquina_sfmt: 31 passed; not applicable: frozen, levels, faults

Lock passed there. The bench took 21.1 s, and the mutants were 27 of 30 and 19 of 20 as before. ``make ci`` passed in a clean clone of 5038333 with an empty ``HOME`` (``ci: 7 passed, 0 failed``).

Extra DRC rules
---------------

The kit's extra rules ran on their own, from ``signoff/coquina_sfmt_full_drc.toml`` with ``--only drc``, in a run folder outside the work tree. On the layout of the first release attempt, before the fill fix, the run took 46 minutes and failed on two rules::

   fail rule/NW.b: 1626 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
   fail rule/pSD.b: 98 of 'Min. pSD space or notch ... = 0.31' at (2120.45, 878.06) ...

NW.b comes from the main rules. Both lay in gaps of one or two sites that the ECO had left without fill, for example between ``clkbuf_leaf_5__00713_`` ending at x 2120.16 um and ``rebuffer3463`` starting at 2120.64 um. The same run on the closed layout, whose DEF is that of r18 and r19 with 627,424 fill cells, started at 21:29. It had not finished three hours later, when this record was written, so the extra rules are not judged on the closed layout. Its run folder is kept outside the work tree, and the run dies with the session. The main rules pass on it in r18 and r19.
