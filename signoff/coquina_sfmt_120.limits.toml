kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks, functional mode: the 120 MHz speed grade, sh_clk at clk_core / 4
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["sh_clk"]
modes = ["func"]
period_ns = 33.332
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# clocks, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.48]

# clocks derived on the block, every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.29]

# packet stream on clk_rx
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 7.2]

# port bus on clk_core
[[timing.port]]
name = ["port_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# test ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30

# throughput: worst row of the workload run
[[goal]]
figure = "bench_row_write_cycles"
max = 1000

# outline of release 1.1 kept, so the speed grade is a drop-in: die 3020.16 x 1958.04 um
[[goal]]
figure = "die_area_um2"
max = 5913600
