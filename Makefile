SHELL := /bin/bash
BUILD = build
N_LANES ?= 4

include tools/tools.mk
OPENROAD ?= openroad

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

RESULTS = $(BUILD)/flow/results/ihp-sg13g2/coquina_sfmt/base
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: synth floorplan place timing early check-floorplan check-floorplan-bad picture clean-flow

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

early: $(PLACED_DEF)
	signoff run signoff/coquina_sfmt.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

check-floorplan-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/config.mk

picture: doc/layout_placed.png

doc/layout_placed.png: $(PLACED_DEF) scripts/picture.tcl scripts/png_palette.py
	PLACED_DEF=$(PLACED_DEF) PICTURE=$(BUILD)/layout_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/picture.tcl
	python3 scripts/png_palette.py $(BUILD)/layout_placed.png $@

clean-flow:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/objects $(BUILD)/flow/reports

# continuous integration: function, flow through placement, equivalence of the placed netlist, early
# sign-off, floorplan targets
CI_STEPS = ci-signoff bench-blanked-bad place equiv-place early check-floorplan check-floorplan-bad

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
	signoff run signoff/coquina_sfmt.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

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

OWN_CHECKS = clock-tree gated-share sh-clk-window power-ratio utilization tm2-spacing x-after-reset scan-shift
OWN_BAD = $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: own-checks own-bad $(OWN_CHECKS) $(OWN_BAD)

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

clock-tree:
	@$(call corner_runs,scripts/clock_tree_report.tcl,$(OWN_DEF),constraints/func.sdc,$(OWN)/clock_tree,$(OWN_CORNERS))

sh-clk-window:
	@$(call corner_runs,scripts/sh_clk_window.tcl,$(OWN_DEF),constraints/func.sdc,$(OWN)/sh_clk_window,$(OWN_CORNERS))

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
	cd scripts && python3 utilization.py $(abspath $(OWN_DEF))

utilization-bad:
	mkdir -p $(OWN)/cases
	! (cd scripts && python3 utilization.py ../tests/cases/utilization_bad.def) > $(OWN)/cases/utilization.log
	grep -q "FAIL, .* outside" $(OWN)/cases/utilization.log

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL_GDS) coquina_sfmt

tm2-spacing-bad:
	mkdir -p $(OWN)/cases
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad.py $(OWN)/cases/tm2_spacing_bad.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(OWN)/cases/tm2_spacing_bad.gds coquina_sfmt > $(OWN)/cases/tm2_spacing.log
	grep -q "FAIL, 1 places" $(OWN)/cases/tm2_spacing.log

# cell models from Liberty, for the simulations
$(OWN)/cells.v: scripts/cell_models.py
	mkdir -p $(OWN)
	python3 scripts/cell_models.py $(STDCELL_TYP) 0.1 $@

# no unknown control output after reset, on the RTL
$(OWN)/x_after_reset/files.f: design.json $(OWN)/cells.v
	mkdir -p $(OWN)/x_after_reset
	printf '%s\n' $(abspath $(OWN)/cells.v) $(SRAM_MODELS) > $@
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" >> $@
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
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  | sed 's|^rtl/|$(BLANKED_BAD)/rtl/|' >> $(BLANKED_BAD)/files.f
	$(call four_state_sim,$(BLANKED_BAD)/files.f,coquina_tb,$(BLANKED_BAD)/sim.log,+incdir+tb +test=settings +seed=5)
	! grep -q "^BENCH PASS" $(BLANKED_BAD)/sim.log
	grep -q "ERROR blanked display" $(BLANKED_BAD)/sim.log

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

# standby against full-load standard-cell power, with the bench's activity on the layout's netlist
$(OWN)/power/files.f: $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v design.json
	mkdir -p $(OWN)/power
	printf '%s\n' $(abspath $(OWN)/cells.v $(OWN)/netlist/coquina_sfmt.v) $(SRAM_MODELS) > $@
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" >> $@

