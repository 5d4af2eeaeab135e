module pkt_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        fifo_empty,
  input  logic [34:0] fifo_rd_data,
  output logic        fifo_rd_en,

  output logic        pix_valid,
  output logic [34:0] pix_word,
  input  logic        pix_ready,
  output logic        pix_active,

  output logic        cfg_valid,
  output logic [32:0] cfg_word,
  input  logic        cfg_ready,
  input  logic        cfg_busy,
  output logic        cfg_active
);

  logic        in_packet;
  logic        to_mapper;
  logic        out_valid;
  logic        out_to_mapper;
  logic [34:0] out_word;
  logic        out_user;
  logic        fifo_last;
  logic        fifo_to_mapper;
  logic        out_header;
  logic        out_held;
  logic        out_taken;
  logic        mark;
  logic        load;

  // pixel and frame end packets go to the mapper, the rest to configuration
  assign fifo_last      = fifo_rd_data[32];
  assign fifo_to_mapper = in_packet ? to_mapper : ((fifo_rd_data[22:20] == 3'd1) || (fifo_rd_data[22:20] == 3'd7));

  // A header waits while a gain or gamma commit is pending, so the stream stays behind it.
  assign out_header = out_word[34];
  assign out_held   = out_header && cfg_busy;
  assign pix_valid  = out_valid && out_to_mapper && !out_held;
  assign cfg_valid  = out_valid && !out_to_mapper && !out_held;
  assign out_taken  = (pix_valid && pix_ready) || (cfg_valid && cfg_ready);

  // A packet whose last word carried tuser is followed by one word to the mapper, a pixel header
  // bad and last, which marks the back frame damaged whatever the packet's type.
  localparam logic [34:0] MARK_WORD = {1'b1, 1'b1, 1'b1, 9'd0, 3'd1, 20'd0};

  assign mark       = out_taken && out_user;
  assign load       = !fifo_empty && (!out_valid || out_taken) && !mark;
  assign fifo_rd_en = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load || mark) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  // output word, clocked only on a load or a mark
  logic load_clk;

  clk_gate u_load_gate (
    .clk         (clk),
    .enable      (load || mark),
    .test_enable (scan_mode),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      to_mapper     <= 1'b0;
      out_to_mapper <= 1'b0;
      out_word      <= 35'd0;
      out_user      <= 1'b0;
    end else if (mark) begin
      out_to_mapper <= 1'b1;
      out_word      <= MARK_WORD;
      out_user      <= 1'b0;
    end else if (load) begin
      in_packet     <= !fifo_last;
      to_mapper     <= fifo_to_mapper;
      out_to_mapper <= fifo_to_mapper;
      out_word      <= {!in_packet, fifo_rd_data[33:0]};
      out_user      <= fifo_rd_data[34];
    end
  end

  assign pix_word  = out_word;
  assign cfg_word  = {out_word[34:32], out_word[29:0]};

  // regional clock requests
  assign pix_active = (out_valid && out_to_mapper) || (in_packet && to_mapper);
  assign cfg_active = (out_valid && !out_to_mapper) || (in_packet && !to_mapper);

endmodule
