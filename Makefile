SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
BUILD = build
CONFIG = signoff/coquina_sfmt_compact.toml
LEVEL = $(basename $(notdir $(CONFIG)))
N_LANES ?= 4

include tools/tools.mk
include flow/fill.mk
OPENROAD ?= openroad

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

RESULTS = $(BUILD)/flow/results/ihp-sg13g2/coquina_sfmt/base
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: synth floorplan place timing timing-classes early check-floorplan check-floorplan-bad check-floorplan-spare-bad \
        check-floorplan-bypass-bad check-floorplan-band-bad picture clean-flow

synth: $(SYNTH_NETLIST)

floorplan: $(SYNTH_NETLIST)
	$(FLOW) floorplan

place: $(SYNTH_NETLIST)
	$(FLOW) place
	! grep -H "STA-0366\|STA-0367\|STA-0368\|not found" $(BUILD)/flow/logs/ihp-sg13g2/coquina_sfmt/base/1_synth.log

timing: $(PLACED_DEF)
	mkdir -p $(BUILD)/timing
	RESULTS_DIR=$(abspath $(RESULTS)) PROJECT_SDC=$(CURDIR)/constraints/func.sdc $(LAYOUT_SHELL) -exit flow/report_timing.tcl > $(BUILD)/timing/placed_slow.txt
	grep -E "^(wns|tns)" $(BUILD)/timing/placed_slow.txt

# worst setup slack by path class of the timing plan, on the routed layout at the slow corner
timing-classes:
	@$(call corner_runs,scripts/timing_classes.tcl,$(OWN_DEF),constraints/func.sdc,$(BUILD)/timing/classes,slow)

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(CONFIG)

# a broken floorplan, and the same without two of the level's windows
check-floorplan-bad:
	mkdir -p $(FLOORPLAN_CASES)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/config.mk $(CONFIG) > $(FLOORPLAN_CASES)/broken.log
	grep -q "^FAIL utilization .* outside" $(FLOORPLAN_CASES)/broken.log
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/config.mk tests/cases/level_windows_bad.toml \
	  > $(FLOORPLAN_CASES)/windows.log
	grep "^FAIL no windows" $(FLOORPLAN_CASES)/windows.log

# an idle spare flip-flop stitched into a chain of the placed DEF, and the same spare clocked from the
# chain's clock net as a spare in use, which the check must accept
FLOORPLAN_CASES = $(BUILD)/floorplan_cases

check-floorplan-spare-bad: $(PLACED_DEF) tests/cases/spare_on_chain.py
	mkdir -p $(FLOORPLAN_CASES)
	python3 tests/cases/spare_on_chain.py $< $(FLOORPLAN_CASES)/spare_idle.def $(FLOORPLAN_CASES)/spare_used.def
	python3 scripts/check_floorplan.py $(FLOORPLAN_CASES)/spare_used.def flow/config.mk $(CONFIG) > $(FLOORPLAN_CASES)/spare_used.log
	grep "^scan flops\|^PASSED\|^FAIL" $(FLOORPLAN_CASES)/spare_used.log
	! python3 scripts/check_floorplan.py $(FLOORPLAN_CASES)/spare_idle.def flow/config.mk $(CONFIG) > $(FLOORPLAN_CASES)/spare_idle.log
	grep "^scan flops\|^FAIL" $(FLOORPLAN_CASES)/spare_idle.log
	grep -q "^FAIL idle spare flip-flop spare_g[0-9]*_sdf[a-z0-9_]* is on a chain" $(FLOORPLAN_CASES)/spare_idle.log

# one chain flop of the placed DEF bypassed, its scan input on its own output, which must be the only fault
check-floorplan-bypass-bad: $(PLACED_DEF) tests/cases/chain_bypass.py
	mkdir -p $(FLOORPLAN_CASES)
	python3 tests/cases/chain_bypass.py $< $(FLOORPLAN_CASES)/bypass.def | tee $(FLOORPLAN_CASES)/bypass.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	! python3 scripts/check_floorplan.py $(FLOORPLAN_CASES)/bypass.def flow/config.mk $(CONFIG) > $(FLOORPLAN_CASES)/bypass.log
	grep "^scan flops\|^FAIL" $(FLOORPLAN_CASES)/bypass.log
	grep -qx "FAILED: 1 faults" $(FLOORPLAN_CASES)/bypass.log
	grep -qxF "FAIL 1 scan flip-flop outside the idle spares is on no chain, first $$(cut -d' ' -f3 $(FLOORPLAN_CASES)/bypass.txt)" \
	  $(FLOORPLAN_CASES)/bypass.log

# standard cells of the placed DEF moved into the north band until it is over the level's limit
check-floorplan-band-bad: $(PLACED_DEF) tests/cases/north_band_crowded.py
	mkdir -p $(FLOORPLAN_CASES)
	python3 tests/cases/north_band_crowded.py $< $(FLOORPLAN_CASES)/band.def $(CONFIG)
	! python3 scripts/check_floorplan.py $(FLOORPLAN_CASES)/band.def flow/config.mk $(CONFIG) > $(FLOORPLAN_CASES)/band.log
	grep "density\|^FAIL" $(FLOORPLAN_CASES)/band.log
	grep -q "^FAIL north band density .* over " $(FLOORPLAN_CASES)/band.log

picture: doc/layout_placed.png

doc/layout_placed.png: $(PLACED_DEF) scripts/picture.tcl scripts/png_palette.py
	PLACED_DEF=$(PLACED_DEF) PICTURE=$(BUILD)/layout_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/picture.tcl
	python3 scripts/png_palette.py $(BUILD)/layout_placed.png $@

clean-flow:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/objects $(BUILD)/flow/reports

# continuous integration: function, flow through placement, equivalence of the placed netlist, early
# sign-off, floorplan targets
CI_STEPS = ci-signoff bench-blanked-bad bench-latency-rtl bench-latency-bad place equiv-place early check-floorplan \
           check-floorplan-bad check-floorplan-spare-bad check-floorplan-bypass-bad check-floorplan-band-bad stream-loss-hold \
           stream-loss-hold-bad bench-settings-only bench-settings-load-bad

.PHONY: ci ci-signoff bench-blanked-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

# project sign-off scripts, for the targets that the sign-off command does not measure
OWN = $(BUILD)/own
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_GDS = $(RESULTS)/6_final.gds
OWN_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
OWN_CORNERS = slow typ fast
export PYTHONDONTWRITEBYTECODE = 1
STDCELL_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)
# extracted parasitics, read as SPEF_DIR/CORNER.spef where given
SPEF_DIR ?=

# the design description that the own checks read, the patched copy's for the stream-loss change
DESIGN_JSON ?= design.json

OWN_CHECKS = clock-tree release-clock gated-share sh-clk-window power-ratio utilization tm2-spacing antenna-strict \
             x-after-reset scan-shift model-check views-sdc-read spare-fit bench-latency gate-enable-proof
# checks of the sign-off command's report, which make signoff runs once the command is done
REPORT_CHECKS = release-power release-slack
OWN_BAD = $(addsuffix -bad,$(OWN_CHECKS) $(REPORT_CHECKS)) scan-chains-bad scan-chains-bypass-bad power-period-bad \
          clock-tree-offset-bad clock-tree-offset-early-bad clock-tree-region-bad views-fill-bad

# release 2.1 rows, held beside the locked limits, since the power-recovery layout must not spend the tree
# margin or the slack of release 2.0
RELEASE_POWER_MW = 20.8
RELEASE_INSERTION_NS = 2.65
RELEASE_SKEW_NS = 0.55
RELEASE_SETUP_NS = 0.10
RELEASE_HOLD_NS = 0.028
SIGNOFF_REPORT = $(BUILD)/signoff/$(LEVEL)/report.json

.PHONY: own-checks own-bad $(OWN_CHECKS) $(REPORT_CHECKS) $(OWN_BAD)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "check $$check: pass"; \
	  else failed=$$((failed + 1)); echo "check $$check: FAIL"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-bad:
	@passed=0; failed=0; \
	for check in $(OWN_BAD); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "check $$check: fails as expected"; \
	  else failed=$$((failed + 1)); echo "check $$check: did not fail as expected"; fi; \
	done; \
	echo "bad inputs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# timing scripts, one session a corner
# $(call corner_runs,SCRIPT,DEF,SDC,FOLDER,CORNERS)
corner_runs = mkdir -p $(4); status=0; \
  for corner in $(5); do \
    LAYOUT_DEF=$(2) LAYOUT_SDC=$(3) LAYOUT_CORNER=$$corner LAYOUT_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef) \
      $(OPENROAD) -exit -no_init -threads 4 $(1) > $(4)/$$corner.log 2>&1 || status=1; \
    grep -v "^\[INFO\|^OpenROAD \|^Features \|^This program\|^Components of" $(4)/$$corner.log; \
  done; \
  exit $$status

# both modes run, and the target fails after them if either does, so that the release row's check
# finds the logs of both
clock-tree:
	@status=0; \
	( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN_DEF),constraints/func.sdc,$(OWN)/clock_tree,$(OWN_CORNERS)) ) || status=1; \
	( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN_DEF),constraints/shift.sdc,$(OWN)/clock_tree_shift,$(OWN_CORNERS)) ) || status=1; \
	exit $$status

# the routed layout with each 1024x64 clock pin on the clock net of its capture flops
clock-tree-offset-bad: $(OWN_DEF) tests/cases/macro_clock_late.py
	mkdir -p $(OWN)/cases
	python3 tests/cases/macro_clock_late.py $(OWN_DEF) $(OWN)/cases/macro_clock_late.def
	! ( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN)/cases/macro_clock_late.def,constraints/func.sdc,$(OWN)/clock_tree_offset_bad,slow) ) \
	  > $(OWN)/clock_tree_offset_bad.txt
	grep "clock offset" $(OWN)/clock_tree_offset_bad.txt | head -3
	test $$(grep -c "FAIL, u_.*u_macro clock offset -*[0-9.]* ns under 0.25 ns" $(OWN)/clock_tree_offset_bad.txt) -eq 8

# the routed layout with each 1024x64 clock pin on the clk_core port's net
clock-tree-offset-early-bad: $(OWN_DEF) tests/cases/macro_clock_early.py
	mkdir -p $(OWN)/cases
	python3 tests/cases/macro_clock_early.py $(OWN_DEF) $(OWN)/cases/macro_clock_early.def
	! ( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN)/cases/macro_clock_early.def,constraints/func.sdc,$(OWN)/clock_tree_offset_early_bad,slow) ) \
	  > $(OWN)/clock_tree_offset_early_bad.txt
	grep "clock offset" $(OWN)/clock_tree_offset_early_bad.txt | head -3
	test $$(grep -c "FAIL, u_.*u_macro clock offset [0-9.]* ns over 0.40 ns" $(OWN)/clock_tree_offset_early_bad.txt) -eq 8