BENCH_SOURCES = $(wildcard tb/*.sv tb/*.svh model/*.sv)

$(OWN)/power/workload.vcd: $(OWN)/power/files.f $(BENCH_SOURCES)
	$(call four_state_sim,$<,coquina_tb,$(OWN)/power/workload.log,+incdir+tb -vcd $@ +test=workload +seed=1)
	grep -q "^BENCH PASS" $(OWN)/power/workload.log

$(OWN)/power/standby.vcd: $(OWN)/power/files.f $(BENCH_SOURCES)
	$(call four_state_sim,$<,coquina_tb,$(OWN)/power/standby.log,+incdir+tb -vcd $@ +test=standby +seed=2)
	grep -q "^BENCH PASS" $(OWN)/power/standby.log

# $(call power_run,DEF,SDC,WORKLOAD_VCD,STANDBY_VCD,LOG)
power_run = POWER_SCOPE=coquina_tb/dut POWER_WORKLOAD=$(3) POWER_STANDBY=$(4) LAYOUT_DEF=$(1) LAYOUT_SDC=$(2) \
  LAYOUT_CORNER=typ LAYOUT_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/typ.spef) \
  $(OPENROAD) -exit -no_init -threads 4 scripts/power_ratio.tcl > $(5) 2>&1; status=$$?; \
  grep -v "^\[INFO\|^OpenROAD \|^Features \|^This program\|^Components of" $(5); exit $$status

power-ratio: $(OWN)/power/workload.vcd $(OWN)/power/standby.vcd
	@$(call power_run,$(OWN_DEF),constraints/func.sdc,$(OWN)/power/workload.vcd,$(OWN)/power/standby.vcd,$(OWN)/power/ratio.log)

power-ratio-bad: $(OWN)/cases/sh_clk_window_bad.def
	python3 tests/cases/power_cases.py $(OWN)/cases/power_full.vcd $(OWN)/cases/power_standby.vcd
	@! ( $(call power_run,$<,tests/cases/timing_small.sdc,$(OWN)/cases/power_full.vcd,$(OWN)/cases/power_standby.vcd,$(OWN)/cases/power.log) )
	grep -q "FAIL, standby is" $(OWN)/cases/power.log

# layout stages
# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ, and a stage's own stamp is a copy of its inputs' stamp.
STAMPS = $(BUILD)/stamps

define hash_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/config.mk constraints/func.sdc flow/pins.tcl flow/pin_order.txt \
                   flow/tracks.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/check_grid.tcl flow/fastroute.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/clock_taps.tcl flow/post_global_place.tcl flow/port_cells.tcl flow/scan_stitch.tcl flow/port_loads.tcl flow/sram_capture.tcl flow/check_place.tcl
CTS_INPUTS = $(STAMPS)/place flow/post_cts.tcl tools/tools.mk
ROUTE_INPUTS = $(STAMPS)/cts
ECO_INPUTS = $(STAMPS)/route flow/eco.tcl $(ECO_STEPS) constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS = $(STAMPS)/eco

.PHONY: FORCE cts route eco final signoff views power-sources layout-picture
FORCE:

$(STAMPS)/floorplan.in: $(FLOORPLAN_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/place.in: $(PLACE_INPUTS) FORCE ; $(hash_inputs)
$(STAMPS)/cts.in: $(CTS_INPUTS) FORCE ; $(hash_inputs)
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
ECO_RUN = RESULTS_DIR=$(abspath $(RESULTS)) PROJECT_DIR=$(CURDIR) ECO_STEPS=$(ECO_STEPS) $(LAYOUT_SHELL) -threads 8 -exit flow/eco.tcl

$(STAMPS)/eco: $(STAMPS)/eco.in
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

# sign-off from the routed layout
# Every stage is brought up to date first, to the GDS. The sign-off command and the project's own
# checks then both run, and the target fails if either does.
ROUTED_DEF = $(RESULTS)/6_final.def
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff: final
	python3 flow/power_sources.py --check $(ROUTED_DEF) signoff/coquina_sfmt.toml
	@status=0; \
	signoff run signoff/coquina_sfmt.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coquina_sfmt || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DEF=$(FINAL_DEF) || status=1; \
	test $$status -eq 0

power-sources: final
	python3 flow/power_sources.py $(ROUTED_DEF) signoff/coquina_sfmt.toml

# hand-off views
# Each corner's model is written in a session of its own, and from an SDC without its driving
# cells, which write_timing_model would otherwise count into every arc.
VIEWS = $(BUILD)/views
VIEW_RUN = RESULTS_DIR=$(abspath $(RESULTS)) VIEW_DIR=$(abspath $(VIEWS)) PROJECT_DIR=$(CURDIR) $(LAYOUT_SHELL) -exit

views: final
	mkdir -p $(VIEWS)
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/func_undriven.sdc
	for corner in slow fast typ; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEWS))/func_undriven.sdc $(VIEW_RUN) flow/views.tcl > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do VIEW_MODE=$$mode $(VIEW_RUN) flow/views_sdc.tcl > $(VIEWS)/$$mode.log 2>&1 || exit 1; done
	cp $(RESULTS)/6_final.gds $(VIEWS)/coquina_sfmt.gds
	ls -l $(VIEWS)

# picture of the routed block
layout-picture: doc/layout.png

# The routes give more than 256 colors, so the picture stays RGB at 5 um a pixel to keep it under 300 KB.
doc/layout.png: $(STAMPS)/final flow/picture.tcl
	ROUTED_DEF=$(ROUTED_DEF) PICTURE=$(abspath $(BUILD))/layout_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	test $$(stat -c %s $(BUILD)/layout_routed.png) -lt 300000
	cp $(BUILD)/layout_routed.png $@
