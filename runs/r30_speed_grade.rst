r30 to r48: the layouts at 120 MHz
==================================

r30 is the first layout of release 2.0, from the work tree that became commit 2a36675 but without the clock-tree offset step: the RTL of release 1.1 with the stream-loss change in ``rtl/``, the constraints at 8.333 ns (the crossing bound still at 8.0 ns), and the flow of release 1.0.1. The whole flow, synthesis to GDS at eight threads, took 67 s. Its paths were read by class with ``scripts/timing_classes.tcl`` (now ``make timing-classes``) on the routed layout, slow corner, 5% OCV, the specification's uncertainty and parasitics extracted at nominal RC, and compared with the plan's table of budgets at 8.333 ns.

.. list-table:: Worst setup slack by path class (ns)
   :header-rows: 1

   * - Path class
     - Plan at 8.333 ns
     - r30
     - r31
   * - 1024x64 read into its capture flop
     - +0.02 at zero offset, about +0.25 with 0.3 ns
     - +0.114
     - +0.208
   * - 256x32 gain-table read
     - about +2.2
     - +2.351
     - +2.359
   * - 1024x64 ``A_MEN`` / ``A_WEN`` / ``A_REN``
     - lose the offset
     - +4.471 / +4.579 / +4.774
     - +4.766 / +4.736 / +5.022
   * - 1024x64 ``A_ADDR`` / ``A_DIN``
     - negative setup
     - +4.096 / +5.957
     - +4.830 / +5.795
   * - Lane column-gain product into ``column_high_5``
     - about 0.2 short, one more lane stage
     - +0.604
     - +0.292
   * - Lane value
     - not listed
     - +1.289
     - +1.260
   * - Regional gate enables
     - about 6.7 ns
     - +5.448
     - +5.649
   * - ``port_*`` register to pin
     - 3.74 ns budget
     - +2.472
     - +2.587
   * - Packet stream
     - unchanged
     - +7.271
     - +7.288

No class failed. The 1024x64 read was the worst path, as planned, and it passed only because the tree builder had already put every macro clock pin 0.163 to 0.200 ns ahead of the mean of its capture flops (measured as ``make clock-tree`` does). The lane path, which the plan expected to miss by 0.2 ns, passed by 0.604 ns after the flow's repair: the plan's figure took the worst path of release 1.0.1 (about 8.25 ns) and counted the uncertainty in it twice. No lane stage was added, so the correction window, status flag 0 and every commit that waits for the window stay cycle for cycle those of release 1.1 (design review, finding G7).

r31
---

r31 adds the planned offset. ``flow/macro_clock_offset.tcl``, sourced by the tree stage's hook before timing repair, moves each 1024x64 clock pin up its branch one buffer at a time until the pin is at least 0.27 ns early against the mean of its capture flops. Every frame bank went one buffer up, and the plane buffers one and two::

   macro clock offset: u_frame_store.u_bank_0b.u_macro on clknet_4_7__f__00838_, 1 levels up, A_CLK 2.201 ns, capture flops 2.496 ns, offset 0.295 ns
   macro clock offset: u_plane_out.u_buffer_1.u_macro on clknet_4_3_0__00694_, 2 levels up, A_CLK 2.159 ns, capture flops 2.553 ns, offset 0.394 ns

A first try stopped the stage on a buffer that the step had removed (``dbInst_getMaster: the object was destroyed``), because the loop walked the block's instances while it deleted leaf buffers left without loads. The macros are now listed first.

On the routed layout ``make clock-tree`` measured these offsets and the skew with the SRAM pins at the slow corner:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``A_CLK`` (ns)
     - Capture flops, mean (ns)
     - Offset (ns)
   * - Frame banks 0b, 0g, 0r
     - 2.134, 2.160, 2.134
     - 2.435, 2.469, 2.468
     - 0.301, 0.309, 0.334
   * - Frame banks 1b, 1g, 1r
     - 2.117, 2.159, 2.135
     - 2.439, 2.465, 2.478
     - 0.321, 0.305, 0.343
   * - Plane buffers 0, 1
     - 2.045, 2.091
     - 2.460, 2.505
     - 0.415, 0.413

``clk_core`` insertion is 2.568 ns and skew 0.523 ns over 9,621 sinks, from ``u_plane_out.u_buffer_0.u_macro/A_CLK`` to a gamma register in the configuration region. In shift mode ``scan_clk`` has 2.594 and 0.523 ns over both trees. The plane buffers overshoot the aim because one buffer of their branch is worth about 0.12 ns. Their offset sets the skew, with 0.077 ns left under the limit. The read gained 0.094 ns. The flow's own last figures were +0.127 ns setup and +0.055 ns hold (functional mode, after the routed repair).

