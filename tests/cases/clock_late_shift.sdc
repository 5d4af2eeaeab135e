create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# scan_clk insertion under 2.65 ns, with the skew of the slow clk_rx flop
set_clock_latency -source 1.85 [get_clocks scan_clk]
