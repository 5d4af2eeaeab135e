# synthesis: gatesyn
# placement and routing: laypnr, run by OpenROAD-flow-scripts
# simulation: poppy
# equivalence: eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

export OPENROAD_EXE = $(LAYPNR)
LAYOUT_SHELL = $(LAYPNR)

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/coquina_sfmt.v

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(N_LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
