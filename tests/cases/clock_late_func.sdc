create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_rx -period 16.0 [get_ports clk_rx]
set_case_analysis 0 [get_ports scan_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# clk_core insertion near 2.67 ns
set_clock_latency -source 2.46 [get_clocks clk_core]