# the routed layout with the fw gate's clock pin behind a delay cell, so that the region arrives late
# in both modes
clock-tree-region-bad: $(OWN_DEF) tests/cases/region_clock_late.py
	mkdir -p $(OWN)/cases
	python3 tests/cases/region_clock_late.py $(OWN_DEF) $(OWN)/cases/region_clock_late.def fw
	! ( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN)/cases/region_clock_late.def,constraints/func.sdc,$(OWN)/clock_tree_region_bad,slow) ) \
	  > $(OWN)/clock_tree_region_bad.txt
	! ( $(call corner_runs,scripts/clock_tree_report.tcl,$(OWN)/cases/region_clock_late.def,constraints/shift.sdc,$(OWN)/clock_tree_region_bad_shift,slow) ) \
	  > $(OWN)/clock_tree_region_bad_shift.txt
	grep -h "^fw \|FAIL, .* region " $(OWN)/clock_tree_region_bad.txt $(OWN)/clock_tree_region_bad_shift.txt
	grep -q "FAIL, clk_core region fw mean [0-9.]* ns is +[0-9.]* ns from the target" $(OWN)/clock_tree_region_bad.txt
	grep -q "FAIL, scan_clk region fw mean [0-9.]* ns is +[0-9.]* ns from the target" $(OWN)/clock_tree_region_bad_shift.txt

sh-clk-window:
	@$(call corner_runs,scripts/sh_clk_window.tcl,$(OWN_DEF),constraints/func.sdc,$(OWN)/sh_clk_window,$(OWN_CORNERS))

# release rows of clk_core in functional mode and scan_clk in shift mode, from the slow-corner logs
# that make clock-tree writes for the same layout
release-clock:
	@python3 scripts/release_rows.py --check release-clock --pending signoff/pending clock --layout $(OWN_DEF) \
	  --func $(OWN)/clock_tree/slow.log --shift $(OWN)/clock_tree_shift/slow.log \
	  --insertion $(RELEASE_INSERTION_NS) --skew $(RELEASE_SKEW_NS)

# a small layout whose source latencies put clk_core insertion and scan_clk skew between the release
# rows and the locked limits
# The layout has no macros, so the clock-tree script fails it on its macro counts, and only its tree
# figures are read.
CLOCK_LATE = $(OWN)/cases/clock_late

release-clock-bad: tests/cases/clock_tree_late.py
	mkdir -p $(CLOCK_LATE)
	python3 tests/cases/clock_tree_late.py $(CLOCK_LATE)/clock_late.def
	@( $(call corner_runs,scripts/clock_tree_report.tcl,$(CLOCK_LATE)/clock_late.def,tests/cases/clock_late_func.sdc,$(CLOCK_LATE)/func,slow) ) \
	  > /dev/null || true
	@( $(call corner_runs,scripts/clock_tree_report.tcl,$(CLOCK_LATE)/clock_late.def,tests/cases/clock_late_shift.sdc,$(CLOCK_LATE)/shift,slow) ) \
	  > /dev/null || true
	grep -h "^clk_core .* all \|^scan_clk .* both " $(CLOCK_LATE)/func/slow.log $(CLOCK_LATE)/shift/slow.log
	! grep -q "FAIL, \(clk_core\|scan_clk\) \(insertion\|skew\)" $(CLOCK_LATE)/func/slow.log $(CLOCK_LATE)/shift/slow.log
	! python3 scripts/release_rows.py --check release-clock --pending tests/cases/release_pending clock \
	  --layout $(CLOCK_LATE)/clock_late.def --func $(CLOCK_LATE)/func/slow.log --shift $(CLOCK_LATE)/shift/slow.log \
	  --insertion $(RELEASE_INSERTION_NS) --skew $(RELEASE_SKEW_NS) > $(CLOCK_LATE)/check.log
	cat $(CLOCK_LATE)/check.log
	grep -q "^release-clock: FAIL, clk_core insertion 2\.6[6-9][0-9] ns over 2\.65 ns$$" $(CLOCK_LATE)/check.log
	grep -q "^release-clock: FAIL, scan_clk skew 0\.5[6-9][0-9] ns over 0\.55 ns$$" $(CLOCK_LATE)/check.log
	test $$(grep -c "^release-clock: FAIL" $(CLOCK_LATE)/check.log) -eq 2

$(OWN)/cases/clock_tree_bad.def $(OWN)/cases/sh_clk_window_bad.def: tests/cases/timing_cases.py
	mkdir -p $(OWN)/cases
	python3 tests/cases/timing_cases.py $(OWN)/cases/clock_tree_bad.def $(OWN)/cases/sh_clk_window_bad.def

clock-tree-bad: $(OWN)/cases/clock_tree_bad.def
	@! ( $(call corner_runs,scripts/clock_tree_report.tcl,$<,tests/cases/timing_small.sdc,$(OWN)/cases/clock_tree,slow) )
	grep -q "FAIL, clk_core skew" $(OWN)/cases/clock_tree/slow.log

sh-clk-window-bad: $(OWN)/cases/sh_clk_window_bad.def
	@! ( $(call corner_runs,scripts/sh_clk_window.tcl,$<,tests/cases/timing_small.sdc,$(OWN)/cases/sh_clk_window,slow) )
	grep -q "FAIL, 1 outputs change more than 1.2 ns after sh_clk falls, worst port_g\[5\]" $(OWN)/cases/sh_clk_window/slow.log

# layout scripts
gated-share:
	cd scripts && python3 gated_share.py $(abspath $(OWN_DEF))

gated-share-bad:
	mkdir -p $(OWN)/cases
	! (cd scripts && python3 gated_share.py ../tests/cases/gated_share_bad.def) > $(OWN)/cases/gated_share.log
	grep -q "FAIL, gated share" $(OWN)/cases/gated_share.log

utilization:
	cd scripts && python3 utilization.py $(abspath $(OWN_DEF)) $(abspath $(CONFIG))

# a layout far under the window, and the level's windows with two of them unusable
utilization-bad:
	mkdir -p $(OWN)/cases
	! (cd scripts && python3 utilization.py ../tests/cases/utilization_bad.def $(abspath $(CONFIG))) > $(OWN)/cases/utilization.log
	grep -q "FAIL, .* outside" $(OWN)/cases/utilization.log
	! (cd scripts && python3 utilization.py ../tests/cases/utilization_bad.def ../tests/cases/level_windows_bad.toml) \
	  > $(OWN)/cases/utilization_windows.log
	grep -q "FAIL, no window" $(OWN)/cases/utilization_windows.log

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL_GDS) coquina_sfmt

tm2-spacing-bad:
	mkdir -p $(OWN)/cases
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad.py $(OWN)/cases/tm2_spacing_bad.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(OWN)/cases/tm2_spacing_bad.gds coquina_sfmt > $(OWN)/cases/tm2_spacing.log
	grep -q "FAIL, 1 places" $(OWN)/cases/tm2_spacing.log

# a sketch of the next change request, mapped onto the spare cell types alone, against the spare
# cells beside the scan sequencer
SPARE_FIT = $(BUILD)/spare_fit
SPARE_TYPES = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/spare_cells.tcl | grep -o 'sg13g2_[a-z0-9_]*' | sed 's/sdfrbpq/dfrbpq/')

spare-fit:
	mkdir -p $(SPARE_FIT)
	$(call spare_map,tests/cases/stream_loss_sketch.sv,stream_loss_sketch,$(SPARE_FIT)/sketch.v,$(SPARE_TYPES)) > $(SPARE_FIT)/sketch.log 2>&1
	cd scripts && python3 spare_fit.py $(abspath $(SPARE_FIT))/sketch.v $(abspath $(OWN_DEF))

spare-fit-bad:
	mkdir -p $(SPARE_FIT)
	sed -f tests/cases/stream_loss_wide.sed tests/cases/stream_loss_sketch.sv > $(SPARE_FIT)/wide.sv
	! cmp -s tests/cases/stream_loss_sketch.sv $(SPARE_FIT)/wide.sv
	$(call spare_map,$(SPARE_FIT)/wide.sv,stream_loss_sketch,$(SPARE_FIT)/wide.v,$(SPARE_TYPES)) > $(SPARE_FIT)/wide.log 2>&1
	! (cd scripts && python3 spare_fit.py $(abspath $(SPARE_FIT))/wide.v $(abspath $(OWN_DEF))) > $(SPARE_FIT)/wide_check.log
	cat $(SPARE_FIT)/wide_check.log
	grep -q "FAIL, the change needs more than the spares near the scan sequencer: .*sg13g2_sdfrbpq_1" $(SPARE_FIT)/wide_check.log

# strict antenna deck
# The kit's deck takes any diffusion on a net as its diode, also a driver that only a higher metal
# joins. The strict copy counts each metal layer only while no diffusion is reached below it. It is
# made from the kit's deck at run time, and the sed must change exactly its four lines.
# The deck runs with the metal and via ratio limits at a tenth of the kit's, so that its report
# also gives the worst ratios under the limits. The check holds them to the kit's own limits.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LIMITS = $(ANTENNA_DECKS)/sg13g2_tech_default.json
STRICT_DECK = $(OWN)/antenna/strict.drc
STRICT_FLOOR = $(OWN)/antenna/floor.json
ANTENNA_TIMEOUT_S ?= 7200

$(STRICT_DECK): $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4
	mv $@.new $@

$(STRICT_FLOOR): $(ANTENNA_LIMITS)
	mkdir -p $(dir $@)
	python3 -c "import json, sys; data = json.load(open(sys.argv[1])); rules = data['drc_rules']; \
	  rules.update(Ant_b=rules['Ant_b'] / 10, Ant_d=rules['Ant_d'] / 10); json.dump(data, open(sys.argv[2], 'w'), indent=1)" $< $@

