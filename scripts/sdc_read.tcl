set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set netlist $env(VIEW_NETLIST)
set sdc $env(VIEW_SDC)

foreach path [list $netlist $sdc] {
  if {![file exists $path]} {
    puts "sdc read: FAIL, missing $path"
    exit 1
  }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design coquina_sfmt
read_sdc $sdc

# the timing graph, so that every constraint is applied
report_checks -path_delay min_max -format end
puts "sdc read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs from $sdc"
