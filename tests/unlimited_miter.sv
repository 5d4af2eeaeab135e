module unlimited_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_mode,
  input logic [31:0] s_axis_tdata,
  input logic [3:0]  s_axis_tkeep,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic        s_axis_tuser,
  input logic [4:0]  fifo_level
);

  logic        golden_ready, mutant_ready;
  logic        golden_write, mutant_write;
  logic [34:0] golden_data, mutant_data;
  logic        golden_discarding, mutant_discarding;

  pkt_rx_golden golden (
    .clk, .rst_n, .scan_mode, .s_axis_tdata, .s_axis_tkeep, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser,
    .s_axis_tready(golden_ready), .fifo_level, .fifo_wr_en(golden_write), .fifo_wr_data(golden_data),
    .discarding(golden_discarding)
  );

  pkt_rx_mutant mutant (
    .clk, .rst_n, .scan_mode, .s_axis_tdata, .s_axis_tkeep, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser,
    .s_axis_tready(mutant_ready), .fifo_level, .fifo_wr_en(mutant_write), .fifo_wr_data(mutant_data),
    .discarding(mutant_discarding)
  );

  // reset in the first cycle
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
    ports_equal: assert ({golden_ready, golden_write, golden_data, golden_discarding}
                         == {mutant_ready, mutant_write, mutant_data, mutant_discarding});
  end

endmodule
