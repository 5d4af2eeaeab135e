set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $env(RESULTS_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
read_sdc $env(PROJECT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# slow corner, ideal clocks
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout}
