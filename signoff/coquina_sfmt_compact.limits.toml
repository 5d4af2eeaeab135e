kind = "block"
kit = "ihp-sg13g2"

# planned size at twice the 31,000-cell estimate: the structure check bars 1.5 times it after synthesis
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

# outline of the compact derivative: a slot of 2,750 x 1,720 um against the same I/O strip
[[goal]]
figure = "die_area_um2"
max = 4730000

[[goal]]
figure = "die_width_um"
max = 2750

[[goal]]
figure = "die_height_um"
max = 1720

# placed cells, buffers, hold cells and spares included, at twice the estimate
[[goal]]
figure = "placed_cells"
max = 62000
