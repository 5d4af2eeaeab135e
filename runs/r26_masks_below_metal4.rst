r26 to r29: the stream-loss change routed below Metal4, and release 1.1
=======================================================================

The stream-loss change's own target keeps every mask from Metal4 up as released. Three attempts had missed it (record of r23). A note on the sign-off command's ECO traps describes routing a change in a session read from the DEF, with the held nets made special wiring and the routed wires spliced back. Attempt 3 had done that with every untouched net held, and 99 pins had no access. Attempt 4 holds less and cuts the nets that gained a pin into pieces. The change plan, section Implementation, describes the steps.

The 99 pins of attempt 3 had two causes, found in a first session of attempt 4 that held only the nets with wire from Via3 up:

- 56 pins were pins of nets that gained a pin and had upper wire. Those nets had been held as special wiring while the router still routed them, and their own special wiring covers their pins. Cut into pieces, with a pin where a Via3 stands on each piece, they keep their lower wire as routing that the router takes as connected, and their upper wire as special wiring that it does not move.
- One pin, B of ``spare_g13_nor2_1_1``, stayed closed by a Metal2 pad of its old tie net under a Via3 stack that may not change. The NOR2 repeaters now keep B on their tie-low net, so they lose no pin there.

A session in which the pieces kept their lower wire as a loose end beside special Via3 showed why the pins on Metal3 are needed: the router rerouted those ends and left the upper wire floating, with a Min Area marker on 19 Via3 pads. Holding every net's Metal4 and up with obstructions over the die instead gave 75,406 markers.

r26
---