# $(call antenna_run,GDS,TOP,FOLDER): the strict deck on GDS, its report in FOLDER/antenna.lyrdb
antenna_run = mkdir -p $(3) && rm -f $(3)/antenna.lyrdb && \
  timeout $(ANTENNA_TIMEOUT_S) klayout -b -r $(STRICT_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd drc_json_default=$(abspath $(STRICT_FLOOR)) -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=4 \
    > $(3)/klayout.log 2>&1 || \
  { echo "strict antenna: FAIL, the deck stopped with status $$?, see $(3)/klayout.log"; exit 1; }

antenna-strict: $(STRICT_DECK) $(STRICT_FLOOR)
	@$(call antenna_run,$(FINAL_GDS),coquina_sfmt,$(OWN)/antenna)
	$(PYTHON_EXE) scripts/antenna_strict.py $(OWN)/antenna/antenna.lyrdb $(FINAL_GDS) $(FINAL_DEF) $(ANTENNA_LIMITS)

antenna-strict-bad: $(STRICT_DECK) $(STRICT_FLOOR)
	mkdir -p $(OWN)/cases/antenna
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(OWN)/cases/antenna/bad.gds $(OWN)/cases/antenna/bad.def
	@$(call antenna_run,$(OWN)/cases/antenna/bad.gds,antenna_bad,$(OWN)/cases/antenna)
	! $(PYTHON_EXE) scripts/antenna_strict.py $(OWN)/cases/antenna/antenna.lyrdb $(OWN)/cases/antenna/bad.gds \
	  $(OWN)/cases/antenna/bad.def $(ANTENNA_LIMITS) > $(OWN)/cases/antenna/check.log
	cat $(OWN)/cases/antenna/check.log
	grep -q "^input port  *2  *1 " $(OWN)/cases/antenna/check.log
	grep -q "^other signal  *1  *1 " $(OWN)/cases/antenna/check.log
	grep -q "FAIL, 2 nets break the strict deck" $(OWN)/cases/antenna/check.log

# cell models from Liberty, for the simulations
$(OWN)/cells.v: scripts/cell_models.py
	mkdir -p $(OWN)
	python3 scripts/cell_models.py $(STDCELL_TYP) 0.1 $@

# no unknown control output after reset, on the RTL
$(OWN)/x_after_reset/files.f: $(DESIGN_JSON) $(OWN)/cells.v
	mkdir -p $(OWN)/x_after_reset
	printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) > $@
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['files']))" >> $@
	echo tests/x_after_reset_tb.sv >> $@

x-after-reset: $(OWN)/x_after_reset/files.f
	$(call four_state_sim,$<,x_after_reset_tb,$(OWN)/x_after_reset/sim.log)
	python3 scripts/x_after_reset.py $(OWN)/x_after_reset/sim.log

x-after-reset-bad: $(OWN)/x_after_reset/files.f
	rm -rf $(OWN)/x_bad && mkdir -p $(OWN)/x_bad && cp -r rtl $(OWN)/x_bad/rtl
	sed -f tests/cases/x_after_reset_unreset.sed rtl/plane_out.sv > $(OWN)/x_bad/rtl/plane_out.sv
	! cmp -s rtl/plane_out.sv $(OWN)/x_bad/rtl/plane_out.sv
	sed 's|^rtl/|$(OWN)/x_bad/rtl/|' $< > $(OWN)/x_bad/files.f
	$(call four_state_sim,$(OWN)/x_bad/files.f,x_after_reset_tb,$(OWN)/x_bad/sim.log)
	! python3 scripts/x_after_reset.py $(OWN)/x_bad/sim.log
	grep -q "X_AFTER_RESET FAIL" $(OWN)/x_bad/sim.log

# the bench's check of the blanked display, on RTL that keeps the last data bits once the display stops
BLANKED_BAD = $(OWN)/blanked_bad

bench-blanked-bad: $(OWN)/cells.v
	rm -rf $(BLANKED_BAD) && mkdir -p $(BLANKED_BAD) && cp -r rtl $(BLANKED_BAD)/rtl
	sed -f tests/cases/blanked_data_held.sed rtl/plane_out.sv > $(BLANKED_BAD)/rtl/plane_out.sv
	! cmp -s rtl/plane_out.sv $(BLANKED_BAD)/rtl/plane_out.sv
	printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) > $(BLANKED_BAD)/files.f
	python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  | sed 's|^rtl/|$(BLANKED_BAD)/rtl/|' >> $(BLANKED_BAD)/files.f
	$(call four_state_sim,$(BLANKED_BAD)/files.f,coquina_tb,$(BLANKED_BAD)/sim.log,+incdir+tb $(call bench_args,settings))
	! grep -q "^BENCH PASS" $(BLANKED_BAD)/sim.log
	grep -q "ERROR blanked display" $(BLANKED_BAD)/sim.log

# Case settings_only: only a scan settings packet loads the stream-loss timeout. The bench's files are
# locked, so the case stands in tests/ and runs on a copy of the bench that holds it, with the RTL
# and, as its failing case, with RTL that loads the timeout from the staged first payload word in
# every cycle but that of a settings commit.
SETTINGS_ONLY = $(OWN)/settings_only

.PHONY: bench-settings-only bench-settings-load-bad

