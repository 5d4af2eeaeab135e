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
ECO_STEPS = tools/eco_steps.tcl

# clock tree limits of the layout tool, added to CTS_ARGS
# The slew aim is 90 ps in the compact outline. With the trunk held, the cor subtree below its gate
# took 1.8 ns at 70 ps and its registers' mean arrival was 2.534 ns after the tree, where 80 ps gave
# 2.331 ns and 90 ps 2.300 ns (r96); release 2.1 kept 70 ps, since 80 and 90 ps broke its 1024x64
# offset and typical-corner slew, which the ECO stage's clock steps now take up. The skew bound
# keeps the builder from spending skew on timing, and the root muxes keep one copy each. Without
# buf_1 and inv_1 the delay chains that balance the gated subtrees stay close to the builder's
# estimate once routed (insertion 2.64 ns with them, 2.41 without). No tree net gets a non-default
# rule: the ECO stage's extraction read wide clock wires 14 to 19% higher in capacitance than the
# clock-tree check's extraction, so that the ECO stage's clock steps steered a region 0.084 ns off
# (r106's branches, read both ways). With single width the two agreed to 0.01 ns on the offsets.
export CTS_TOOL_ARGS = -apply_ndr none -max_slew 0.09 -max_skew 0.3 -no_gate_clones -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/coquina_sfmt.v

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(N_LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# equivalence with the RTL, of the synthesis netlist and of the placed netlist
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level down.
STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BUDGET_S ?= 900

# $(call equiv_prepare,FOLDER): the folder afresh, with the reference and synthesis's hints in it
equiv_prepare = rm -rf $(1) && mkdir -p $(1)/in && \
  $(GATESYN) ref --top coquina_sfmt $(addprefix --lib ,$(STDCELL_SLOW) $(SRAM_SLOW)) -G N_LANES=$(N_LANES) \
    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(wildcard rtl/*.sv) 2> $(1)/ref.log && \
  cp -r $(SYNTH_DIR)/hints $(1)/in/hints

# $(call equiv_run,FOLDER,KEYS): the check of FOLDER/in/net.v, with more job keys as lines
equiv_run = printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'coquina_sfmt'" "verilog_design2_top: 'coquina_sfmt'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(STDCELL_SLOW) $(SRAM_SLOW))]" \
    "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: ['clk_core', 'clk_rx', 'scan_clk']" \
    "control_rule: off" "hints: ['in/hints']" "threads: 4" "budget_wall_s: $(EQUIV_BUDGET_S)" "report_json: report.json" \
    $(2) > $(1)/job.yaml; \
  cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_PLACE_DIR = $(realpath $(BUILD))/equiv_place

.PHONY: equiv equiv-place
equiv: $(SYNTH_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR))
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	$(call equiv_run,$(EQUIV_DIR))

# The placed netlist holds the scan chains. scan_en is held low, so every flop takes its functional
# input. The scan_in ports, which the RTL leaves unread, then reach nothing, and scan_out carries the
# status flags in both designs.
equiv-place: $(SYNTH_NETLIST)
	test -f $(PLACED_DEF)
	$(call equiv_prepare,$(EQUIV_PLACE_DIR))
	LAYOUT_DEF=$(PLACED_DEF) NETLIST=$(EQUIV_PLACE_DIR)/in/net.v $(OPENROAD) -exit -no_init scripts/write_netlist.tcl \
	  > $(EQUIV_PLACE_DIR)/netlist.log 2>&1
	$(call equiv_run,$(EQUIV_PLACE_DIR),"constants: {scan_en: 0}")

# four-state simulation of a file list, for the project's own checks
# $(call four_state_sim,FILE_LIST,TOP,LOG,OPTIONS): the log, and the simulator's exit status in LOG.status
four_state_sim = $(POPPY) sim -nospecify -DFUNCTIONAL --threads 4 $(4) -f $(1) --top $(2) --seed 1 > $(3) 2>&1; echo $$? > $(3).status

# the tools that this file names, each on the path
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# $(call spare_map,SOURCE,TOP,NETLIST,CELLS): SOURCE mapped for area onto CELLS and tie cells alone
spare_map = $(GATESYN) --top $(2) --lib $(STDCELL_SLOW) --threads 4 --same-polarity \
  $$(grep -o 'cell *( *"*sg13g2_[a-z0-9_]*' $(STDCELL_SLOW) | sed 's/.*( *"*//' | sort -u | \
     grep -v -x $(addprefix -e ,$(4) sg13g2_tielo sg13g2_tiehi) | sed 's/^/--dont-use /') \
  -o $(3) $(1)
