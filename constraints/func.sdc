# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.29 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_rx
create_clock -name clk_rx -period 16.0 [get_ports clk_rx]
set_clock_uncertainty -setup 0.48 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

# sh_clk, forwarded from the divider register
create_generated_clock -name sh_clk -source [get_ports clk_core] -divide_by 4 [get_ports sh_clk]
set_clock_uncertainty -setup 0.29 [get_clocks sh_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sh_clk]

# functional mode
# scan_mode holds the root muxes on clk_core and clk_rx and the clock gates on their enables, and
# scan_en selects the functional input of every flop. The chain links stay timed, since the flops'
# checks on their scan inputs do not depend on scan_en.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set rx_arrival [at_mean_arrival clk_rx]

# packet stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$rx_arrival -max 6.4 $stream_inputs
set_input_delay {*}$rx_arrival -min 0.0 $stream_inputs
set_output_delay {*}$rx_arrival -max 7.2 [get_ports s_axis_tready]
set_output_delay {*}$rx_arrival -min 0.0 [get_ports s_axis_tready]

# port bus
set port_outputs [get_ports {port_r[*] port_g[*] port_b[*] port_lat port_oe_n port_row[*] sh_clk}]
set_output_delay {*}$core_arrival -max 4.3 $port_outputs
set_output_delay {*}$core_arrival -min 0.0 $port_outputs

# test ports, half a period of the clock behind each
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode scan_clk}]
set_input_delay {*}$core_arrival -max 4.1665 $core_test_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_test_inputs
set_input_delay {*}$rx_arrival -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rx_arrival -min 0.0 [get_ports {scan_in[7]}]
set core_flags [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 4.1665 $core_flags
set_output_delay {*}$core_arrival -min 0.0 $core_flags
set_output_delay {*}$rx_arrival -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_arrival -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# Both resets are asserted without a clock, so only their delay is bounded. The bound of 4.1 ns keeps
# the assertion within half a clk_core period (4.17 ns) of every register that it clears.
set_input_delay {*}$core_arrival 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_arrival 0.0 [get_ports rst_rx_n]
set_max_delay 4.1 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# clk_rx and clk_core crossings
# Every path between the two clocks ends at the first stage of a two-flop synchronizer or leaves
# the FIFO storage. The bound of 7.5 ns is one clk_core period of 8.333 ns less the 0.6 ns that the
# skew limit allows between the pointer's flops, with margin. It keeps a Gray pointer to one step per
# capture edge and lets a FIFO word settle before the pointer that qualifies it is synchronized.
set core_sync_inputs [get_pins -of_objects [get_cells -hierarchical *stage1*] -filter "direction == input && name == D"]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_rx] -to $core_sync_inputs
set_false_path -hold -from [get_clocks clk_rx] -to $core_sync_inputs
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to $core_sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $core_sync_inputs
set fifo_words [get_cells u_cdc_fifo.storage*]
set_max_delay 7.5 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