$(SETTINGS_ONLY)/tb/coquina_tests.svh: $(wildcard tb/*) tests/settings_only_bench.sed tests/settings_only_test.svh
	rm -rf $(SETTINGS_ONLY) && mkdir -p $(SETTINGS_ONLY) && cp -r tb $(SETTINGS_ONLY)/tb
	cp tests/settings_only_test.svh $(SETTINGS_ONLY)/tb/
	sed -f tests/settings_only_bench.sed tb/coquina_tests.svh > $@
	test "$$(grep -c 'settings_only_test\|test_settings_only' $@)" = 2

# $(call settings_only_run,NAME,CFG_REGS): case settings_only with CFG_REGS as the configuration unit,
# logged in SETTINGS_ONLY/NAME.log
settings_only_run = printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) > $(SETTINGS_ONLY)/$(1).f && \
  python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files'] + d['bench']['files']))" \
    | sed -e 's|^tb/|$(SETTINGS_ONLY)/tb/|' -e 's|^rtl/cfg_regs\.sv$$|$(2)|' >> $(SETTINGS_ONLY)/$(1).f && \
  grep -qx '$(2)' $(SETTINGS_ONLY)/$(1).f && \
  $(call four_state_sim,$(SETTINGS_ONLY)/$(1).f,coquina_tb,$(SETTINGS_ONLY)/$(1).log,+incdir+$(SETTINGS_ONLY)/tb +test=settings_only +seed=14 +period_ns=8.333); \
  if test "$$(cat $(SETTINGS_ONLY)/$(1).log.status)" = 0 && grep -q "^BENCH PASS" $(SETTINGS_ONLY)/$(1).log; then \
    echo "case settings_only on $(1): pass"; \
  else \
    echo "case settings_only on $(1): FAIL, $$(grep -m 1 -o 'ERROR .*\|BENCH FAIL.*' $(SETTINGS_ONLY)/$(1).log)"; false; \
  fi

bench-settings-only: $(OWN)/cells.v $(SETTINGS_ONLY)/tb/coquina_tests.svh
	@$(call settings_only_run,rtl,rtl/cfg_regs.sv)

bench-settings-load-bad: $(OWN)/cells.v $(SETTINGS_ONLY)/tb/coquina_tests.svh
	sed -f tests/cases/settings_load_any_commit.sed rtl/cfg_regs.sv > $(SETTINGS_ONLY)/cfg_regs_any_commit.sv
	test "$$(diff rtl/cfg_regs.sv $(SETTINGS_ONLY)/cfg_regs_any_commit.sv | grep -c '^>')" = 1
	! ( $(call settings_only_run,any_commit,$(SETTINGS_ONLY)/cfg_regs_any_commit.sv) )
	grep -q "ERROR settings_only: display shifting after the boundary" $(SETTINGS_ONLY)/any_commit.log

# read-to-pin latency of the plane data, in every bench run on the RTL, the synthesis netlist and the
# layout's netlist
# The bench takes the plane-buffer reads from a probe bound into the macro model. The sign-off
# command's bench may not reach inside the design, so these runs are made here, with +read_latency,
# which makes a run fail on a word later than the limit or on a display that shifts with none measured.
LATENCY = $(OWN)/latency
LATENCY_BAD = $(OWN)/latency_bad
LATENCY_PROBE = tests/plane_read_probe.sv
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# $(call latency_list,DESIGN_FILES,FOLDER): FOLDER/files.f with the cell and macro models, the design,
# the bench and the probe
latency_list = mkdir -p $(2) && printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) $(1) > $(2)/files.f && \
  python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))" >> $(2)/files.f && \
  echo $(LATENCY_PROBE) >> $(2)/files.f

# Two runs are left out on the netlists, where the cell models update a flop 0.1 ns after its clock
# edge. reset_min asserts resets that close to a clk_rx edge, and the late update then overrides the
# clear of s_axis_tready. scan_mode requires every output to move exactly at the scan_clk edge. Neither
# fails in the sign-off command's gate-level runs. Only scan_mode shifts, and its functional part
# repeats the display of the other runs.
# scan_mode is left out on the RTL as well at 8.333 ns. The bench counts the first sh_clk level of
# shift mode from its first watched scan_clk edge. With the project's cell models the divider's phase
# at the switch leaves one watched cycle of that level, which the bench reads as a fault (sh_clk 0 for
# 1 scan_clk cycle at 241,817 ns, r48), and every later level lasts two cycles. The sign-off command's
# bench, with its own models, passes the same run.
LATENCY_RTL_SKIP = scan_mode
LATENCY_NETLIST_SKIP = reset_min scan_mode

# $(call latency_runs,FOLDER,SKIP): the runs of design.json on FOLDER/files.f, a log each, but those in SKIP
latency_runs = status=0; \
  while read -r plusargs; do \
    run=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
    if echo " $(2) " | grep -q " $$run "; then echo "$(notdir $(1)) $$run: not run"; continue; fi; \
    $(call four_state_sim,$(1)/files.f,coquina_tb,$(1)/$$run.log,+incdir+tb +read_latency $$plusargs); \
    if test "$$(cat $(1)/$$run.log.status)" = 0 && grep -q "^BENCH PASS" $(1)/$$run.log; then \
      echo "$(notdir $(1)) $$run: $$(grep -o 'read-to-pin latency: .*' $(1)/$$run.log)"; \
    else \
      echo "$(notdir $(1)) $$run: FAIL, $$(grep -m 1 -o 'ERROR .*\|BENCH FAIL.*' $(1)/$$run.log)"; status=1; \
    fi; \
  done < <(python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"); \
  exit $$status

.PHONY: bench-latency bench-latency-rtl bench-latency-synth bench-latency-layout bench-latency-bad

bench-latency:
	@status=0; \
	for design in rtl synth layout; do $(MAKE) --no-print-directory bench-latency-$$design || status=1; done; \
	exit $$status

bench-latency-rtl: $(OWN)/cells.v
	@$(call latency_list,$(RTL_FILES),$(LATENCY)/rtl)
	@$(call latency_runs,$(LATENCY)/rtl,$(LATENCY_RTL_SKIP))

bench-latency-synth: $(OWN)/cells.v $(SYNTH_NETLIST)
	@$(call latency_list,$(abspath $(SYNTH_NETLIST)),$(LATENCY)/synth)
	@$(call latency_runs,$(LATENCY)/synth,$(LATENCY_NETLIST_SKIP))

bench-latency-layout: $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v
	@$(call latency_list,$(abspath $(OWN)/netlist/coquina_sfmt.v),$(LATENCY)/layout)
	@$(call latency_runs,$(LATENCY)/layout,$(LATENCY_NETLIST_SKIP))

# on RTL with one more register stage between the plane buffers and the ports
bench-latency-bad: $(OWN)/cells.v
	rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD) && cp -r rtl $(LATENCY_BAD)/rtl
	sed -f tests/cases/plane_read_stage.sed rtl/plane_out.sv > $(LATENCY_BAD)/rtl/plane_out.sv
	! cmp -s rtl/plane_out.sv $(LATENCY_BAD)/rtl/plane_out.sv
	$(call latency_list,$(addprefix $(LATENCY_BAD)/,$(RTL_FILES)),$(LATENCY_BAD))
	$(call four_state_sim,$(LATENCY_BAD)/files.f,coquina_tb,$(LATENCY_BAD)/sim.log,+incdir+tb +read_latency $(call bench_args,workload))
	! grep -q "^BENCH PASS" $(LATENCY_BAD)/sim.log
	grep "read-to-pin latency" $(LATENCY_BAD)/sim.log | head -5
	grep -q "ERROR read-to-pin latency [0-9]* cycles, limit 5" $(LATENCY_BAD)/sim.log

# Surviving mutant: the mapper's run slot 2 gate enabled by the word index alone. The proof compares
# the mapper with a copy that carries it, given that a bad word ends its packet. Without that condition
# the proof's lemmas no longer hold, so the bad run leaves them out and must find a difference at the
# ports in the base case.
SLOT2 = $(OWN)/slot2
SLOT2_LIMIT_S ?= 300

.PHONY: mutant-slot2-proof mutant-slot2-proof-bad

$(SLOT2)/pix_map.sv: rtl/pix_map.sv tests/cases/slot2_gate_stuck.sed
	mkdir -p $(SLOT2)
	sed -f tests/cases/slot2_gate_stuck.sed rtl/pix_map.sv > $@
	test "$$(diff rtl/pix_map.sv $@ | grep -c '^>')" = 1

# $(call slot2_sby,TASK): the task in SLOT2/TASK, its exit status in SLOT2/TASK/sby.status
slot2_sby = rm -rf $(SLOT2)/$(1) && mkdir -p $(SLOT2)/$(1) && \
  python3 tests/slot2_formal.py rtl/pix_map.sv pix_map_golden $(SLOT2)/$(1)/pix_map_golden.sv && \
  python3 tests/slot2_formal.py $(SLOT2)/pix_map.sv pix_map_mutant $(SLOT2)/$(1)/pix_map_mutant.sv && \
  cp tests/slot2_miter.sv $(SLOT2)/$(1)/ && \
  sed 's/^timeout .*/timeout $(SLOT2_LIMIT_S)/' tests/slot2_proof.sby > $(SLOT2)/$(1)/slot2_proof.sby && \
  (cd $(SLOT2)/$(1) && timeout --kill-after=10 $$(($(SLOT2_LIMIT_S) + 60)) sby -f -d run slot2_proof.sby $(1) > sby.log 2>&1; \
   echo $$? > sby.status); \
  tail -1 $(SLOT2)/$(1)/sby.log

# passes on the prover's explicit PASS alone, so a time-out, an error or an unknown result fails
mutant-slot2-proof: $(SLOT2)/pix_map.sv
	$(call slot2_sby,proof)
	test "$$(cat $(SLOT2)/proof/sby.status)" = 0
	test "$$(cut -d ' ' -f 1 $(SLOT2)/proof/run/status)" = PASS
	tail -1 $(SLOT2)/proof/sby.log | grep -q "DONE (PASS, rc=0)$$"

mutant-slot2-proof-bad: $(SLOT2)/pix_map.sv
	$(call slot2_sby,proof_bad)
	test "$$(cat $(SLOT2)/proof_bad/sby.status)" = 2
	test "$$(cut -d ' ' -f 1 $(SLOT2)/proof_bad/run/status)" = FAIL
	grep -A1 "counterexample trace \[basecase\]" $(SLOT2)/proof_bad/sby.log | \
	  grep "failed assertion slot2_miter\.\(ports_equal\|bank_data_equal\) "

# The directed run of case slot_gate, on a copy of the bench that holds it, with the RTL and with the
# mutant. The bad run has slot 2 loading at every word index of a pixel packet.
SLOT2_BENCH = $(SLOT2)/bench

.PHONY: mutant-slot2-run mutant-slot2-run-bad

$(SLOT2_BENCH)/tb/coquina_tests.svh: $(wildcard tb/*) tests/slot2_bench.sed tests/slot2_gate_test.svh
	rm -rf $(SLOT2_BENCH) && mkdir -p $(SLOT2_BENCH) && cp -r tb $(SLOT2_BENCH)/tb
	cp tests/slot2_gate_test.svh $(SLOT2_BENCH)/tb/
	sed -f tests/slot2_bench.sed tb/coquina_tests.svh > $@
	test "$$(grep -c 'slot_gate\|slot2_gate_test' $@)" = 2

# $(call slot2_run,NAME,PIX_MAP): case slot_gate with PIX_MAP as the mapper, logged in SLOT2_BENCH/NAME.log
slot2_run = printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) > $(SLOT2_BENCH)/$(1).f && \
  python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files'] + d['bench']['files']))" \
    | sed -e 's|^tb/|$(SLOT2_BENCH)/tb/|' -e 's|^rtl/pix_map\.sv$$|$(2)|' >> $(SLOT2_BENCH)/$(1).f && \
  grep -qx '$(2)' $(SLOT2_BENCH)/$(1).f && \
  $(call four_state_sim,$(SLOT2_BENCH)/$(1).f,coquina_tb,$(SLOT2_BENCH)/$(1).log,+incdir+$(SLOT2_BENCH)/tb +test=slot_gate +seed=13 +period_ns=8.333); \
  if test "$$(cat $(SLOT2_BENCH)/$(1).log.status)" = 0 && grep -q "^BENCH PASS" $(SLOT2_BENCH)/$(1).log; then \
    echo "case slot_gate on $(1): pass"; \
  else \
    echo "case slot_gate on $(1): FAIL, $$(grep -m 1 -o 'ERROR .*\|BENCH FAIL.*' $(SLOT2_BENCH)/$(1).log)"; false; \
  fi

mutant-slot2-run: $(OWN)/cells.v $(SLOT2)/pix_map.sv $(SLOT2_BENCH)/tb/coquina_tests.svh
	@status=0; \
	$(call slot2_run,rtl,rtl/pix_map.sv) || status=1; \
	$(call slot2_run,mutant,$(SLOT2)/pix_map.sv) || status=1; \
	exit $$status

mutant-slot2-run-bad: $(OWN)/cells.v $(SLOT2_BENCH)/tb/coquina_tests.svh
	sed -f tests/cases/slot2_gate_any_index.sed rtl/pix_map.sv > $(SLOT2)/pix_map_any_index.sv
	test "$$(diff rtl/pix_map.sv $(SLOT2)/pix_map_any_index.sv | grep -c '^>')" = 1
	! ( $(call slot2_run,any_index,$(SLOT2)/pix_map_any_index.sv) )
	grep -q "^BENCH FAIL" $(SLOT2_BENCH)/any_index.log

# Surviving mutant: the packet unit's unlimited flag without its reset. The flag is loaded at every
# header beat and read only in the payload state, which a header beat precedes, so a miter of the unit
# and a copy without the reset, its flag free at power-up, keeps the outputs equal from reset. Each
# copy reads the beat registers' clock gate as a load enable. The bad run also drops the load at the
# header beat, so the power-up value reaches the payload limit.
UNLIMITED = $(OWN)/unlimited
UNLIMITED_LIMIT_S ?= 300

.PHONY: mutant-unlimited-proof mutant-unlimited-proof-bad

# $(call unlimited_sby,TASK,SED): TASK in UNLIMITED/TASK, the mutant copy edited further by SED (if
# given), its exit status in UNLIMITED/TASK/sby.status
unlimited_sby = rm -rf $(UNLIMITED)/$(1) && mkdir -p $(UNLIMITED)/$(1) && \
  sed -e 's/^module pkt_rx (/module pkt_rx_golden (/' -f tests/pkt_rx_cycle.sed rtl/pkt_rx.sv \
    > $(UNLIMITED)/$(1)/pkt_rx_golden.sv && \
  sed -e 's/^module pkt_rx (/module pkt_rx_mutant (/' -f tests/pkt_rx_cycle.sed -f tests/unlimited_unreset.sed rtl/pkt_rx.sv \
    $(if $(2),| sed -f $(2)) > $(UNLIMITED)/$(1)/pkt_rx_mutant.sv && \
  test "$$(grep -c 'beat_clk\|clk_gate' $(UNLIMITED)/$(1)/pkt_rx_golden.sv)" = 0 && \
  test "$$(grep -c 'beat_load' $(UNLIMITED)/$(1)/pkt_rx_golden.sv)" = 3 && \
  test "$$(diff $(UNLIMITED)/$(1)/pkt_rx_golden.sv $(UNLIMITED)/$(1)/pkt_rx_mutant.sv | grep -c '^[<>]')" = 10 && \
  test "$$(grep -c "unlimited <= 1'b0" $(UNLIMITED)/$(1)/pkt_rx_mutant.sv)" = 0 && \
  cp tests/unlimited_miter.sv $(UNLIMITED)/$(1)/ && \
  sed 's/^timeout .*/timeout $(UNLIMITED_LIMIT_S)/' tests/unlimited_proof.sby > $(UNLIMITED)/$(1)/unlimited_proof.sby && \
  (cd $(UNLIMITED)/$(1) && start=$$(date +%s) && \
   timeout --kill-after=10 $$(($(UNLIMITED_LIMIT_S) + 60)) sby -f -d run unlimited_proof.sby $(1) > sby.log 2>&1; \
   echo $$? > sby.status; echo "$(1): $$(grep DONE sby.log | tail -1 | sed 's/^.*\] //'), $$(($$(date +%s) - start)) s")

# passes on the prover's explicit PASS alone, so a time-out, an error or an unknown result fails
mutant-unlimited-proof: rtl/pkt_rx.sv tests/pkt_rx_cycle.sed tests/unlimited_unreset.sed tests/unlimited_miter.sv \
                        tests/unlimited_proof.sby
	@$(call unlimited_sby,proof,)
	test "$$(cat $(UNLIMITED)/proof/sby.status)" = 0
	test "$$(cut -d ' ' -f 1 $(UNLIMITED)/proof/run/status)" = PASS
	tail -1 $(UNLIMITED)/proof/sby.log | grep -q "DONE (PASS, rc=0)$$"

mutant-unlimited-proof-bad: rtl/pkt_rx.sv tests/pkt_rx_cycle.sed tests/unlimited_unreset.sed tests/unlimited_miter.sv \
                            tests/unlimited_proof.sby tests/cases/unlimited_unloaded.sed
	test "$$(sed -f tests/unlimited_unreset.sed rtl/pkt_rx.sv | sed -f tests/cases/unlimited_unloaded.sed | \
	  diff - <(sed -f tests/unlimited_unreset.sed rtl/pkt_rx.sv) | grep -c '^<')" = 1
	@$(call unlimited_sby,proof_bad,tests/cases/unlimited_unloaded.sed)
	test "$$(grep -c '^ *unlimited <= unlimited;$$' $(UNLIMITED)/proof_bad/pkt_rx_mutant.sv)" = 1
	test "$$(cat $(UNLIMITED)/proof_bad/sby.status)" = 2
	test "$$(cut -d ' ' -f 1 $(UNLIMITED)/proof_bad/run/status)" = FAIL
	grep "failed assertion unlimited_miter\.ports_equal " $(UNLIMITED)/proof_bad/sby.log

# Capture gates of the frame banks and the plane buffers, and the period and port gates of the plane
# output. On the design without them, each new gate replaced by a plain wire and the port gate given
# back its enable phase[0], a capture flop that is about to change implies its gate's enable from the
# first edge of its clock after reset, a period or port register that changes at an edge had its
# gate's enable at that edge, and a miter of the designs with and without the gates keeps the
# outputs that are read equal from reset. The plane-output proofs rest on clk_pb running from a read
# request until its data is selected, which task pb_clock proves on the sequencer, and the port
# proofs on every display flag of the sequencer implying display_shift, which task display_shift
# proves in every state. The bad runs take every enable one cycle early, drop port_shift from the
# port enable, check from reset on, compare rd_data without rd_valid, drop shift_issued from the
# sequencer's clk_pb request and display_lit's qualification by shift_on.
GATE_PROOF = $(OWN)/gate_enable
GATE_PROOF_LIMIT_S ?= 300
GATE_PROOF_RTL = $(addprefix rtl/,sram_1024x64.sv frame_store.sv plane_out.sv stream_loss.sv scan_seq.sv clock_ctrl.sv)
GATE_PROOF_FILES = $(addprefix tests/,capture_gate_clock.v capture_gate_models.sv capture_gate_frame_store.sv \
  capture_gate_plane_out.sv capture_gate_pb_clock.sv capture_gate_display.sv capture_gate_proof.sby)
GATE_PROOF_TASKS = frame_store_obligation frame_store_miter plane_out_obligation plane_out_miter pb_clock \
  plane_out_port_obligation display_shift
GATE_BANK_OBLIGATIONS = $(foreach frame,0 1,$(foreach bank,0 1 2,'g_frame[$(frame)].g_bank[$(bank)].obligation'))

.PHONY: gate-enable-proof gate-enable-proof-bad

# $(call gate_sby,TASK,SED): TASK in GATE_PROOF/TASK on the RTL edited by SED (if given), its exit
# status in GATE_PROOF/TASK/sby.status
gate_sby = rm -rf $(GATE_PROOF)/$(1) && mkdir -p $(GATE_PROOF)/$(1) && cp $(GATE_PROOF_FILES) $(GATE_PROOF)/$(1)/ && \
  for file in $(GATE_PROOF_RTL); do $(if $(2),sed -f $(2),cat) $$file > $(GATE_PROOF)/$(1)/$$(basename $$file) || exit 1; done && \
  for unit in frame_store plane_out; do \
    sed -f tests/capture_gate_ungated.sed $(GATE_PROOF)/$(1)/$$unit.sv > $(GATE_PROOF)/$(1)/$${unit}_ungated.sv || exit 1; \
  done && \
  test "$$(cat $(GATE_PROOF)/$(1)/*_ungated.sv | \
    grep -c '^module [a-z_]*_ungated (\|^ *clk_pass u_\(capture\|period\|port\)_gate\|^ *clk_gate u_port_gate_old (')" = 8 && \
  sed -i 's/^timeout .*/timeout $(GATE_PROOF_LIMIT_S)/' $(GATE_PROOF)/$(1)/capture_gate_proof.sby && \
  (cd $(GATE_PROOF)/$(1) && start=$$(date +%s) && \
   timeout --kill-after=10 $$(($(GATE_PROOF_LIMIT_S) + 60)) sby -f -d run capture_gate_proof.sby $(1) > sby.log 2>&1; \
   echo $$? > sby.status; echo "$(1): $$(grep DONE sby.log | tail -1 | sed 's/^.*\] //'), $$(($$(date +%s) - start)) s")

# $(call gate_fails,TASK,SED,ASSERTIONS): TASK must fail, each of ASSERTIONS among its failed assertions
gate_fails = $(call gate_sby,$(1),$(2)) && \
  test "$$(cat $(GATE_PROOF)/$(1)/sby.status)" = 2 && \
  test "$$(cut -d ' ' -f 1 $(GATE_PROOF)/$(1)/run/status)" = FAIL && \
  for assertion in $(3); do \
    grep "failed assertion capture_gate_clock\.harness\." $(GATE_PROOF)/$(1)/sby.log | grep -qF "$$assertion" || \
      { echo "$(1): $$assertion did not fail"; exit 1; }; \
  done && \
  echo "$(1): fails as expected"

# passes on the prover's explicit PASS of every task alone, so a time-out, an error or an unknown fails
gate-enable-proof: $(GATE_PROOF_FILES) $(GATE_PROOF_RTL) tests/capture_gate_ungated.sed
	@status=0; \
	for task in $(GATE_PROOF_TASKS); do \
	  $(call gate_sby,$$task,) || status=1; \
	  if test "$$(cat $(GATE_PROOF)/$$task/sby.status)" = 0 && \
	     test "$$(cut -d ' ' -f 1 $(GATE_PROOF)/$$task/run/status)" = PASS && \
	     tail -1 $(GATE_PROOF)/$$task/sby.log | grep -q "DONE (PASS, rc=0)$$"; then \
	    echo "PASS $$task"; \
	  else \
	    echo "FAIL $$task"; status=1; \
	  fi; \
	done; \
	exit $$status

gate-enable-proof-bad: $(GATE_PROOF_FILES) $(GATE_PROOF_RTL) tests/capture_gate_ungated.sed tests/cases/capture_gate_early.sed \
                       tests/cases/pb_request_short.sed tests/cases/port_gate_early.sed tests/cases/period_gate_early.sed \
                       tests/cases/display_lit_unqualified.sed
	test "$$(cat rtl/frame_store.sv rtl/plane_out.sv | sed -f tests/cases/capture_gate_early.sed | \
	  diff - <(cat rtl/frame_store.sv rtl/plane_out.sv) | grep -c '^<')" = 3
	test "$$(sed -f tests/cases/pb_request_short.sed rtl/scan_seq.sv | diff - rtl/scan_seq.sv | grep -c '^<')" = 1
	test "$$(sed -f tests/cases/port_gate_early.sed rtl/plane_out.sv | diff - rtl/plane_out.sv | grep -c '^<')" = 1
	test "$$(sed -f tests/cases/period_gate_early.sed rtl/plane_out.sv | diff - rtl/plane_out.sv | grep -c '^<')" = 1
	test "$$(sed -f tests/cases/display_lit_unqualified.sed rtl/scan_seq.sv | diff - rtl/scan_seq.sv | grep -c '^<')" = 1
	@$(call gate_fails,frame_store_early,tests/cases/capture_gate_early.sed,$(GATE_BANK_OBLIGATIONS))
	@$(call gate_fails,frame_store_miter_early,tests/cases/capture_gate_early.sed,data_equal)
	@$(call gate_fails,frame_store_reset_window,,obligation)
	@$(call gate_fails,frame_store_data_always,,data_equal)
	@$(call gate_fails,plane_out_early,tests/cases/capture_gate_early.sed,obligation_0 obligation_1)
	@$(call gate_fails,plane_out_miter_early,tests/cases/capture_gate_early.sed,ports_equal)
	@$(call gate_fails,plane_out_reset_window,,obligation_)
	@$(call gate_fails,pb_clock_short,tests/cases/pb_request_short.sed,pb_clock_on)
	@$(call gate_fails,plane_out_port_early,tests/cases/port_gate_early.sed,port_obligation)
	@$(call gate_fails,plane_out_period_early,tests/cases/period_gate_early.sed,period_obligation)
	@$(call gate_fails,plane_out_miter_port_early,tests/cases/port_gate_early.sed,ports_equal)
	@$(call gate_fails,display_shift_unqualified,tests/cases/display_lit_unqualified.sed,display_flags_shift)

# netlist of the layout
$(OWN)/netlist/coquina_sfmt.v: $(OWN_DEF) scripts/write_netlist.tcl
	mkdir -p $(OWN)/netlist
	LAYOUT_DEF=$< NETLIST=$@ $(OPENROAD) -exit -no_init scripts/write_netlist.tcl > $(OWN)/netlist/netlist.log 2>&1

# scan shift through every chain of the stitched layout

$(OWN)/scan/chain_lengths.svh: $(OWN_DEF) scripts/scan_chains.py
	mkdir -p $(OWN)/scan
	cd scripts && python3 scan_chains.py $(abspath $<) $(abspath $@) | tee $(abspath $(OWN)/scan/chains.txt); test $${PIPESTATUS[0]} -eq 0

$(OWN)/scan/files.f: $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v
	mkdir -p $(OWN)/scan
	printf '%s\n' $(abspath $^) $(SRAM_MODELS) tests/scan_shift_tb.sv > $@

scan-shift: $(OWN)/scan/files.f $(OWN)/scan/chain_lengths.svh
	$(call four_state_sim,$<,scan_shift_tb,$(OWN)/scan/sim.log,+incdir+$(OWN)/scan)
	python3 scripts/scan_shift.py $(OWN)/scan/sim.log $(OWN)/scan/chain_lengths.svh

scan-shift-bad: $(OWN)/scan/files.f $(OWN)/scan/chain_lengths.svh
	sed -f tests/cases/scan_shift_cut.sed $(OWN)/netlist/coquina_sfmt.v > $(OWN)/scan/cut.v
	! cmp -s $(OWN)/netlist/coquina_sfmt.v $(OWN)/scan/cut.v
	sed 's|netlist/coquina_sfmt.v$$|scan/cut.v|' $< > $(OWN)/scan/cut.f
	$(call four_state_sim,$(OWN)/scan/cut.f,scan_shift_tb,$(OWN)/scan/cut.log,+incdir+$(OWN)/scan)
	! python3 scripts/scan_shift.py $(OWN)/scan/cut.log $(OWN)/scan/chain_lengths.svh
	grep -q "wrong [1-9]" $(OWN)/scan/cut.log

# the chain trace with an idle spare flop stitched in front of a chain flop, and with the same spare
# clocked from that flop's clock net as a spare in use, which the trace must accept
SPARE_CASES = $(OWN)/cases/spare_chain

scan-chains-bad: $(OWN_DEF) tests/cases/spare_on_chain.py
	mkdir -p $(SPARE_CASES)
	python3 tests/cases/spare_on_chain.py $< $(SPARE_CASES)/idle.def $(SPARE_CASES)/used.def
	cd scripts && python3 scan_chains.py $(abspath $(SPARE_CASES))/used.def $(abspath $(SPARE_CASES))/used.svh \
	  > $(abspath $(SPARE_CASES))/used.log
	grep "^flops on chains\|^scan chains" $(SPARE_CASES)/used.log
	! (cd scripts && python3 scan_chains.py $(abspath $(SPARE_CASES))/idle.def $(abspath $(SPARE_CASES))/idle.svh) \
	  > $(SPARE_CASES)/idle.log
	grep "^flops on chains\|^scan chains" $(SPARE_CASES)/idle.log
	grep -q "^scan chains: FAIL, idle spare flop spare_g[0-9]*_sdf[a-z0-9_]* is on a chain" $(SPARE_CASES)/idle.log

# the chain trace with one chain flop bypassed, its scan source wired straight to the next flop, so the
# chain still reaches scan_out and the off-chain flop must be the only fault
BYPASS_CASES = $(OWN)/cases/chain_bypass

scan-chains-bypass-bad: $(OWN_DEF) tests/cases/chain_bypass.py
	mkdir -p $(BYPASS_CASES)
	python3 tests/cases/chain_bypass.py $< $(BYPASS_CASES)/bypass.def | tee $(BYPASS_CASES)/bypass.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	! (cd scripts && python3 scan_chains.py $(abspath $(BYPASS_CASES))/bypass.def $(abspath $(BYPASS_CASES))/bypass.svh) \
	  > $(BYPASS_CASES)/bypass.log
	grep "^flops on chains\|^scan chains" $(BYPASS_CASES)/bypass.log
	test $$(grep -c "^scan chains: FAIL" $(BYPASS_CASES)/bypass.log) -eq 1
	grep -qxF "scan chains: FAIL, 1 scan flop outside the idle spares is on no chain, first $$(cut -d' ' -f3 $(BYPASS_CASES)/bypass.txt)" \
	  $(BYPASS_CASES)/bypass.log

# standby against full-load standard-cell power, with the bench's activity on the layout's netlist
$(OWN)/power/files.f: $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v $(DESIGN_JSON)
	mkdir -p $(OWN)/power
	printf '%s\n' $(abspath $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v) $(SRAM_MODELS) > $@
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))" >> $@

