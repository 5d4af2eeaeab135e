# gatesyn tools/synth.tcl OUT_DIR N_LANES
lassign $argv out_dir lanes
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# cells that the layout flow bars, except the leaf clock gate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sources
read_rtl -top coquina_sfmt -parameter N_LANES=$lanes [lsort [glob rtl/*.sv]]

# registers keep their names and polarity for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/coquina_sfmt.v
