module cdc_fifo #(
  parameter int WIDTH = 35
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_mode,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_sync;
  logic [4:0]       read_binary_sync;
  logic [4:0]       write_gray_sync;
  logic [4:0]       write_gray_seen;
  logic [4:0]       write_next;
  logic [4:0]       read_next;
  logic [WIDTH-1:0] words [16];

  // write side
  assign write_next = write_binary + 5'd1;

  logic write_clk;

  clk_gate u_write_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (scan_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (wr_en) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // Storage has no reset: a clk_rx reset must not clear a word that the core side is reading.
  // The block keeps the name storage, by which the crossing constraints find the words.
  for (genvar index = 0; index < 16; index++) begin : storage
    logic             word_clk;
    logic [WIDTH-1:0] data;

    clk_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_en && write_binary[3:0] == 4'(index)),
      .test_enable (scan_mode),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= wr_data;
    end

    assign words[index] = data;
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_binary_sync[i] = ^read_gray_sync[4:i];
  end

  assign wr_level = write_binary - read_binary_sync;

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // One stage more than the reset path from clk_rx, so a clk_rx reset puts the read side
  // into reset no later than the reset write pointer can be seen here.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_seen <= 5'd0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign empty     = (read_gray == write_gray_seen);
  assign rd_data   = words[read_binary[3:0]];
  assign read_next = read_binary + 5'd1;

  logic read_clk;

  clk_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (scan_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (rd_en) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule
