module pix_map (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           packet_abort,

  input  logic           word_valid,
  input  logic [34:0]    word,
  output logic           word_ready,

  input  logic [32*10-1:0] map_table,

  input  logic           swap_ok,
  output logic           swap,

  output logic           bank_wr_en,
  output logic [9:0]     bank_wr_addr,
  output logic [191:0]   bank_wr_data,

  output logic           back_damaged,
  output logic           swap_pending,
  output logic           busy
);

  logic         header;
  logic         bad;
  logic         last;
  logic [31:0]  data;
  logic [2:0]   packet_type;
  logic         take;
  logic         pixel_packet;
  logic [2:0]   word_index;
  logic [9:0]   run;
  logic [191:0] run_bits;
  logic         run_full;
  logic         abort_last;

  assign header      = word[34];
  assign bad         = word[33];
  assign last        = word[32];
  assign data        = word[31:0];
  assign packet_type = data[22:20];

  // The run buffer drives the banks' data pins until the write edge, so the next run
  // waits one cycle.
  assign word_ready = !swap_pending && !run_full;
  assign take       = word_valid && word_ready;
  assign swap       = swap_pending && swap_ok;
  assign busy       = run_full || swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_packet <= 1'b0;
      word_index   <= 3'd0;
      run          <= 10'd0;
      run_full     <= 1'b0;
      back_damaged <= 1'b0;
      swap_pending <= 1'b0;
      abort_last   <= 1'b1;
    end else begin
      abort_last <= packet_abort;

      if (swap) begin
        swap_pending <= 1'b0;
      end

      // Only an abort that starts while the path runs marks the frame, so the tail of a
      // core reset does not.
      if (packet_abort) begin
        word_index <= 3'd0;
        run_full   <= 1'b0;
        if (!abort_last) begin
          back_damaged <= 1'b1;
        end
      end else if (run_full) begin
        run      <= run + 10'd1;
        run_full <= 1'b0;
      end else if (take && header) begin
        pixel_packet <= (packet_type == 3'd1);
        run          <= data[17:8];
        word_index   <= 3'd0;
        if (last && !bad && (packet_type == 3'd7)) begin
          if (back_damaged) begin
            back_damaged <= 1'b0;
          end else begin
            swap_pending <= 1'b1;
          end
        end
        if (last && bad && (packet_type == 3'd1)) begin
          back_damaged <= 1'b1;
        end
      end else if (take && pixel_packet) begin
        if (bad || (last && (word_index != 3'd5))) begin
          back_damaged <= 1'b1;
        end
        if (!bad && (word_index == 3'd5)) begin
          run_full <= 1'b1;
        end
        if (last || (word_index == 3'd5)) begin
          word_index <= 3'd0;
        end else begin
          word_index <= word_index + 3'd1;
        end
      end
    end
  end

  // run packing, one gate a stream word
  for (genvar slot = 0; slot < 6; slot++) begin : g_run
    logic        slot_clk;
    logic [31:0] slot_word;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (!packet_abort && take && !header && pixel_packet && !bad && word_index == 3'(slot)),
      .test_enable (scan_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_word <= '0;
      end else begin
        slot_word <= data;
      end
    end

    assign run_bits[slot*32 +: 32] = slot_word;
  end

  // map lookup
  logic [4:0] module_index;
  logic [9:0] module_base;

  assign module_index = run[9:5];
  assign module_base  = map_table[module_index*10 +: 10];
  assign bank_wr_en   = run_full;
  assign bank_wr_addr = module_base + {3'd0, run[4:1], 2'd0, run[0]};

  // stream byte 3j, 3j+1 and 3j+2 are R, G and B of pixel j
  for (genvar j = 0; j < 8; j++) begin : g_pixel
    assign bank_wr_data[j*8 +: 8]       = run_bits[(3*j)*8 +: 8];
    assign bank_wr_data[64 + j*8 +: 8]  = run_bits[(3*j+1)*8 +: 8];
    assign bank_wr_data[128 + j*8 +: 8] = run_bits[(3*j+2)*8 +: 8];
  end

endmodule
