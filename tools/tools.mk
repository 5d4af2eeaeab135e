# synthesis: gatesyn
# placement and routing: laypnr, run by OpenROAD-flow-scripts
# simulation: poppy
# equivalence: eqcheck

comma := ,

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

export OPENROAD_EXE = $(LAYPNR)
LAYOUT_SHELL = $(LAYPNR)

# clock tree limits of the layout tool, added to CTS_ARGS
# A slew aim of 60 ps at the slow corner gives strong, shallow levels (clk_core insertion 2.3 ns
# against 2.8 at the default aim). The skew bound keeps the builder from spending skew on timing,
# and the root muxes keep one copy each.
export CTS_TOOL_ARGS = -max_slew 0.06 -max_skew 0.3 -no_gate_clones

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/coquina_sfmt.v

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(N_LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# equivalence of the synthesis netlist with the RTL
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv
STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top coquina_sfmt $(addprefix --lib ,$(STDCELL_SLOW) $(SRAM_SLOW)) -G N_LANES=$(N_LANES) \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(wildcard rtl/*.sv) 2> $(EQUIV_DIR)/ref.log
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'coquina_sfmt'" "verilog_design2_top: 'coquina_sfmt'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(STDCELL_SLOW) $(SRAM_SLOW))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: ['clk_core', 'clk_rx', 'scan_clk']" \
	  "control_rule: off" "hints: ['in/hints']" "threads: 4" "budget_wall_s: 1800" "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status

# four-state simulation of a file list, for the project's own checks
# $(call four_state_sim,FILE_LIST,TOP,LOG,OPTIONS): the log, and the simulator's exit status in LOG.status
four_state_sim = $(POPPY) sim -nospecify -DFUNCTIONAL --threads 4 $(4) -f $(1) --top $(2) --seed 1 > $(3) 2>&1; echo $$? > $(3).status
