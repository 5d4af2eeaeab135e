module frame_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         swap,
  output logic         front_select,

  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [191:0] wr_data,

  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  output logic         rd_valid,
  output logic [191:0] rd_data
);

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [9:0]   bank_addr [2];
  logic [2:0]   read_valid;
  logic [2:0]   read_frame;
  logic [191:0] bank_dout [2];
  logic [63:0]  captured [2][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_select <= 1'b0;
    end else if (swap) begin
      front_select <= !front_select;
    end
  end

  // macro inputs: the front frame serves reads, the back frame takes the mapper's writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable  <= 2'b00;
      bank_write   <= 2'b00;
      bank_addr[0] <= 10'd0;
      bank_addr[1] <= 10'd0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (front_select == f[0]) begin
          bank_enable[f] <= rd_en;
          bank_write[f]  <= 1'b0;
          bank_addr[f]   <= rd_addr;
        end else begin
          bank_enable[f] <= wr_en;
          bank_write[f]  <= wr_en;
          bank_addr[f]   <= wr_addr;
        end
      end
    end
  end

  sram_1024x64 u_bank_0r (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (wr_data[63:0]),
    .rdata  (bank_dout[0][63:0])
  );

  sram_1024x64 u_bank_0g (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (wr_data[127:64]),
    .rdata  (bank_dout[0][127:64])
  );

  sram_1024x64 u_bank_0b (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (wr_data[191:128]),
    .rdata  (bank_dout[0][191:128])
  );

  sram_1024x64 u_bank_1r (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (wr_data[63:0]),
    .rdata  (bank_dout[1][63:0])
  );

  sram_1024x64 u_bank_1g (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (wr_data[127:64]),
    .rdata  (bank_dout[1][127:64])
  );

  sram_1024x64 u_bank_1b (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (wr_data[191:128]),
    .rdata  (bank_dout[1][191:128])
  );

  // The macro's clock-to-output leaves no room for logic, so every DOUT bit goes
  // straight into a capture flop and the frame is chosen after it.
  // A_DOUT changes only at an edge that reads the bank, so each bank's capture flops are clocked
  // only at the edge after a read of their frame, which read_valid[1] and read_frame[1] mark.
  for (genvar f = 0; f < 2; f++) begin : g_frame
    for (genvar b = 0; b < 3; b++) begin : g_bank
      logic capture_clk;

      clk_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_valid[1] && read_frame[1] == 1'(f)),
        .test_enable (scan_mode),
        .gclk        (capture_clk)
      );

      always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          captured[f][b] <= 64'd0;
        end else begin
          captured[f][b] <= bank_dout[f][b*64 +: 64];
        end
      end
    end
  end

  // read request, macro and capture: data three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_frame <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], rd_en};
      read_frame <= {read_frame[1:0], front_select};
    end
  end

  assign rd_valid = read_valid[2];
  assign rd_data  = read_frame[2] ? {captured[1][2], captured[1][1], captured[1][0]}
                                  : {captured[0][2], captured[0][1], captured[0][0]};

endmodule
