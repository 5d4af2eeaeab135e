Own checks
==========

The sign-off command judges the block from its own measurements of function, timing, layout and the kit's decks. Several targets of the specification lie outside what it measures: the clock trees by domain and the macro clock offset, the window of the port outputs after the fall of ``sh_clk``, standby power against full load, the share of flops behind the regional gates, utilization, TopMetal2, antennas under a stricter deck, the read-to-pin latency inside the design, unknown outputs after reset, shift through the placed scan chains, the hand-off views, the spare cells and the clock-gate enables of release 2.1. The project's own checks measure these, and hold the release rows of release 2.1, since the sign-off command holds only the locked limits. Each is a make target that prints its figures and fails on a miss, and each has a failing case that shows it can fail.

``make own-checks`` runs the fifteen own checks and ends with ``own checks: N passed, M failed``. ``make signoff`` runs them on the routed layout beside the sign-off command and then runs the two report checks, which read the command's report. ``make own-bad`` runs the failing cases of these seventeen checks and five more. The checks read the routed DEF, or the placed DEF while no routed one exists. A check that cannot run fails. A missing input or a crash of its script ends the make rule with an error, the proofs pass only on the prover's explicit PASS, and the report checks fail on a report that is missing or holds no number.

Timing and power figures of the own checks rest on the project's extraction at nominal RC, so they are estimates. Extracted parasitics can be given instead as ``SPEF_DIR/CORNER.spef``.

Checks and limits
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 20 24

   * - Target
     - Measures and limit
     - Limit from
     - Reads
   * - ``clock-tree``
     - Insertion and skew of each domain, SRAM clock pins included, at most 2.7 and 0.6 ns. The offset of each 1024x64 clock pin against its capture flops, 0.25 to 0.4 ns at the slow corner. Clock-pin slew at the typical corner, at most 150 ps. The mean register arrival of each region (fw, cor, pb, cfg, ungated, and rx in shift mode) within ``REGION_TOLERANCE_NS`` (0.12 ns) of the mean of its domain's registers at the slow corner, SRAM clock pins left out.
     - Specification, Targets, Macro clock offset and Regional arrival
     - DEF, SDC of both modes, three corners
   * - ``release-clock``
     - Insertion and skew of ``clk_core`` in functional mode and of ``scan_clk`` in shift mode, at most 2.65 and 0.55 ns. Prints the slow-corner slew of the tree's pins.
     - Specification, Clock plan
     - Slow-corner logs of ``make clock-tree`` for the same layout, ``signoff/pending``
   * - ``gated-share``
     - ``clk_core`` flops behind the regional gates, spare flip-flops left out, at least 85%. 1024-word macros behind regional gates, 8 of 8.
     - Specification, Targets
     - DEF
   * - ``sh-clk-window``
     - Change of every ``port_*`` output after the fall of ``sh_clk`` at the pins, 0 to 1.2 ns
     - Specification, Targets
     - DEF, functional SDC, three corners
   * - ``power-ratio``
     - Standby standard-cell power against full load at the typical corner, at most 15%. Activity at another ``clk_core`` period than the constraints' is refused.
     - Specification, Targets
     - DEF, functional SDC, activity of the workload and standby runs on the layout's netlist
   * - ``utilization``
     - Cells and macros over the core, within the window of the sign-off level's ``[vars]``: 65.3% to 70.3% around the starting 66.3% of the compact outline (52% to 57% around 53% in the first outline)
     - Specification, Targets
     - DEF
   * - ``tm2-spacing``
     - TopMetal2 spacing (TM2.bR), 5 um beside a line wider than 5 um over more than 50 um
     - Specification, Targets
     - GDS
   * - ``antenna-strict``
     - Antenna ratio under the strict deck, within the kit's own limits (200)
     - Specification, Targets
     - GDS, DEF, the kit's antenna deck and limits
   * - ``x-after-reset``
     - No unknown control output after reset, over at least 150,000 samples
     - Specification, Targets
     - RTL of ``design.json``, cell and macro models
   * - ``scan-shift``
     - A pattern shifted through every chain of the layout's netlist, 8 chains
     - Specification, Targets
     - DEF, layout's netlist
   * - ``model-check``
     - Each corner's timing model against flat timing of the routed block, within 20 ps
     - Specification, Targets
     - Hand-off Liberty, netlist, SPEF and functional SDC
   * - ``views-sdc-read``
     - Each mode's hand-off SDC read against the netlist, no warning or error
     - Specification, Targets
     - Hand-off SDC and netlist
   * - ``spare-fit``
     - A sketch of the expected stream-loss change, mapped onto the spare cell types, fits on the spares beside the scan sequencer
     - Specification, Targets
     - ``tests/cases/stream_loss_sketch.sv``, the spare mix of ``flow/spare_cells.tcl``, DEF
   * - ``bench-latency``
     - Plane-buffer read to port pin, at most 5 cycles, on the RTL and both netlists
     - Specification, Targets and Verification limits
     - Runs of ``design.json``, RTL, synthesis netlist, layout's netlist
   * - ``gate-enable-proof``
     - Seven proofs of the clock gates of release 2.1, each passed only on the prover's explicit PASS within 300 s
     - Specification, Gates of release 2.1
     - RTL of the gated units, ``tests/capture_gate_*``
   * - ``release-power`` (report)
     - ``power_mw`` of the sign-off report, at most 20.8 mW
     - Specification, Targets
     - ``build/signoff/coquina_sfmt_120/report.json``, ``signoff/pending``
   * - ``release-slack`` (report)
     - ``setup_slack_ns`` at least +0.10 ns and ``hold_slack_ns`` at least +0.028 ns
     - Specification, Targets
     - The same report and list