r26 is the first layout of attempt 4 at commit 9bb9f18 (DEF SHA-256 312826383e...). The masks configuration (``signoff run signoff/coquina_sfmt_eco_masks.toml --only frozen``) found nothing changed from Metal4 up and asked for its pending row to be removed::

   FAIL  frozen       11 of 12 items passed, 81 s
           fail pending/*: nothing fails under the pending row coquina_sfmt_eco_masks:frozen: remove the row

The row was removed. The change's whole sign-off on the same layout failed on setup::

   FAIL  slack        41 of 42 items passed, 208 s
           fail setup/func/slow_1p08V_125C: -0.12943 ns (at least 0), spare_g00_sdfrbpq_1_2/Q to u_scan_seq.window_busy$_DFFE_PP0P_/D; 1 of 21272 endpoints miss, by 0.1294 ns in all
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF FAIL coquina_sfmt_eco (not signed off): 30 passed; failed: slack, record; not applicable: levels, faults

The path runs from the missed count through the count's increment and compare, about thirty spare gates spread over the six groups beside the sequencer, to the blank cone. On the r23 layout, where the change's wires could reach Metal5, the same path had +0.985 ns. Routed on Metal2 and Metal3 alone its nets were longer (``eco__012_`` 109 to 139 um, ``eco__018_`` 162 to 190 um) and their loads up to a third heavier. DRC and LVS passed, so the splice gave a sound layout.

r27
---

The edit now moves the change's cells onto free spares and swaps cells of one type until the half-perimeter wire of the change's own nets stops falling: 7,275 um after the first placement, 4,869 um after six passes. It also stopped offering a clock leaf's spare buffer again as a repeater, which the new placement had hit (``spare_g03_buf_2_0`` for both the timeout leaf and ``display_boundary``).

r27 is ``make eco-signoff`` at commit 2f67a66 in the work tree (DEF SHA-256 0b71316f76...), 27 minutes: the change's whole sign-off beside its nine own checks, then the mask target. The views of ``views/eco`` were rebuilt from this layout first::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       passed against the rows of r24
   SIGNOFF PASS coquina_sfmt_eco: 32 passed; not applicable: levels, faults
   PASS  frozen       11 of 11 items passed, 69 s
   SIGNOFF PARTIAL coquina_sfmt_eco_masks (not signed off): 1 passed; not run: ...

The second run is the mask target: ``--only frozen`` of the masks configuration, which is no sign-off by itself and is judged by its frozen check alone.

.. list-table:: Figures of the change's layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r23 (best of attempt 2)
     - r27
     - Limit
   * - Masks changed from Metal4 up (Metal4, Via4, Metal5, TopVia1, TopMetal1)
     - 100, 51, 51, 0, 0
     - 0
     - 0
   * - Setup slack, slow corner
     - +0.985 ns
     - +0.944 ns
     - 0
   * - Hold slack, fast corner
     - +0.036 ns
     - +0.036 ns
     - 0
   * - ``clk_core`` insertion and skew, slow
     - 2.585 / 0.401 ns
     - 2.531 / 0.398 ns
     - 2.7 / 0.6 ns
   * - ``scan_clk`` in shift mode, slow
     - not recorded
     - 2.555 / 0.398 ns
     - 2.7 / 0.6 ns
   * - ``sh_clk`` window, slow
     - 0.526 to 0.645 ns
     - 0.526 to 0.645 ns
     - 0 to 1.2 ns
   * - Standby against full load
     - 14.8%
     - 14.8% (1.962 of 13.220 mW)
     - 15%
   * - Gated share of ``clk_core`` flops
     - 97.4%
     - 97.4% (9,358 of 9,612)
     - 85%
   * - Strict antenna, worst ratio
     - 199.5
     - 199.5 (other signals), 164.1 (clock), 154.8 (input ports)
     - 200
   * - Chain 0
     - 1,389 flops
     - 1,389 flops, every chain shifts
     - n/a
   * - Power of the whole block
     - not recorded
     - 20.45 mW
     - n/a

``make eco-own-checks`` passed all nine: clock tree, gated share, ``sh_clk`` window, power ratio, utilization, TopMetal2 spacing, strict antenna, X after reset and scan shift. The change uses 106 spares for its logic, two spare buffers for its clock leaves and 21 spares as repeaters; 58 spare flip-flops stay idle. Of the 215 nets that the edit touched, 159 gained a pin and 58 lost one; 10,425 nets with wire from Via3 up were held, 15 were cut into pieces, and the router routed the rest of the design's nets on Metal2 and Metal3, where it may move untouched wires.

Two Min Area markers stay in the router's own report, both on held Metal4 whose Via3 the routing session leaves out; the spliced layout has the Via3, and the kit's DRC in sign-off finds nothing there.

The kit's extra DRC rules ran on a copy of r27's GDS and DEF (``signoff/coquina_sfmt_eco_full_drc.toml`` with those paths, ``--only drc``): no marker under 862 KLayout rules, 6,124 s in all, 5,635 s of them for the extra deck on one core (``Number of DRC errors for maximum rule set: 0``).

r28
---

r28 ran ``signoff run signoff/coquina_sfmt_eco.toml --record`` on the same layout at commit 6fd5cc9 (18 minutes) and wrote the change's rows of ``runs/signoff.csv``::

   SIGNOFF PASS coquina_sfmt_eco: 31 passed; not applicable: levels, faults, record

The bench patch then gained case ``control_burst`` (commit 3e08a62), which lengthens the stream-loss run and changes no figure that the record keeps.

r29
---

r29 is the release of 1.1: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit f695a1e, beside the locked limits, with ``build`` empty (55 minutes, 263 CPU minutes). It built both layouts from synthesis (the 1.0.1 DEF SHA-256 070ff884..., as r21 and r22; the change's DEF 0b71316f76..., as r27 and r28), their views, and ran each configuration's sign-off beside its own checks, then the mask target::

   SIGNOFF PASS coquina_sfmt: 31 passed; not applicable: frozen, levels, faults
   check clock-tree: pass ... check bench-latency: pass          (13 own checks)
   PASS  bench        12 runs, 25.2 s of simulation, control_burst among them
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS coquina_sfmt_eco: 32 passed; not applicable: levels, faults
   check clock-tree: pass ... check scan-shift: pass             (9 own checks)
   PASS  frozen       11 of 11 items passed                      (masks from Metal4 up)
   signoff: release 1.0.1 and the stream-loss change passed

The gate-level runs of the change's sign-off ran the bench's new case ``control_burst`` on the change's synthesis and layout netlists. ``.ci/run`` passed in another clean clone of f695a1e with an empty ``HOME`` (``ci: 13 passed, 0 failed``, 6.5 minutes).
