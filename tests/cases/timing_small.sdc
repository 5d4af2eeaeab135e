create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_rx -period 16.0 [get_ports clk_rx]
set_case_analysis 0 [get_ports scan_mode]
set_load 0.030 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
create_generated_clock -name sh_clk -source [get_ports clk_core] -divide_by 4 [get_ports sh_clk]
