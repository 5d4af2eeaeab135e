set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set raw $out/raw

# one corner a session, so that no other corner's clock-to-output leaks into the model
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PROJECT_DIR)/flow/cut_resistance.tcl

# functional constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics and model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/coquina_sfmt_$corner.spef
read_spef $out/coquina_sfmt_$corner.spef
write_timing_model -library_name coquina_sfmt_$corner $raw/coquina_sfmt_$corner.lib

# corner-free views once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $raw/coquina_sfmt_abstract.lef
  set abstract_in $raw/coquina_sfmt_abstract.lef
  set abstract_out $raw/coquina_sfmt.lef
  source $::env(PROJECT_DIR)/scripts/lef_antenna.tcl
  # the routed block without fill cells, the flow's fill cell setting taken as the list
  if {[llength $::env(FILL_CELLS)] == 0} {
    error "views: the fill cell setting is empty"
  }
  write_verilog -remove_cells $::env(FILL_CELLS) $out/coquina_sfmt.v
}
