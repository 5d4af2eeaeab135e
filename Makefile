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

# continuous integration: function, flow through placement, equivalence, early sign-off, floorplan targets
CI_STEPS = ci-signoff place equiv early check-floorplan check-floorplan-bad

.PHONY: ci ci-signoff
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/coquina_sfmt.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci
