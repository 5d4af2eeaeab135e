# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/macro_clock_offset.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