BENCH_SOURCES = $(wildcard tb/*.sv tb/*.svh model/*.sv)

# $(call bench_args,RUN): the arguments of a run of design.json, its clock period included
bench_args = $(shell python3 -c "import json, sys; runs = json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']; \
  found = [run for run in runs if run.split()[0] == '+test=$(1)']; print(found[0] if len(found) == 1 else '+test=$(1)_not_in_design_json')")

$(OWN)/power/workload.vcd: $(OWN)/power/files.f $(BENCH_SOURCES)
	$(call four_state_sim,$<,coquina_tb,$(OWN)/power/workload.log,+incdir+tb -vcd $@ $(call bench_args,workload))
	grep -q "^BENCH PASS" $(OWN)/power/workload.log

$(OWN)/power/standby.vcd: $(OWN)/power/files.f $(BENCH_SOURCES)
	$(call four_state_sim,$<,coquina_tb,$(OWN)/power/standby.log,+incdir+tb -vcd $@ $(call bench_args,standby))
	grep -q "^BENCH PASS" $(OWN)/power/standby.log

# $(call power_run,DEF,SDC,WORKLOAD_VCD,STANDBY_VCD,LOG)
power_run = POWER_SCOPE=coquina_tb/dut POWER_WORKLOAD=$(3) POWER_STANDBY=$(4) LAYOUT_DEF=$(1) LAYOUT_SDC=$(2) \
  LAYOUT_CORNER=typ LAYOUT_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/typ.spef) \
  $(OPENROAD) -exit -no_init -threads 4 scripts/power_ratio.tcl > $(5) 2>&1; status=$$?; \
  grep -v "^\[INFO\|^OpenROAD \|^Features \|^This program\|^Components of" $(5); exit $$status

power-ratio: $(OWN)/power/workload.vcd $(OWN)/power/standby.vcd
	@$(call power_run,$(OWN_DEF),constraints/func.sdc,$(OWN)/power/workload.vcd,$(OWN)/power/standby.vcd,$(OWN)/power/ratio.log)

# activity from runs at the 1.x period, which the power script must refuse
power-period-bad:
	mkdir -p $(OWN)/cases
	python3 tests/cases/power_cases.py $(OWN)/cases/period_full.vcd $(OWN)/cases/period_standby.vcd 9615
	! python3 scripts/vcd_period.py $(OWN)/cases/period_full.vcd tb/dut/clk_core 8.333 > $(OWN)/cases/period.log
	cat $(OWN)/cases/period.log
	grep -q "FAIL, tb/dut/clk_core runs at 9.615 ns" $(OWN)/cases/period.log

# release rows of the sign-off command's report
release-power:
	@python3 scripts/release_rows.py --check release-power --pending signoff/pending report --report $(SIGNOFF_REPORT) \
	  --max power_mw=$(RELEASE_POWER_MW)

release-slack:
	@python3 scripts/release_rows.py --check release-slack --pending signoff/pending report --report $(SIGNOFF_REPORT) \
	  --min setup_slack_ns=$(RELEASE_SETUP_NS) --min hold_slack_ns=$(RELEASE_HOLD_NS)

# reports over the power row and under the hold row, one without a report and one with figures that are
# missing or not numbers; the power miss is listed as pending in the case's list and must still fail
RELEASE_CASES = $(OWN)/cases/release

release-power-bad:
	mkdir -p $(RELEASE_CASES)
	! python3 scripts/release_rows.py --check release-power --pending tests/cases/release_pending report \
	  --report tests/cases/release_report_bad.json --max power_mw=$(RELEASE_POWER_MW) > $(RELEASE_CASES)/power.log
	cat $(RELEASE_CASES)/power.log
	grep -q "^release-power: FAIL, power_mw 22\.000 over 20\.8$$" $(RELEASE_CASES)/power.log
	grep -q "^release-power: the miss is listed in tests/cases/release_pending: " $(RELEASE_CASES)/power.log
	rm -f $(RELEASE_CASES)/absent.json
	! python3 scripts/release_rows.py --check release-power --pending tests/cases/release_pending report \
	  --report $(RELEASE_CASES)/absent.json --max power_mw=$(RELEASE_POWER_MW) > $(RELEASE_CASES)/absent.log
	cat $(RELEASE_CASES)/absent.log
	grep -q "^release-power: FAIL, no report " $(RELEASE_CASES)/absent.log

release-slack-bad:
	mkdir -p $(RELEASE_CASES)
	! python3 scripts/release_rows.py --check release-slack --pending tests/cases/release_pending report \
	  --report tests/cases/release_report_bad.json --min setup_slack_ns=$(RELEASE_SETUP_NS) \
	  --min hold_slack_ns=$(RELEASE_HOLD_NS) > $(RELEASE_CASES)/slack.log
	cat $(RELEASE_CASES)/slack.log
	grep -q "^release-slack: FAIL, hold_slack_ns 0\.020 under 0\.028$$" $(RELEASE_CASES)/slack.log
	test $$(grep -c "^release-slack: FAIL" $(RELEASE_CASES)/slack.log) -eq 1
	! python3 scripts/release_rows.py --check release-slack --pending tests/cases/release_pending report \
	  --report tests/cases/release_report_unparsed.json --min setup_slack_ns=$(RELEASE_SETUP_NS) \
	  --min hold_slack_ns=$(RELEASE_HOLD_NS) > $(RELEASE_CASES)/unparsed.log
	cat $(RELEASE_CASES)/unparsed.log
	grep -q "^release-slack: FAIL, setup_slack_ns is not a number ('n/a')$$" $(RELEASE_CASES)/unparsed.log
	grep -q "^release-slack: FAIL, hold_slack_ns missing from the report$$" $(RELEASE_CASES)/unparsed.log

power-ratio-bad: $(OWN)/cases/sh_clk_window_bad.def
	python3 tests/cases/power_cases.py $(OWN)/cases/power_full.vcd $(OWN)/cases/power_standby.vcd
	@! ( $(call power_run,$<,tests/cases/timing_small.sdc,$(OWN)/cases/power_full.vcd,$(OWN)/cases/power_standby.vcd,$(OWN)/cases/power.log) )
	grep -q "FAIL, standby is" $(OWN)/cases/power.log

# full-load window of the workload run, the same cut as the power script's
$(OWN)/power/workload_full_load.vcd: $(OWN)/power/workload.vcd
	python3 scripts/vcd_window.py $< $@ $$(sed -n 's/^FIGURE full_load_from_ns //p' $(OWN)/power/workload.log) \
	  $$(sed -n 's/^FIGURE full_load_to_ns //p' $(OWN)/power/workload.log)

# share of clocked edges at which no register behind a clock gate, a regional subtree or an ungated
# unit changes, in full load and in standby, ranked by register clock edges spent while idle
.PHONY: clock-idle-share clock-idle-share-bad

clock-idle-share: $(OWN)/power/workload_full_load.vcd $(OWN)/power/standby.vcd
	python3 scripts/clock_idle_share.py $(OWN_DEF) $(OWN)/power/idle_share.tsv --top 20 \
	  workload=$(OWN)/power/workload_full_load.vcd standby=$(OWN)/power/standby.vcd

# the standby activity cut short, which the script must refuse
clock-idle-share-bad: $(OWN)/power/standby.vcd
	mkdir -p $(OWN)/cases
	head -n 1500000 $< > $(OWN)/cases/idle_cut.vcd
	cp $(OWN)/power/standby.log $(OWN)/cases/idle_cut.log
	! python3 scripts/clock_idle_share.py $(OWN_DEF) $(OWN)/cases/idle_cut.tsv standby=$(OWN)/cases/idle_cut.vcd \
	  > $(OWN)/cases/idle_share.log
	cat $(OWN)/cases/idle_share.log
	grep -q "FAIL, .*idle_cut.vcd ends at [0-9]* ns, before the run's end" $(OWN)/cases/idle_share.log

# layout stages
# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ, and a stage's own stamp is a copy of its inputs' stamp.
STAMPS = $(BUILD)/stamps

define hash_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/config.mk flow/fill.mk constraints/func.sdc flow/pins.tcl flow/pin_order.txt \
                   flow/tracks.tcl flow/scan_replace.tcl flow/tie_share.tcl flow/floorplan_query.tcl flow/macros.tcl flow/pdn.tcl flow/check_grid.tcl flow/fastroute.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/clock_taps.tcl flow/post_global_place.tcl flow/corner_turn_stage.tcl flow/spare_cells.tcl flow/port_cells.tcl flow/scan_stitch.tcl flow/port_loads.tcl flow/sram_capture.tcl flow/check_place.tcl
CTS_INPUTS = $(STAMPS)/place flow/clock_trunk.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/macro_clock_offset.tcl flow/clock_slew.tcl $(STAMPS)/cts_args
ROUTE_INPUTS = $(STAMPS)/cts flow/input_diodes.tcl
ECO_INPUTS = $(STAMPS)/route flow/eco.tcl flow/clock_balance.tcl flow/cut_resistance.tcl flow/clock_nets.tcl flow/macro_offset_eco.tcl flow/fill.mk flow/rules_scaled.py $(ECO_STEPS) constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS = $(STAMPS)/eco

.PHONY: FORCE cts route eco final signoff views power-sources layout-picture
FORCE:

$(STAMPS)/floorplan.in: $(FLOORPLAN_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/place.in: $(PLACE_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/cts.in: $(CTS_INPUTS) FORCE ; $(hash_inputs)

# the tree builder's own limits, kept apart so that other changes to the tools' make include leave
# the tree alone
$(STAMPS)/cts_args: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(CTS_TOOL_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/route.in: $(ROUTE_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/eco.in: $(ECO_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/final.in: $(FINAL_INPUTS) FORCE ; $(hash_inputs)

$(STAMPS)/floorplan: $(STAMPS)/floorplan.in
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/objects $(BUILD)/flow/reports
	$(FLOW) floorplan
	cp $< $@

$(STAMPS)/place: $(STAMPS)/place.in
	$(FLOW) do-place
	cp $< $@

$(STAMPS)/cts: $(STAMPS)/cts.in
	$(FLOW) do-cts
	cp $< $@

$(STAMPS)/route: $(STAMPS)/route.in
	$(FLOW) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_base.odb
	cp $< $@

# ECO on the routed database: input buffers, then timing repair in shift mode and again in
# functional mode, each mode in a session of its own at both corners
ECO_MAX_RULES = $(BUILD)/flow/rcx_max.rules
ECO_RUN = RESULTS_DIR=$(abspath $(RESULTS)) PROJECT_DIR=$(CURDIR) ECO_STEPS=$(ECO_STEPS) ECO_MAX_RULES=$(abspath $(ECO_MAX_RULES)) \
  $(LAYOUT_SHELL) -threads 8 -exit flow/eco.tcl

# the kit's extraction rules with the capacitance of the sign-off command's slow corner
# (order only: the stage's hash of its inputs holds the generator)
$(ECO_MAX_RULES): $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules flow/rules_scaled.py
	mkdir -p $(dir $@)
	python3 flow/rules_scaled.py $< 1.12 > $@

$(STAMPS)/eco: $(STAMPS)/eco.in | $(ECO_MAX_RULES)
	ECO_MODE=shift ECO_IN=5_route_base ECO_OUT=5_eco_shift $(ECO_RUN) > $(BUILD)/flow/logs/ihp-sg13g2/coquina_sfmt/base/5_4_eco_shift.log 2>&1
	ECO_MODE=func ECO_IN=5_eco_shift ECO_OUT=5_route $(ECO_RUN) > $(BUILD)/flow/logs/ihp-sg13g2/coquina_sfmt/base/5_5_eco_func.log 2>&1
	grep -h "^eco\|^worst slack" $(BUILD)/flow/logs/ihp-sg13g2/coquina_sfmt/base/5_4_eco_shift.log $(BUILD)/flow/logs/ihp-sg13g2/coquina_sfmt/base/5_5_eco_func.log
	cp $< $@

$(STAMPS)/final: $(STAMPS)/final.in
	$(FLOW) do-finish do-gds
	cp $< $@

cts: $(STAMPS)/cts
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final

# stream-loss count held at 255, on its module alone
# At the block's ports it takes 256 refreshes (7.4 million cycles), more than the bench's time allows.
HOLD_255 = $(BUILD)/stream_loss_hold

.PHONY: stream-loss-hold stream-loss-hold-bad
stream-loss-hold: $(OWN)/cells.v
	rm -rf $(HOLD_255) && mkdir -p $(HOLD_255)
	printf '%s\n' $(OWN)/cells.v rtl/clk_gate.sv rtl/stream_loss.sv tests/stream_loss_hold_tb.sv > $(HOLD_255)/files.f
	$(call four_state_sim,$(HOLD_255)/files.f,stream_loss_hold_tb,$(HOLD_255)/sim.log)
	tail -1 $(HOLD_255)/sim.log
	test "$$(cat $(HOLD_255)/sim.log.status)" = 0
	grep -q "^HOLD_255 PASS" $(HOLD_255)/sim.log

# the same check on a stand-in whose count wraps
stream-loss-hold-bad:
	rm -rf $(HOLD_255)_bad && mkdir -p $(HOLD_255)_bad
	printf '%s\n' tests/cases/stream_loss_wrap.sv tests/stream_loss_hold_tb.sv > $(HOLD_255)_bad/files.f
	$(call four_state_sim,$(HOLD_255)_bad/files.f,stream_loss_hold_tb,$(HOLD_255)_bad/sim.log)
	tail -1 $(HOLD_255)_bad/sim.log
	grep -q "^HOLD_255 FAIL" $(HOLD_255)_bad/sim.log

# release 1.1, rebuilt from its own commit in a clone of its own, and signed off there
RELEASE_1_1_COMMIT = f695a1e251de7f801473a7ce8deb8c9c9a400a53
RELEASE_1_1 = $(BUILD)/release_1_1
RELEASE_1_1_RESULTS = $(RELEASE_1_1)/build/flow/results/ihp-sg13g2/coquina_sfmt/base
RELEASE_1_1_FLOORPLAN = $(RELEASE_1_1_RESULTS)/2_floorplan.def

.PHONY: release-1.1 release-1.1-floorplan
$(RELEASE_1_1)/Makefile:
	rm -rf $(RELEASE_1_1)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_1_1)
	git -C $(RELEASE_1_1) checkout -q $(RELEASE_1_1_COMMIT)

$(RELEASE_1_1_FLOORPLAN): $(RELEASE_1_1)/Makefile
	$(MAKE) -C $(RELEASE_1_1) floorplan > $(BUILD)/release_1_1_floorplan.log 2>&1 || { tail -20 $(BUILD)/release_1_1_floorplan.log; exit 1; }
	LAYOUT_ODB=$(RELEASE_1_1_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_SHELL) -exit -no_init scripts/write_def.tcl \
	  > $(BUILD)/release_1_1_def.log 2>&1 || { tail -20 $(BUILD)/release_1_1_def.log; exit 1; }

release-1.1-floorplan: $(RELEASE_1_1_FLOORPLAN)

release-1.1: $(RELEASE_1_1)/Makefile
	$(MAKE) -C $(RELEASE_1_1) signoff

# release 2.0, rebuilt in the same way
# Its floorplan was the start of the frozen ports, pins, pin order and outline of release 2.1, which
# is a drop-in for it.
RELEASE_2_0_COMMIT = dd588f8c3b20f66ab7ebacb61caa7bb54259a2a4
RELEASE_2_0 = $(BUILD)/release_2_0
RELEASE_2_0_RESULTS = $(RELEASE_2_0)/build/flow/results/ihp-sg13g2/coquina_sfmt/base
RELEASE_2_0_FLOORPLAN = $(RELEASE_2_0_RESULTS)/2_floorplan.def

.PHONY: release-2.0 release-2.0-floorplan
$(RELEASE_2_0)/Makefile:
	rm -rf $(RELEASE_2_0)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_2_0)
	git -C $(RELEASE_2_0) checkout -q $(RELEASE_2_0_COMMIT)

$(RELEASE_2_0_FLOORPLAN): $(RELEASE_2_0)/Makefile
	$(MAKE) -C $(RELEASE_2_0) floorplan > $(BUILD)/release_2_0_floorplan.log 2>&1 || { tail -20 $(BUILD)/release_2_0_floorplan.log; exit 1; }
	LAYOUT_ODB=$(RELEASE_2_0_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_SHELL) -exit -no_init scripts/write_def.tcl \
	  > $(BUILD)/release_2_0_def.log 2>&1 || { tail -20 $(BUILD)/release_2_0_def.log; exit 1; }

release-2.0-floorplan: $(RELEASE_2_0_FLOORPLAN)

release-2.0: $(RELEASE_2_0)/Makefile
	$(MAKE) -C $(RELEASE_2_0) signoff

# release 2.1, rebuilt in the same way
# Its floorplan is the start of the frozen ports and pin order, which the compact derivative keeps.
RELEASE_2_1_COMMIT = 6ffd0f67c70acd109133952082b0d8f9cc287e0e
RELEASE_2_1 = $(BUILD)/release_2_1
RELEASE_2_1_RESULTS = $(RELEASE_2_1)/build/flow/results/ihp-sg13g2/coquina_sfmt/base
RELEASE_2_1_FLOORPLAN = $(RELEASE_2_1_RESULTS)/2_floorplan.def

.PHONY: release-2.1 release-2.1-floorplan
$(RELEASE_2_1)/Makefile:
	rm -rf $(RELEASE_2_1)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_2_1)
	git -C $(RELEASE_2_1) checkout -q $(RELEASE_2_1_COMMIT)

$(RELEASE_2_1_FLOORPLAN): $(RELEASE_2_1)/Makefile
	$(MAKE) -C $(RELEASE_2_1) floorplan > $(BUILD)/release_2_1_floorplan.log 2>&1 || { tail -20 $(BUILD)/release_2_1_floorplan.log; exit 1; }
	LAYOUT_ODB=$(RELEASE_2_1_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_SHELL) -exit -no_init scripts/write_def.tcl \
	  > $(BUILD)/release_2_1_def.log 2>&1 || { tail -20 $(BUILD)/release_2_1_def.log; exit 1; }

release-2.1-floorplan: $(RELEASE_2_1_FLOORPLAN)

release-2.1: $(RELEASE_2_1)/Makefile
	$(MAKE) -C $(RELEASE_2_1) signoff

# added cells by class at every stage database, a report
CELL_STAGES = 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt \
              5_route_base 5_eco_shift 5_route 6_final
CELL_LISTS = $(BUILD)/cell_classes

.PHONY: cell-classes
cell-classes:
	mkdir -p $(CELL_LISTS)
	for stage in $(CELL_STAGES); do \
	  test -f $(RESULTS)/$$stage.odb || { echo "cell classes: no $(RESULTS)/$$stage.odb"; exit 1; }; \
	  CELL_DB=$(RESULTS)/$$stage.odb CELL_LIST=$(CELL_LISTS)/$$stage.txt $(LAYOUT_SHELL) -exit scripts/cell_classes.tcl \
	    > $(CELL_LISTS)/$$stage.log 2>&1 || { cat $(CELL_LISTS)/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_classes.py $(foreach stage,$(CELL_STAGES),$(CELL_LISTS)/$(stage).txt) | tee $(CELL_LISTS)/classes.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# sign-off from the routed layout
# Every stage is brought up to date first, to the GDS and the hand-off views, which the sign-off
# command compares with the committed ones. The sign-off command and the project's own checks then
# both run, and the target fails if either does.
ROUTED_DEF = $(RESULTS)/6_final.def
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# every result: the layout to GDS and its hand-off views
.PHONY: all
all: final views

# the sign-off command and the own checks, side by side
# $(call signoff_beside_own,CONFIG,OUT,OWN_TARGET): the sign-off command and the own checks side by side
signoff_beside_own = mkdir -p $(BUILD)/signoff; \
  ( signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(2) > $(2).log 2>&1; echo $$? > $(2).status ) & \
  $(MAKE) --no-print-directory $(3); own=$$?; wait; cat $(2).log; \
  test "$$(cat $(2).status)" = 0 -a $$own -eq 0

# The report checks read the command's report once it is done. An earlier run's report is removed
# first, so that a run which writes none fails them.
signoff: final views $(RELEASE_2_1_FLOORPLAN)
	python3 flow/power_sources.py --check $(ROUTED_DEF) $(CONFIG)
	rm -f $(SIGNOFF_REPORT)
	@status=0; \
	( $(call signoff_beside_own,$(CONFIG),$(BUILD)/signoff/$(LEVEL),own-checks OWN_DEF=$(FINAL_DEF)) ) || status=1; \
	for check in $(REPORT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "check $$check: pass"; \
	  else echo "check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

power-sources: final
	python3 flow/power_sources.py $(ROUTED_DEF) $(CONFIG)

# hand-off views
# Each corner's model is written in a session of its own, and from an SDC without its driving
# cells, which write_timing_model would otherwise count into every arc.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_INPUTS = $(STAMPS)/final flow/views.tcl flow/cut_resistance.tcl flow/views_sdc.tcl scripts/lef_antenna.tcl scripts/view_header.py \
              scripts/netlist_fill.py flow/fill.mk constraints/func.sdc constraints/shift.sdc tools/tools.mk
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# $(call netlist_fill,NETLIST,LOG): fails on a netlist that holds a fill cell
netlist_fill = python3 scripts/netlist_fill.py $(1) $(CELL_LEF) $(FILL_CELLS) > $(2); status=$$?; cat $(2); exit $$status
VIEW_RUN = RESULTS_DIR=$(abspath $(RESULTS)) VIEW_DIR=$(abspath $(VIEWS)) PROJECT_DIR=$(CURDIR) $(LAYOUT_SHELL) -threads 4 -exit
TEXT_VIEWS = coquina_sfmt.lef $(VIEW_CORNERS:%=coquina_sfmt_%.lib) $(VIEW_MODES:%=coquina_sfmt_%.sdc)
LARGE_VIEWS = coquina_sfmt.gds coquina_sfmt.v $(VIEW_CORNERS:%=coquina_sfmt_%.spef)
STA ?= sta

.PHONY: views-list views-update views-sdc-read views-sdc-read-bad views-fill-bad model-check model-check-bad

views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(VIEW_INPUTS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/raw
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/raw/func_undriven.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEWS))/raw/func_undriven.sdc $(VIEW_RUN) flow/views.tcl \
	    > $(VIEWS)/raw/$$corner.log 2>&1 || { tail -5 $(VIEWS)/raw/$$corner.log; exit 1; }; \
	  python3 scripts/view_header.py "generated by flow/views.tcl (make views) from the routed layout, $$corner corner" \
	    $(VIEWS)/raw/coquina_sfmt_$$corner.lib $(VIEWS)/coquina_sfmt_$$corner.lib || exit 1; \
	done
	grep "^antenna areas" $(VIEWS)/raw/slow.log
	$(call netlist_fill,$(VIEWS)/coquina_sfmt.v,$(VIEWS)/raw/netlist_fill.log)
	python3 scripts/view_header.py "generated by flow/views.tcl and scripts/lef_antenna.tcl (make views) from the routed layout" \
	  $(VIEWS)/raw/coquina_sfmt.lef $(VIEWS)/coquina_sfmt.lef
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(VIEW_RUN) flow/views_sdc.tcl > $(VIEWS)/raw/$$mode.log 2>&1 || { tail -5 $(VIEWS)/raw/$$mode.log; exit 1; }; \
	  python3 scripts/view_header.py "generated by flow/views_sdc.tcl (make views) from constraints/$$mode.sdc on the routed layout" \
	    $(VIEWS)/raw/coquina_sfmt_$$mode.sdc $(VIEWS)/coquina_sfmt_$$mode.sdc || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/coquina_sfmt.gds
	cd $(VIEWS) && ls -l $(TEXT_VIEWS) $(LARGE_VIEWS)
	touch $@

# the large views, for the release history
views-list: $(VIEWS)/views.done
	@cd $(VIEWS) && for view in $(LARGE_VIEWS); do \
	  printf '%-26s %12s bytes  sha256 %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done

# the small text views, committed under views/
views-update: $(VIEWS)/views.done
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) views/

# the hand-off netlist with one fill cell put back, which the views step's netlist check must refuse
views-fill-bad: $(VIEWS)/views.done tests/cases/netlist_fill.sed
	mkdir -p $(BUILD)/views_fill_bad
	sed -f tests/cases/netlist_fill.sed $(VIEWS)/coquina_sfmt.v > $(BUILD)/views_fill_bad/coquina_sfmt.v
	test "$$(diff $(VIEWS)/coquina_sfmt.v $(BUILD)/views_fill_bad/coquina_sfmt.v | grep -c '^>')" = 1
	! ( $(call netlist_fill,$(BUILD)/views_fill_bad/coquina_sfmt.v,$(BUILD)/views_fill_bad/netlist_fill.log) )
	grep -qx "FAIL 1 instances of fill cell sg13g2_fill_8, first FILLER_views_bad" $(BUILD)/views_fill_bad/netlist_fill.log

# each mode's SDC against the hand-off netlist in the timer, failing on any warning
SDC_READ = $(BUILD)/sdc_read

# $(call sdc_read,SDC,LOG)
sdc_read = VIEW_NETLIST=$(VIEWS)/coquina_sfmt.v VIEW_SDC=$(1) $(STA) -no_init -no_splash -exit scripts/sdc_read.tcl > $(2) 2>&1; \
  status=$$?; grep -i "warning\|error" $(2); grep "^sdc read: " $(2); \
  test $$status -eq 0 && ! grep -qi "warning\|error" $(2) && grep -q "^sdc read: .* clocks" $(2)

views-sdc-read: $(VIEWS)/views.done
	@mkdir -p $(SDC_READ); status=0; \
	for mode in $(VIEW_MODES); do \
	  ( $(call sdc_read,$(VIEWS)/coquina_sfmt_$$mode.sdc,$(SDC_READ)/$$mode.log) ) || status=1; \
	done; exit $$status

views-sdc-read-bad: $(VIEWS)/views.done
	mkdir -p $(SDC_READ)
	sed -f tests/cases/sdc_unmatched.sed $(VIEWS)/coquina_sfmt_func.sdc > $(SDC_READ)/unmatched.sdc
	! cmp -s $(VIEWS)/coquina_sfmt_func.sdc $(SDC_READ)/unmatched.sdc
	! ( $(call sdc_read,$(SDC_READ)/unmatched.sdc,$(SDC_READ)/unmatched.log) )
	grep -q "stage9.* not found" $(SDC_READ)/unmatched.log

# each corner's model against flat timing of the routed block, one session a corner
MODEL_CHECK = $(BUILD)/model_check

# $(call model_run,CORNER,LIBERTY,LOG)
model_run = MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_WRAPPER=$(MODEL_CHECK)/model_top_$(1).v \
  VIEW_NETLIST=$(VIEWS)/coquina_sfmt.v VIEW_SPEF=$(VIEWS)/coquina_sfmt_$(1).spef VIEW_SDC=$(MODEL_CHECK)/func_undriven.sdc \
  $(STA) -no_init -no_splash -threads 4 -exit scripts/model_check.tcl > $(3) 2>&1; status=$$?; \
  grep "^worst\|^model check" $(3); test $$status -eq 0 && grep -q "^model check ($(1)): PASS" $(3)

$(MODEL_CHECK)/func_undriven.sdc: $(VIEWS)/views.done
	mkdir -p $(MODEL_CHECK)
	grep -v set_driving_cell $(VIEWS)/coquina_sfmt_func.sdc > $@

model-check: $(MODEL_CHECK)/func_undriven.sdc
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  ( $(call model_run,$$corner,$(VIEWS)/coquina_sfmt_$$corner.lib,$(MODEL_CHECK)/$$corner.log) ) || status=1; \
	done; exit $$status

model-check-bad: $(MODEL_CHECK)/func_undriven.sdc
	python3 tests/cases/model_arc.py $(VIEWS)/coquina_sfmt_slow.lib $(MODEL_CHECK)/altered_slow.lib
	! ( $(call model_run,slow,$(MODEL_CHECK)/altered_slow.lib,$(MODEL_CHECK)/altered_slow.log) )
	grep -q "^model check (slow): FAIL, s_axis_tvalid setup differs by +0\.0[45]" $(MODEL_CHECK)/altered_slow.log

# picture of the routed block
layout-picture: doc/layout.png

# The routes give more than 256 colors, so the picture stays RGB at 5 um a pixel to keep it under 300 KB.
doc/layout.png: $(STAMPS)/final flow/picture.tcl
	ROUTED_DEF=$(ROUTED_DEF) PICTURE=$(abspath $(BUILD))/layout_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	test $$(stat -c %s $(BUILD)/layout_routed.png) -lt 300000
	cp $(BUILD)/layout_routed.png $@
