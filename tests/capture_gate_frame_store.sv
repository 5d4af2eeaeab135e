module frame_store_obligation (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         swap,
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [191:0] wr_data,
  input  logic         rd_en,
  input  logic [9:0]   rd_addr
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  logic         front_select;
  logic         rd_valid;
  logic [191:0] rd_data;

  frame_store_ungated dut (
    .clk, .rst_n, .scan_mode, .swap, .front_select, .wr_en, .wr_addr, .wr_data, .rd_en, .rd_addr,
    .rd_valid, .rd_data
  );

  // The capture flops come out of reset at 0 while the macro output is undefined, so the check
  // starts after the first edge out of reset.
  logic clocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // a change of a capture flop at the next edge implies the gate's enable
  for (genvar f = 0; f < 2; f++) begin : g_frame
    for (genvar b = 0; b < 3; b++) begin : g_bank
      always_comb begin
`ifdef RESET_WINDOW
        if (rst_n) begin
`else
        if (rst_n && clocked) begin
`endif
          obligation: assert (dut.captured[f][b] == dut.bank_dout[f][b*64 +: 64]
                              || dut.g_frame[f].g_bank[b].u_capture_gate.enable);
        end
      end
    end
  end

endmodule

module frame_store_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         swap,
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [191:0] wr_data,
  input  logic         rd_en,
  input  logic [9:0]   rd_addr
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  logic         gated_front, ungated_front;
  logic         gated_valid, ungated_valid;
  logic [191:0] gated_data, ungated_data;

  frame_store gated (
    .clk, .rst_n, .scan_mode, .swap, .front_select(gated_front), .wr_en, .wr_addr, .wr_data, .rd_en,
    .rd_addr, .rd_valid(gated_valid), .rd_data(gated_data)
  );

  frame_store_ungated ungated (
    .clk, .rst_n, .scan_mode, .swap, .front_select(ungated_front), .wr_en, .wr_addr, .wr_data, .rd_en,
    .rd_addr, .rd_valid(ungated_valid), .rd_data(ungated_data)
  );

  // the same macro outputs in both
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      assume (gated.bank_dout[f] == ungated.bank_dout[f]);
    end
  end

  // outputs that the sequencer reads
  always_comb begin
    if (started) begin
      valid_equal: assert (gated_valid == ungated_valid && gated_front == ungated_front);
`ifdef DATA_ALWAYS
      data_equal: assert (gated_data == ungated_data);
`else
      if (gated_valid) data_equal: assert (gated_data == ungated_data);
`endif
    end
  end

  // Lemmas. Every register but the capture flops is equal in both copies, and a bank's gated flops
  // equal the ungated ones from their first edge after reset.
  logic clocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      control_equal: assert (gated.bank_enable == ungated.bank_enable && gated.bank_write == ungated.bank_write
                             && gated.bank_addr[0] == ungated.bank_addr[0] && gated.bank_addr[1] == ungated.bank_addr[1]
                             && gated.read_valid == ungated.read_valid && gated.read_frame == ungated.read_frame);
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_frame
    for (genvar b = 0; b < 3; b++) begin : g_bank
      logic loaded;

      always_ff @(posedge gated.g_frame[f].g_bank[b].capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          loaded <= 1'b0;
        end else begin
          loaded <= 1'b1;
        end
      end

      always_comb begin
        if (started && rst_n) begin
          if (loaded) captured_equal: assert (gated.captured[f][b] == ungated.captured[f][b]);
          if (clocked) ungated_tracks: assert (ungated.captured[f][b] == ungated.bank_dout[f][b*64 +: 64]
                                               || ungated.read_valid[1] && ungated.read_frame[1] == 1'(f));
          if (gated.read_valid[2] && gated.read_frame[2] == 1'(f)) read_loaded: assert (loaded);
        end
      end
    end
  end

endmodule
