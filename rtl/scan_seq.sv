module scan_seq #(
  parameter int N_LANES = 6
) (
  input  logic                  clk_root,
  input  logic                  clk_cor,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  period_last,
  input  logic                  blank_request,
  input  logic                  swap_pending,
  input  logic                  settings_load,
  input  logic [7:0]            settings_high,
  input  logic [6:0]            brightness,

  output logic                  commit_ok,
  output logic                  swap_ok,
  output logic                  window_busy,
  output logic                  display_active,
  output logic                  cor_request,
  output logic                  pb_request,
  output logic                  fw_request,

  output logic                  bank_rd_en,
  output logic [9:0]            bank_rd_addr,
  input  logic                  bank_rd_valid,
  input  logic [191:0]          bank_rd_data,

  output logic                  gain_rd_en,
  output logic [7:0]            gain_rd_addr,
  input  logic [479:0]          row_gain_cache,

  output logic                  feed_valid,
  output logic [N_LANES*8-1:0]  feed_pixel,
  output logic [N_LANES*2-1:0]  feed_color,
  output logic [N_LANES*10-1:0] feed_row_gain,

  output logic                  display_read,
  output logic [9:0]            display_addr,
  output logic                  display_buffer,
  output logic                  display_shift,
  output logic                  display_lat,
  output logic                  display_lit,
  output logic                  display_row_load,
  output logic [2:0]            display_row,
  output logic                  write_buffer
);

  localparam int VALUES_PER_LANE = 48 / N_LANES;

  // window schedule in cycles from the opening cycle
  localparam int ROW_GAIN_FIRST = 1;
  localparam int ROW_GAIN_LAST = 16;
  localparam int FIRST_READ = 4;
  localparam int FIRST_COLUMN = 22;
  localparam int WINDOW_LAST = FIRST_COLUMN + 14 * 63 + 23 + VALUES_PER_LANE;

  // value q of a column: ports 0 to 7 first, then ports 8 to 15, colors R, G, B within each half
  function automatic int port_of(input int q);
    return 8 * (q / 24) + q % 8;
  endfunction

  function automatic int color_of(input int q);
    return (q % 24) / 8;
  endfunction

  function automatic logic [3:0] plane_of(input logic [3:0] slot, input logic [4:0] refresh);
    case (slot)
      4'd0, 4'd1, 4'd2, 4'd3: return 4'd13;
      4'd4, 4'd5: return 4'd12;
      4'd6: return 4'd11;
      4'd7: return 4'd10;
      4'd8: return 4'd9;
      4'd9: return 4'd8;
      4'd10: return 4'd7;
      4'd11: return 4'd6;
      4'd12: return 4'd5;
      default: begin
        case (refresh)
          5'd0, 5'd4, 5'd8: return 4'd13;
          5'd1, 5'd6: return 4'd12;
          5'd2: return 4'd11;
          5'd3: return 4'd4;
          5'd5: return 4'd3;
          5'd7: return 4'd2;
          5'd9: return 4'd1;
          default: return 4'd0;
        endcase
      end
    endcase
  endfunction

  function automatic logic [5:0] weight_of(input logic [3:0] slot, input logic [4:0] refresh);
    case (slot)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: return 6'd63;
      4'd7: return 6'd32;
      4'd8: return 6'd16;
      4'd9: return 6'd8;
      4'd10: return 6'd4;
      4'd11: return 6'd2;
      4'd12: return 6'd1;
      default: begin
        case (refresh)
          5'd0, 5'd1, 5'd4: return 6'd63;
          5'd2: return 6'd32;
          5'd3: return 6'd16;
          5'd5: return 6'd8;
          5'd7: return 6'd4;
          5'd8, 5'd9: return 6'd2;
          5'd6, 5'd10: return 6'd1;
          default: return 6'd0;
        endcase
      end
    endcase
  endfunction

  logic [3:0]  slot;
  logic [6:0]  period;
  logic [2:0]  row_time;
  logic [4:0]  refresh;
  logic        slot_end;
  logic        row_end;
  logic        display_boundary;
  logic        correction_boundary;
  logic        correct_on;
  logic        shift_on;
  logic        correct_on_next;
  logic        shift_on_next;
  logic        shift_issued;
  logic [6:0]  bright;
  logic [5:0]  width;
  logic [5:0]  pending_width;
  logic [5:0]  lit_width;
  logic [9:0]  window_cycle;
  logic [2:0]  correct_row;
  logic        column_active;
  logic [5:0]  column;
  logic [3:0]  column_phase;
  logic        load_low;
  logic        load_high;
  logic        feed_now;
  logic [3:0]  feed_index;
  logic        first_read;
  logic        refill_read;
  logic [3:0]  read_port;
  logic [2:0]  read_group;
  logic [1:0]  read_delay;
  logic [3:0]  read_port_1;
  logic [3:0]  read_port_2;
  logic [3:0]  read_port_3;
  logic        north_valid;
  logic [3:0]  north_port;
  logic [191:0] north_data;
  logic [47:0][63:0] window_word;
  logic [47:0][7:0]  column_byte;
  logic [23:0][7:0]  column_low;
  logic [23:0][7:0]  column_high;

  // row timer
  assign slot_end = period_last && (period == ((slot == 4'd0) ? 7'd67 : 7'd63));
  assign row_end = slot_end && (slot == 4'd13);
  assign display_boundary = row_end && (row_time == 3'd7);
  assign correction_boundary = row_end && (row_time == 3'd6);

  // Synthesis takes no enable behind the root multiplexer, so the row timer and the window
  // registers have gates of their own. They then stay still while the display is blanked.
  logic timer_clk;
  logic window_clk;

  clk_gate u_timer_gate (
    .clk         (clk_root),
    .enable      (period_last),
    .test_enable (scan_mode),
    .gclk        (timer_clk)
  );

  clk_gate u_window_gate (
    .clk         (clk_root),
    .enable      (row_end | window_busy),
    .test_enable (scan_mode),
    .gclk        (window_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      period <= '0;
      row_time <= '0;
      refresh <= '0;
    end else if (period_last) begin
      if (slot_end) begin
        period <= '0;
        slot <= (slot == 4'd13) ? 4'd0 : slot + 4'd1;
      end else begin
        period <= period + 7'd1;
      end
      if (row_end) begin
        row_time <= row_time + 3'd1;
      end
      if (display_boundary) begin
        refresh <= refresh + 5'd1;
      end
    end
  end

  // stream loss, which blanks as a display control blank does
  logic blank_any;

  stream_loss u_stream_loss (
    .clk              (clk_root),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .display_boundary (display_boundary),
    .swap_pending     (swap_pending),
    .settings_load    (settings_load),
    .settings_high    (settings_high),
    .blank_request    (blank_request),
    .blank_any        (blank_any)
  );

  // blank at the display refresh boundary, unblank at the correction refresh boundary
  always_comb begin
    correct_on_next = correct_on;
    shift_on_next = shift_on;
    if (display_boundary) begin
      correct_on_next = correct_on & ~blank_any;
      shift_on_next = correct_on & ~blank_any;
    end else if (correction_boundary) begin
      correct_on_next = correct_on | ~blank_any;
    end
  end

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      correct_on <= 1'b0;
      shift_on <= 1'b0;
      swap_ok <= 1'b1;
    end else begin
      correct_on <= correct_on_next;
      shift_on <= shift_on_next;
      swap_ok <= ~correct_on_next | correction_boundary;
    end
  end

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bright <= 7'd64;
    end else if (display_boundary) begin
      bright <= (brightness > 7'd64) ? 7'd64 : brightness;
    end
  end

  assign display_active = shift_on;

  // lit width of the plane shifted in the current slot, applied in the next slot
  assign width = 6'((13'(weight_of(slot, refresh)) * 13'(bright)) >> 6);

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= '0;
    end else begin
      pending_width <= shift_on ? width : 6'd0;
    end
  end

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      lit_width <= '0;
    end else if (slot_end) begin
      lit_width <= pending_width;
    end
  end

  // period in the sequencer, at the pins two periods later
  assign display_shift = shift_on;
  assign display_read = shift_on && !(slot == 4'd0 && period < 7'd4);
  assign display_addr = {plane_of(slot, refresh), (slot == 4'd0) ? 6'(7'd67 - period) : 6'(7'd63 - period)};
  assign display_buffer = ~row_time[0];
  assign display_lat = shift_on && (period == ((slot == 4'd0) ? 7'd67 : 7'd63));
  assign display_lit = shift_on && (period < 7'(lit_width));
  assign display_row_load = shift_on && slot == 4'd0 && period == 7'd63;
  assign display_row = row_time;

  // correction window of row_time + 1
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
      window_cycle <= '0;
      correct_row <= '0;
      write_buffer <= 1'b0;
    end else if (row_end) begin
      window_busy <= correct_on_next;
      window_cycle <= '0;
      correct_row <= row_time + 3'd2;
      write_buffer <= ~row_time[0];
    end else if (window_busy) begin
      if (window_cycle == 10'(WINDOW_LAST)) begin
        window_busy <= 1'b0;
      end else begin
        window_cycle <= window_cycle + 10'd1;
      end
    end
  end

  // row gains of the corrected row, 8p + r for port p
  always_comb begin
    gain_rd_en = 1'b0;
    gain_rd_addr = {2'b10, column};
    if (window_busy && window_cycle >= 10'(ROW_GAIN_FIRST) && window_cycle <= 10'(ROW_GAIN_LAST)) begin
      gain_rd_en = 1'b1;
      gain_rd_addr = {1'b0, 4'(window_cycle - 10'(ROW_GAIN_FIRST)), correct_row};
    end else if (column_active && column_phase == 4'd1) begin
      gain_rd_en = 1'b1;
    end
  end

  // columns every 14 cycles, the rate of the plane buffer write port
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column <= '0;
      column_phase <= '0;
    end else if (window_busy && window_cycle == 10'(FIRST_COLUMN - 1)) begin
      column_active <= 1'b1;
      column <= '0;
      column_phase <= '0;
    end else if (column_active) begin
      if (column_phase == 4'd13) begin
        column_phase <= '0;
        column <= column + 6'd1;
        if (column == 6'd63) begin
          column_active <= 1'b0;
        end
      end else begin
        column_phase <= column_phase + 4'd1;
      end
    end
  end

  assign load_low = column_active && column_phase == 4'd0;
  assign load_high = column_active && column_phase == 4'd2;
  assign feed_now = column_active && column_phase >= 4'd1 && column_phase <= 4'(VALUES_PER_LANE);
  assign feed_index = column_phase - 4'd1;

  // frame reads: group 0 at the opening, each later group in two halves as the lanes release column 7
  assign first_read = window_busy && window_cycle == 10'(FIRST_READ - 1);
  assign refill_read = column_active && column[2:0] == 3'd6 && column[5:3] != 3'd7 && column_phase == 4'd9;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 1'b0;
      read_port <= '0;
      read_group <= '0;
    end else if (first_read || refill_read) begin
      bank_rd_en <= 1'b1;
      read_port <= '0;
      read_group <= first_read ? 3'd0 : column[5:3] + 3'd1;
    end else if (bank_rd_en) begin
      if (read_port == 4'd15) begin
        bank_rd_en <= 1'b0;
      end
      read_port <= read_port + 4'd1;
    end
  end

  assign bank_rd_addr = {read_port, correct_row, read_group};

  // Reads end well inside the window, so this pipeline has drained when its clock stops.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      read_port_1 <= '0;
      read_port_2 <= '0;
      read_port_3 <= '0;
    end else begin
      read_delay <= {read_delay[0], bank_rd_en};
      read_port_1 <= read_port;
      read_port_2 <= read_port_1;
      read_port_3 <= read_port_2;
    end
  end

  // regional clocks
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_issued <= 1'b0;
    end else if (period_last) begin
      shift_issued <= shift_on;
    end
  end

  assign cor_request = window_busy;
  assign pb_request = shift_on | shift_issued | window_busy;
  assign fw_request = first_read | refill_read | bank_rd_en | (|read_delay);

  // commits only between windows and no later than 76 cycles before the next one
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      commit_ok <= 1'b0;
    end else begin
      commit_ok <= !window_busy && !(slot == 4'd13 && period >= 7'd45);
    end
  end

  // north band register in front of the window buffer
  logic north_clk;

  clk_gate u_north_gate (
    .clk         (clk_cor),
    .enable      (bank_rd_valid),
    .test_enable (scan_mode),
    .gclk        (north_clk)
  );

  always_ff @(posedge clk_cor or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_port <= '0;
      north_data <= '0;
    end else begin
      north_port <= read_port_3;
      north_data <= bank_rd_data;
    end
  end

  // window buffer, 48 words of one column group, the three words of a port on one gate
  for (genvar port = 0; port < 16; port++) begin : g_window
    logic             port_clk;
    logic [2:0][63:0] port_word;

    clk_gate u_gate (
      .clk         (clk_cor),
      .enable      (north_valid && north_port == 4'(port)),
      .test_enable (scan_mode),
      .gclk        (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_word <= '0;
      end else begin
        port_word <= north_data;
      end
    end

    for (genvar color = 0; color < 3; color++) begin : g_color
      assign window_word[24*(port/8) + 8*color + port%8] = port_word[color];
    end
  end

  // column bytes, each half loaded as the lanes reach it
  logic low_clk;
  logic high_clk;

  clk_gate u_low_gate (
    .clk         (clk_cor),
    .enable      (load_low),
    .test_enable (scan_mode),
    .gclk        (low_clk)
  );

  clk_gate u_high_gate (
    .clk         (clk_cor),
    .enable      (load_high),
    .test_enable (scan_mode),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_low <= '0;
    end else begin
      for (int q = 0; q < 24; q++) begin
        column_low[q] <= window_word[q][8*column[2:0] +: 8];
      end
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_high <= '0;
    end else begin
      for (int q = 0; q < 24; q++) begin
        column_high[q] <= window_word[q+24][8*column[2:0] +: 8];
      end
    end
  end

  assign column_byte = {column_high, column_low};

  // lane feed: lane l takes value i*N_LANES + l in feed cycle i
  logic feed_clk;

  clk_gate u_feed_gate (
    .clk         (clk_cor),
    .enable      (feed_now),
    .test_enable (scan_mode),
    .gclk        (feed_clk)
  );

  always_ff @(posedge clk_cor or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= feed_now;
    end
  end

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_pixel <= '0;
      feed_color <= '0;
      feed_row_gain <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        for (int i = 0; i < VALUES_PER_LANE; i++) begin
          if (feed_index == 4'(i)) begin
            feed_pixel[8*lane +: 8] <= column_byte[i*N_LANES + lane];
            feed_color[2*lane +: 2] <= 2'(color_of(i*N_LANES + lane));
            feed_row_gain[10*lane +: 10] <= row_gain_cache[30*port_of(i*N_LANES + lane) + 10*color_of(i*N_LANES + lane) +: 10];
          end
        end
      end
    end
  end

endmodule
