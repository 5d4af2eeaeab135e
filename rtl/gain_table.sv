module gain_table (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           gain_wr_en,
  input  logic [7:0]     gain_wr_addr,
  input  logic [29:0]    gain_wr_data,
  input  logic           read_en,
  input  logic [7:0]     read_addr,
  output logic [479:0]   row_gain_cache,
  output logic [29:0]    column_gain
);

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [29:0] memory_wdata;
  logic [29:0] memory_rdata;
  logic [1:0]  rdata_unused;
  logic [29:0] capture;
  logic [1:0]  read_pending;
  logic [7:3]  read_addr_1;
  logic [7:3]  read_addr_2;

  // memory inputs; writes come only between correction windows
  logic wdata_clk;

  clk_gate u_wdata_gate (
    .clk         (clk),
    .enable      (gain_wr_en),
    .test_enable (scan_mode),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_addr <= '0;
    end else begin
      memory_enable <= gain_wr_en | read_en;
      memory_write <= gain_wr_en;
      if (gain_wr_en) begin
        memory_addr <= gain_wr_addr;
      end else if (read_en) begin
        memory_addr <= read_addr;
      end
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_wdata <= '0;
    end else begin
      memory_wdata <= gain_wr_data;
    end
  end

  sram_256x32 u_memory (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  ({2'b00, memory_wdata}),
    .rdata  ({rdata_unused, memory_rdata})
  );

  // read capture, loaded on every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= memory_rdata;
    end
  end

  // read tags, aligned with the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_addr_1 <= '0;
      read_addr_2 <= '0;
    end else begin
      read_pending <= {read_pending[0], memory_enable & ~memory_write};
      read_addr_1 <= memory_addr[7:3];
      read_addr_2 <= read_addr_1;
    end
  end

  // row gains at 8p + r go to cache entry p, column gains to the column register
  logic column_clk;

  clk_gate u_column_gate (
    .clk         (clk),
    .enable      (read_pending[1] && read_addr_2[7]),
    .test_enable (scan_mode),
    .gclk        (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_gain <= '0;
    end else begin
      column_gain <= capture;
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_row_gain
    logic        entry_clk;
    logic [29:0] entry;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (read_pending[1] && read_addr_2 == {1'b0, 4'(port)}),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= capture;
      end
    end

    assign row_gain_cache[30*port +: 30] = entry;
  end

endmodule
