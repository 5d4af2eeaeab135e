set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# A mode's constraints as the built tree resolves them. The extracted parasitics are read first,
# so the port budgets take their reference pins from the routed clock trees.
read_spef $::env(VIEW_DIR)/coquina_sfmt_slow.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/raw/coquina_sfmt_$::env(VIEW_MODE).sdc
