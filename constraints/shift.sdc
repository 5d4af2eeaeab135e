# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.48 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# scan_mode moves both root muxes to scan_clk, forces every clock gate open and bypasses the
# reset synchronizers, and scan_en selects the chain inputs of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port against scan_clk
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_arrival -max 10.0 $inputs
set_input_delay {*}$scan_arrival -min 0.0 $inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
