r21, r22: spare cells, larger fill and release 1.0.1
===================================================

r21 is the layout of ``make final`` at eight threads on commit 984f982. Against r18 it adds 19 groups of spare cells after global placement, fills with the kit's 8-, 4-, 2- and 1-site fill cells from one setting (``flow/fill.mk``, read by the flow's fill step and by the ECO stage), and takes ``scan_clk`` straight from its pin into the ``clk_core`` root multiplexer, with the input buffer, now a ``buf_8``, on the ``clk_rx`` arm alone. The RTL is that of release 1.0. The whole sign-off ran on it in the work tree with ``--record`` and ``make own-checks`` beside it. r22 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 232f910, which rebuilt that layout from synthesis.

During r21's own checks the views target rebuilt the layout from the tree stage on, because the tree stage's list of inputs had just changed (the builder's limits now have a stamp of their own). The rebuilt DEF is byte for byte that of r21 (SHA-256 070ff884...), as is r22's.

The sign-off command ended r21 with::

   PASS  drc          ran 590 KLayout rules
   PASS  lvs          11 of 11 items passed
   PASS  ir           drop/VDD 0.032667 % (at most 3), drop/VSS 0.026667 %
   PASS  mutants      all 90 % (27 of 30), control 95 % (19 of 20)
   PASS  coverage     lines 100 % (728 of 728), branches 100 % (314 of 314)
   SIGNOFF PASS coquina_sfmt: 30 passed; not applicable: frozen, levels, faults, record

Fill
----

The flow filled every gap with ``sg13g2_fill_1`` and ``sg13g2_fill_2``, so the r18 layout held about 627,000 fill instances (668,217 components in its DEF). With the wider cells first, r21 holds 174,779 (147,216 of 8 sites, 8,485 of 4, 9,005 of 2 and 10,073 of 1) in 216,038 components. The fill cells are plain fill. Decap cells stay out, since they break M1.b beside some cells.

.. list-table:: Run times of the decks in the whole sign-off (``-j 8``, other checks running beside them)
   :header-rows: 1

   * - Deck
     - r18
     - r21
   * - Main DRC rules (s)
     - 1,450
     - 1,382
   * - LVS (s)
     - 1,185
     - 1,394

The deck times hardly follow the fill count, because both decks run flat and spend most of their time on the wires and the macros. LVS took longer in r21 while the sign-off command's other checks were loaded beside it.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement. Its groups of 24 cells (four ``sdfrbpq_1``, four ``nand2_1``, five ``nor2_1``, three ``inv_1``, three ``mux2_1``, one ``xor2_1``, three ``a21oi_1`` and one ``buf_2``) stand six around the scan sequencer's refresh and blanking control, four around the configuration registers and nine at a pitch of 1,000 by 560 um from the south strip up::

   spare cells: u_scan_seq anchor at 1281 333 (median of 60 cells)
   spare cells: u_cfg_regs anchor at 451 1534 (median of 2026 cells)
   spare cells: 19 groups, 456 cells and 152 tie cells

A first placement around the centroid of all the sequencer's cells put the six groups beside its window buffer, 1.3 mm from every signal that the expected change connects to (found by the review of that change). They now stand around the median place of the sequencer's registers outside the window buffer.

The checks treat the spares as follows:

- Equivalence (sign-off equiv and rtl, and the flow's equivalence of the placed netlist) passed with the spares in the netlist. Their outputs reach nothing, so they are not among the compared points.
- LVS passed. The layout and the netlist written from the same database both hold them.
- The gated-share script and the clock-tree script leave out the 76 flip-flops whose clock is a spare tie net and print the count (``spare flops with their clock tied off, not counted: 76``). The clk_core share is unchanged at 97.5% (9,358 of 9,594).
- The power script gives them a class of their own: ``spare cells and their ties  608 cells  0.000 mW`` of dynamic power in both activities, their leakage counted with all cells.
- The placement check after detailed placement lets pass only findings that name spare pins alone (``check_setup: 76 spare cell pins, Warning: There are 76 unclocked register/latch pins.``).
- The scan-chain trace finds no spare on a chain and counts them apart.
- ``make spare-fit`` maps a sketch of the expected stream-loss change onto the spare types (18 flip-flops, 94 gates) and finds it fits on the 144 spare cells beside the sequencer's control. With a 16-bit count it fails (``make spare-fit-bad``).

scan_clk insertion
------------------

In r18 the port's ``buf_1`` drove ``scan_clk`` to the ``clk_core`` multiplexer and along 1.4 mm to the ``clk_rx`` multiplexer, and its 0.3 ns edge put ``scan_clk`` 0.42 ns behind ``clk_core`` at the ``clk_core`` registers. The sign-off command measured 2.71 ns of mean latency at the port registers, and the clock-tree script, now run in shift mode as well, 2.896 ns of insertion over all ``scan_clk`` sinks (``clock tree (slow): FAIL, scan_clk insertion 2.896 ns over 2.7 ns`` on the r18 layout). The ECO stage now moves the ``clk_core`` multiplexer's ``scan_clk`` input onto the pin's own net, as ``clk_core`` enters its multiplexer, and makes the input buffer a ``buf_8`` that drives the ``clk_rx`` arm alone. The delay line on that arm is measured on routed wires, since on the router's estimate one buffer had left the ``clk_rx`` registers 0.17 ns early.

The clock trees themselves came out about 0.1 ns later than in r18 on the placement that the spares disturb (``clk_core`` 2.531 ns against 2.431), with 0.169 ns left to the limit.

.. list-table:: r21 against r18
   :header-rows: 1

   * - Figure
     - r18
     - r21
   * - Placed cells (spares and their ties)
     - 40,784
     - 41,250 (456 and 152)
   * - Fill cells / DEF components
     - about 627,000 / 668,217
     - 174,779 / 216,038
   * - Setup / hold slack (ns)
     - +1.276 / +0.037
     - +1.369 / +0.036
   * - Insertion / skew, ``clk_core`` (ns)
     - 2.431 / 0.358
     - 2.531 / 0.398
   * - Insertion / skew, ``clk_rx`` (ns)
     - 1.258 / 0.092
     - 1.306 / 0.076
   * - Insertion / skew, ``scan_clk`` in shift mode (ns)
     - 2.896 / 0.347
     - 2.555 / 0.398
   * - Sign-off ``clock_latency_ns`` / ``clock_skew_ns``
     - 2.713 / 0.257
     - 2.397 / 0.230
   * - Power, whole block (mW)
     - 20.21
     - 20.34
   * - Standby against full load
     - 13.4%
     - 14.2% (1.858 against 13.117 mW)
   * - Utilization
     - 53.8%
     - 54.0%
   * - Wire length (m)
     - 3.265
     - 3.271
   * - Main DRC / LVS time in the whole run (s)
     - 1,450 / 1,185
     - 1,382 / 1,394

Extra DRC rules
---------------

``signoff run signoff/coquina_sfmt_full_drc.toml --only drc -j 2`` ran on a copy of the r21 DEF and GDS (SHA-256 of the DEF 070ff884..., the same as r22's), with ``patience = 20`` so that no time-out could end it. It took 136 minutes: the front, back and well decks about 7 minutes each, and the extra deck, flat and on one core, 7,524 s::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 8168 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   pass deck ran 862 KLayout rules

No rule gave a marker, so nothing had to be fixed. The extra deck's time is set by the flat run on one core over the whole die. A first run, on an earlier placement of the spare groups beside the window buffer, was stopped after about 80 minutes when that layout was replaced, and the run on the 1.0 layout with about 627,000 fill cells had not ended after three hours.

r22
---

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 232f910 in 64 minutes, from synthesis to GDS and the views, then the sign-off command and the own checks. It rebuilt the r21 layout exactly: the DEF, the netlist and the SPEF files are byte for byte equal. The sign-off command ended::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS coquina_sfmt: 30 passed; not applicable: lock, frozen, levels, faults

and the own checks with ``own checks: 13 passed, 0 failed``, among them ``bench-latency`` (worst 4 cycles over 260,633 plane words on the layout's netlist) and ``spare-fit``.