The release rows (``release-clock``, ``release-power``, ``release-slack``) take their limits from the ``RELEASE_*`` variables of the Makefile. A miss that ``signoff/pending`` lists under the check's name is printed as listed and still fails.

The run records give no time for a single own check. The checks run beside the sign-off command, and ``make signoff`` took 30 minutes in the work tree (r82) and 42 minutes in a clean clone with an empty build (r86). Each proof task is stopped after 300 s (``GATE_PROOF_LIMIT_S``, ``SLOT2_LIMIT_S``, ``UNLIMITED_LIMIT_S``) and the strict antenna deck after 7,200 s (``ANTENNA_TIMEOUT_S``).

Failing cases
-------------

Every case builds its bad input at run time, or reads it from ``tests/cases/``, and passes only if the check fails with the message given. Where a case edits a copy of the RTL, a netlist or a view with ``sed``, the target first requires that the edit changed the file, or exactly the expected number of lines, so a case that no longer applies fails.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Target
     - Bad input
     - Must fail with
   * - ``clock-tree-bad``
     - A small layout with a delay chain in front of one ``clk_core`` flop (``timing_cases.py``), slow corner
     - ``FAIL, clk_core skew``
   * - ``clock-tree-offset-bad``
     - The layout with each 1024x64 clock pin on the clock net of its first capture flop
     - Eight lines ``FAIL, ... clock offset ... ns under 0.25 ns``
   * - ``clock-tree-offset-early-bad``
     - The layout with each 1024x64 clock pin on the net of the ``clk_core`` port
     - Eight lines ``FAIL, ... clock offset ... ns over 0.40 ns``
   * - ``clock-tree-region-bad``
     - The layout with one delay cell in front of the fw gate's clock pin (``tests/cases/region_clock_late.py``), slow corner, both modes
     - ``FAIL, clk_core region fw mean ...`` in functional mode and ``FAIL, scan_clk region fw mean ...`` in shift mode
   * - ``release-clock-bad``
     - A small layout without macros whose source latencies put ``clk_core`` insertion and ``scan_clk`` skew between the release rows and the locked limits, with a pending list that does not cover them
     - No insertion or skew fault from the clock-tree script, and exactly two faults, ``release-clock: FAIL, clk_core insertion ... ns over 2.65 ns`` (2.660 to 2.699 ns) and ``release-clock: FAIL, scan_clk skew ... ns over 0.55 ns`` (0.560 to 0.599 ns)
   * - ``gated-share-bad``
     - ``gated_share_bad.def``
     - ``FAIL, gated share``
   * - ``sh-clk-window-bad``
     - A small layout in which one port output leaves its register through a delay chain
     - ``FAIL, 1 outputs change more than 1.2 ns after sh_clk falls, worst port_g[5]``
   * - ``power-ratio-bad``
     - The same small layout, with a standby run that switches every output as under full load
     - ``FAIL, standby is``
   * - ``power-period-bad``
     - Activity from runs at the 1.x period of 9.615 ns
     - ``FAIL, tb/dut/clk_core runs at 9.615 ns``
   * - ``utilization-bad``
     - ``utilization_bad.def``
     - ``FAIL, ... outside``
   * - ``tm2-spacing-bad``
     - A GDS with TopMetal2 pairs, only the first of which breaks TM2.bR
     - ``FAIL, 1 places``
   * - ``antenna-strict-bad``
     - A GDS and DEF with a long Metal2 input net, the same net guarded by a diode, a short one, and a buffer output joined to long Metal2 only through Metal3
     - Two input-port nets reported and one over the limit, one other net reported and over, and ``FAIL, 2 nets break the strict deck``
   * - ``x-after-reset-bad``
     - RTL whose ``port_oe_n`` in the plane output has no reset value
     - Simulation log ``X_AFTER_RESET FAIL``
   * - ``scan-shift-bad``
     - The layout's netlist with the first scan input tied to 0
     - ``wrong N`` with N of 1 or more
   * - ``scan-chains-bad``
     - The layout with an idle spare flip-flop stitched in front of a chain flop, and with the same spare clocked as a spare in use
     - The spare in use passes, the idle one gives ``scan chains: FAIL, idle spare flop ... is on a chain``
   * - ``scan-chains-bypass-bad``
     - The layout with one chain flop taken off its chain, its follower fed from its scan source
     - Exactly one fault, ``scan chains: FAIL, 1 scan flop outside the idle spares is on no chain, first`` and the flop's name
   * - ``model-check-bad``
     - The slow-corner model with the setup of ``s_axis_tvalid`` against ``clk_rx`` made 50 ps harder
     - ``model check (slow): FAIL, s_axis_tvalid setup differs by +0.04`` or ``+0.05``
   * - ``views-sdc-read-bad``
     - The functional hand-off SDC naming a synchronizer stage that does not exist (``stage9``)
     - The read fails on ``stage9 ... not found``
   * - ``views-fill-bad``
     - The hand-off netlist with one ``sg13g2_fill_8`` put back in front of its end (``tests/cases/netlist_fill.sed``)
     - ``FAIL 1 instances of fill cell sg13g2_fill_8, first FILLER_views_bad``
   * - ``spare-fit-bad``
     - The sketch with its missed-refresh count widened to 16 bits
     - ``FAIL, the change needs more than the spares near the scan sequencer``, naming ``sg13g2_sdfrbpq_1``
   * - ``bench-latency-bad``
     - RTL with one more register stage between the plane buffers and the ports, workload run
     - No ``BENCH PASS``, and ``ERROR read-to-pin latency N cycles, limit 5``
   * - ``gate-enable-proof-bad``
     - Twelve runs: every capture enable one cycle early (frame store and plane output, obligations and miters), the checks from reset on, ``rd_data`` compared without ``rd_valid``, ``shift_issued`` left out of the ``clk_pb`` request, the port enable without ``port_shift`` (obligation and miter), the period enable one cycle early, and ``display_lit`` not qualified by ``shift_on``
     - Each run ends in FAIL with its named assertions among the failed ones (every bank's ``obligation``, ``data_equal``, ``ports_equal``, ``pb_clock_on``, ``port_obligation``, ``period_obligation``, ``display_flags_shift``)
   * - ``release-power-bad``
     - A report with 22.0 mW, listed as pending in ``tests/cases/release_pending``, and no report at all
     - ``release-power: FAIL, power_mw 22.000 over 20.8`` with the listed note, and ``release-power: FAIL, no report``
   * - ``release-slack-bad``
     - The same report with hold at +0.020 ns, and a report with setup ``n/a`` and no hold figure
     - Exactly one fault, ``hold_slack_ns 0.020 under 0.028``, then ``setup_slack_ns is not a number ('n/a')`` and ``hold_slack_ns missing from the report``
   * - ``check-floorplan-bad``
     - ``floorplan_bad.def``
     - The floorplan check fails
   * - ``check-floorplan-spare-bad``
     - The placed layout with an idle spare flip-flop on a chain, and with the same spare in use
     - The spare in use passes, the idle one gives ``FAIL idle spare flip-flop ... is on a chain``
   * - ``check-floorplan-band-bad``
     - The placed layout with standard cells moved, and if need be copied, into the north band until it passes the band's limit (``tests/cases/north_band_crowded.py``)
     - A fault on the north band's density over its limit
   * - ``check-floorplan-bypass-bad``
     - The placed layout with one chain flop taken off its chain
     - ``FAILED: 1 faults``, that fault being ``FAIL 1 scan flip-flop outside the idle spares is on no chain, first`` and the flop's name
   * - ``bench-blanked-bad``
     - RTL that keeps the last data bits on the port bus once the display stops, settings run
     - No ``BENCH PASS``, and ``ERROR blanked display``
   * - ``bench-settings-load-bad``
     - RTL whose configuration unit loads the stream-loss timeout from the first staged payload word in every cycle but that of a scan settings commit (``tests/cases/settings_load_any_commit.sed``), case ``settings_only``
     - No ``BENCH PASS``, and ``ERROR settings_only: display shifting after the boundary``
   * - ``stream-loss-hold-bad``
     - A stand-in for the stream-loss module whose count wraps
     - ``HOLD_255 FAIL``
   * - ``mutant-unlimited-proof-bad``
     - The mutant copy of the packet unit that also drops the load of ``unlimited`` at the header beat
     - Prover FAIL, ``failed assertion unlimited_miter.ports_equal``
   * - ``mutant-slot2-proof-bad``
     - The proof without the condition that a bad word ends its packet, and so without the lemmas that rest on it
     - Prover FAIL in the base case, on ``slot2_miter.ports_equal`` or ``bank_data_equal``
   * - ``mutant-slot2-run-bad``
     - A mapper whose run slot 2 loads at every word index, case ``slot_gate``
     - ``BENCH FAIL``
   * - ``clock-idle-share-bad``
     - The standby activity cut after 1,500,000 lines
     - ``FAIL, ... idle_cut.vcd ends at N ns, before the run's end``

``make own-bad`` runs the first 24 rows. ``make ci`` runs the four cases of the floorplan check, ``bench-blanked-bad``, ``bench-latency-bad``, ``stream-loss-hold-bad`` and ``bench-settings-load-bad``. The mutant and idle-share cases run on their own.

Proofs, testbench runs and reports
----------------------------------

**Read-to-pin latency.** The testbench takes the plane-buffer reads from a probe bound into the macro model (``tests/plane_read_probe.sv``). The sign-off command's testbench may not reach inside the design, so ``make bench-latency`` runs every run of ``design.json`` with the probe and ``+read_latency`` in the simulator, on the RTL, the synthesis netlist and the layout's netlist. A run fails on a word later than the limit, or on a display that shifts with none measured. On the netlists the cell models update a flop 0.1 ns after its clock edge, so reset_min and scan_mode are left out there. scan_mode is left out on the RTL as well, because the testbench counts the first ``sh_clk`` level of shift mode as a fault under the project's cell models (r48). The worst was 4 cycles over 260,633 words on the layout's netlist (r22). ``make bench-latency-rtl`` is a step of ``make ci``.

**Gate enables.** ``make gate-enable-proof`` proves the gates of release 2.1 by induction, task by task: ``frame_store_obligation``, ``frame_store_miter``, ``plane_out_obligation``, ``plane_out_miter``, ``pb_clock``, ``plane_out_port_obligation`` and ``display_shift``. The design without the gates is made from the RTL at run time, and the target checks that the copy holds exactly the expected replacements before the prover starts. What each task shows is given in the specification, section Gates of release 2.1.

**Surviving mutants.** Two survivors of the mutant draw have proofs, both on copies made from the RTL at run time and passed only on the prover's explicit PASS within 300 s. ``make mutant-unlimited-proof`` compares the packet unit with a copy whose ``unlimited`` flag has no reset and is free at power-up. ``make mutant-slot2-proof`` compares the mapper with a copy whose run slot 2 gate is enabled by the word index alone, given that a bad word ends its packet. ``make mutant-slot2-run`` runs case ``slot_gate`` (seed 13, 8.333 ns) on a copy of the testbench with the RTL and with that mutant, and both must pass. The reasons the mutants survive are given in the specification, section Verification limits.

**Stream-loss hold.** ``make stream-loss-hold`` holds the stream-loss count at 255 on its module alone, with the project's cell models, and passes on ``HOLD_255 PASS`` and a clean exit of the simulator. At the block's ports the count needs 256 refreshes (7.4 million cycles), more than the testbench's time allows. It is a step of ``make ci``.

**Timeout load.** The testbench's files are locked, so case ``settings_only`` stands in ``tests/settings_only_test.svh`` and ``make bench-settings-only`` runs it (seed 14, 8.333 ns) in the simulator on the RTL, with a copy of the testbench that holds it (``tests/settings_only_bench.sed``). After bring-up with a timeout of 0 the frames stop. A scan settings packet loads a timeout of 1, and a map, a gamma and a gain packet follow, whose first payload words the configuration unit stages where it staged the settings word, each holding 0 in bits ``[15:8]``, and an unblank. The display must go dark at the next boundary. ``make bench-settings-load-bad`` runs the case on RTL that loads the timeout from the staged word in every cycle but that of a settings commit, which keeps the display on there, and the case fails. Both are steps of ``make ci``; the case does not run on the netlists.

**Reset and scan.** ``make x-after-reset`` samples the control outputs in every ``clk_core`` and ``clk_rx`` cycle of a four-state run on the RTL, and found none unknown in 201,464 samples (r21). ``make scan-shift`` traces the chains from the DEF, which also fails on an idle spare flip-flop on a chain or a flop on no chain, and shifts through each of them on the layout's netlist. The chains were six of 1,371 flops, one of 1,368 and one of 618 (r21).

**Hand-off views.** ``make model-check`` times each corner's Liberty model of the block against the hand-off netlist with that corner's SPEF, from the functional SDC without its driving cells, and passes on ``model check (CORNER): PASS`` for all three. ``make views-sdc-read`` reads each mode's SDC against the netlist in the timer and fails on any warning or error, or without the closing line that counts the clocks read.

**Floorplan.** ``make check-floorplan`` reads the placed DEF with the flow settings. It checks the nine macros (fixed, oriented and with their halos inside the core), utilization, the densities of channel C and of the north band (at most 55% each), all three windows taken from the sign-off level, every pin on its edge and in the written order, the eight scan chains from ``scan_in`` to ``scan_out`` with no idle spare on them, the routing layers and nothing on TopMetal2. It is a step of ``make ci``.

**Reports.** Three targets report without a limit. ``make clock-idle-share`` gives, for every clock gate, regional subtree and ungated unit, the share of clocked edges at which no register behind it changes, in the full-load window of the workload run and in standby, ranked by register clock edges spent idle. It reads the activity of ``make power-ratio`` and refuses activity that ends before the run does. ``make cell-classes`` counts the cells that each stage of the last ``make final`` adds after synthesis by class, resizing apart, and fails if a stage database is missing. ``make timing-classes`` gives the worst setup slack of each path class of the timing plan on the routed layout at the slow corner.

**Continuous integration.** ``make ci`` runs 16 steps and ends with ``ci: N passed, M failed``: the sign-off command's lock, design, bench, coverage and mutant checks, ``bench-blanked-bad``, ``bench-latency-rtl``, ``bench-latency-bad``, placement, equivalence of the placed netlist, the early sign-off of the placed DEF, ``check-floorplan`` with its four failing cases, ``stream-loss-hold`` with its failing case, and ``bench-settings-only`` with its failing case. It took 7.8 minutes in a clean clone (r132).

Release targets
---------------

Each release target clones this repository at the release's commit into its own folder under ``build/`` and runs that commit's own ``make signoff`` there. Its ``-floorplan`` target builds only the release's floorplan and writes it as DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 14 44 24

   * - Target
     - Commit
     - Builds
     - Last run
   * - ``release-1.1``
     - f695a1e
     - ``build/release_1_1``: the 1.0.1 layout and the stream-loss change in metal, both signed off
     - r57, 62 minutes, SIGNOFF PASS for both
   * - ``release-2.0``
     - dd588f8
     - ``build/release_2_0``: the 120 MHz layout, whose floorplan is the frozen start of release 2.1
     - r85, 44 minutes, the same DEF as r65, SIGNOFF PASS
   * - ``release-2.1``
     - 6ffd0f6
     - ``build/release_2_1``: the power-recovery layout, whose floorplan is the frozen start of the ports and pin order of release 3.0
     - not yet run