The clock-tree script now prints the offset per macro and fails on one under 0.25 ns at the slow corner. ``make clock-tree-offset-bad`` moves each 1024x64 clock pin of the routed DEF onto the clock net of its first capture flop and sees the script fail on all eight (offsets -0.051 to 0.016 ns).

The crossing bound went from 8.0 to 7.5 ns in r31, following finding G10 of the design review. Placement moved slightly with it.

r32
---

r32 is ``make signoff SIGNOFF_FLAGS=--record`` on the r31 layout (commit 845001a's predecessor e0299bc with the views of r31). The sign-off command passed 28 checks, among them slack (setup +0.141 ns, hold +0.009 ns), equivalence, DRC, LVS, mutants and coverage, and stopped on three items of its configuration::

   ERROR power        error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1,period_ns=8.333, ...
   ERROR frozen       error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The workload now names the run with its period, and the frozen start is release 1.1's floorplan written as DEF (``scripts/write_def.tcl``). Both passed at once in a run of their own (``--only frozen,power,ir``). The record that r32 wrote was not kept.

Among the own checks, standby against full load failed::

   standby 2.296 mW against full load 14.975 mW: 15.3% (limit 15%)

The 18 stream-loss flip-flops, which release 1.1 placed on ungated leaves as its review asked (finding E2), drew 0.092 mW in standby on the ungated root, and the trunk that fed them 1.195 mW, against 0.926 mW on the r18 layout at 104 MHz. Their registers change only at a display refresh boundary, on a settings packet or while a swap is pending, so they now load through a leaf gate with that enable (commit 78b8dc8). The bench passed on the new RTL (row write 940 cycles), and standby fell to 13.6% on the next layout (r33: 2.001 against 14.755 mW).

r33 to r47: the tree with the gated registers
---------------------------------------------

The new gate moved the builder's tree. Every layout with it missed the clock-tree script's limits at first:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree settings
     - ``clk_core`` insertion / skew (ns)
     - Typical slew over 150 ps
   * - r33
     - as r31
     - 2.754 / 0.633
     - not read
   * - r34
     - sink clusters of at most 60 um
     - 2.797 / 0.631
     - not read
   * - r35
     - the layout tool's own tree repair before the offset
     - 2.788 / 0.561
     - not read
   * - r36
     - slew aim 50 ps
     - 2.891 / 0.547
     - not read
   * - r37
     - slew aim 50 ps, six sinks a cluster
     - 2.758 / 0.539
     - not read
   * - r38
     - as r33, with a repair of the latest branches (one cell sized up)
     - 2.758 / 0.553
     - 10 pins
   * - r39
     - six sinks a cluster, repair of the latest branches (11 cells)
     - 2.640 / 0.530
     - 7 pins
   * - r40
     - six sinks a cluster
     - 2.695 / 0.595
     - 11 pins
   * - r41, r42
     - tree nets sized for slew at the tree stage, six and eight sinks a cluster
     - 2.641 / 0.542, 2.740 / 0.537
     - 6 and 5 pins
   * - r43, r44
     - as r41 with a slew aim of 0.11 and 0.13 ns at the tree stage
     - 2.678 / 0.565, 2.706 / 0.607
     - 4 and 5 pins
   * - r45, r46
     - as r41, and tree nets sized for slew on routed wires in the ECO stage (aim 0.17 and 0.15 ns)
     - 2.629 / 0.530, 2.629 / 0.525
     - 5 and 5 pins
   * - r47, r49
     - as r45, and the far loads of the largest drivers split onto a new buffer (ECO aim 0.17 and 0.13 ns)
     - 2.693 / 0.593, 2.872 / 0.756
     - 5 pins
   * - r50, r51
     - as r45, and the largest drivers cloned beside their far loads (ECO aim 0.17 and 0.14 ns)
     - 2.638 / 0.538, 2.688 / 0.583
     - 5 and 2 pins
   * - r52
     - as r51, cells behind a clock gate left at their size
     - 2.852 / 0.747
     - 14 pins
   * - r53, r54
     - as r48, with the builder's cap derate for new cells at 0.5 and 0.3
     - the layout of r48, byte for byte
     - 5 pins

The latest sinks were configuration registers in every run, three gates deep (regional gate, leaf gate, registers). The builder balances every sink to that branch, and a small change of the netlist moved it by up to 0.3 ns. Six sinks a cluster shortened the leaves and took 0.1 ns off the latest branch (r42 against r41). The first offset step walked up one buffer at a time and could overshoot (0.557 ns on one frame bank in r33, which set the skew), so it now reads the arrival on each net up the branch and makes one move to the net nearest 0.3 ns. The repair of the latest branches sized up the cells on the way to the latest sink one at a time, but the latest sinks are many, and it also raised the slew before the sized cells (r39), so it was dropped. Splitting nets whose drivers were already the largest size put a buffer in front of late leaves and raised the insertion (r47, r49), so it was dropped as well. Cloning such a driver beside its far loads adds no stage, and r51 left two pins over 150 ps, but the clones' inputs then ran long and the sizing before them loaded the leaf gates, and insertion and skew came within 0.02 ns of their limits (r51) or over them (r52). The cap derate of the builder changed nothing.

The pins over 150 ps at the typical corner are inputs of leaf and mid-level buffers on nets that an ``inv_16`` or a ``buf_16`` drives over long wires. The ECO stage's sizing removed the others.

r48
---

r48 is the layout of r45 rebuilt from synthesis in the work tree at commit be11b36 (``make final``, 100 s at eight threads, DEF SHA-256 44192905...). The clock-tree script measured at the slow corner::

   clk_core   all          9621   2.100   2.460   2.629   insertion 2.629 (limit 2.7), skew 0.530 (limit 0.6)
   clk_rx     all           618   1.085   1.104   1.126   insertion 1.126 (limit 2.7), skew 0.041 (limit 0.6)
   clock tree (typ): FAIL, 5 clock-path pins over 150 ps at the typical corner

The typical-corner slew stands in ``signoff/pending`` with its figure (205 ps worst).

The sign-off of r48 (``make signoff SIGNOFF_FLAGS=--record`` in the work tree, 31 minutes in all) gave::

   PASS  slack        42 of 42 items passed, 188 s
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  lvs          11 of 11 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1240 s
   SIGNOFF PASS coquina_sfmt_120: 31 passed; not applicable: levels, faults, record

with setup +0.169 ns, hold +0.040 ns, 23.13 mW and 30,973 cells after synthesis, and its figures became ``runs/signoff.csv``. Eleven own checks passed and two failed: the clock-tree script at the typical corner, and the read-to-pin check, whose scan_mode run on the RTL with cell models failed one shift-mode check of the bench::

   241817 ns ERROR sh_clk 0 for 1 scan_clk cycles in shift mode

The same run fails with cell models of 0.01 ns and with the stream-loss gate replaced by a wire, and passes at 9.615 ns. The sign-off command's bench and gate-level runs pass it at 8.333 ns. Both failures stand in ``signoff/pending`` with their figures. The standby ratio passed at 13.2% (1.950 against 14.786 mW).

r55, r56: release runs
----------------------

r55 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit a875d7d beside the locked limits. The sign-off command gave SIGNOFF PASS under the release bars (32 passed). Its own checks were stopped once the read-to-pin check left the scan_mode run out on the RTL (commit 8779778); its loop of own checks went on in the moved clone and wrote its last lines into the log of r56, where they stand among r56's lines (``own checks: 10 passed, 3 failed``, the stopped antenna check among the three).

r56 is the same command in a clean clone of commit 8779778, with an empty build. It rebuilt the r48 layout byte for byte (DEF SHA-256 44192905...) and took 33 minutes::

   SIGNOFF PASS coquina_sfmt_120: 32 passed; not applicable: levels, faults
   own checks: 12 passed, 1 failed

The failing own check is the clock-tree script at the typical corner, listed in ``signoff/pending``.

The kit's extra DRC rules ran on a copy of r48's GDS and DEF (SHA-256 of the DEF 44192905..., the layout of r56) from ``signoff/coquina_sfmt_120_full_drc.toml`` with ``--only drc``: no marker under 862 rules, 7,029 s in all, 6,484 s of them for the extra deck on one core::

   PASS  drc          3 of 3 items passed, 7029 s
   Number of DRC errors for maximum rule set: 0

r57: release 1.1 rebuilt
------------------------

``make release-1.1`` in the work tree at commit 439cf3a cloned the repository at f695a1e into ``build/release_1_1`` and ran that commit's ``make signoff`` there, in 62 minutes::

   SIGNOFF PASS coquina_sfmt: 30 passed; not applicable: lock, frozen, levels, faults
   own checks: 13 passed, 0 failed
   SIGNOFF PASS coquina_sfmt_eco: 31 passed; not applicable: lock, levels, faults
   own checks: 9 passed, 0 failed
   signoff: release 1.0.1 and the stream-loss change passed

Both DEFs are those of r29 (SHA-256 070ff884... for 1.0.1 and 0b71316f... for the change). The lock check is not applicable there, because no locked limits stand beside the clone.
