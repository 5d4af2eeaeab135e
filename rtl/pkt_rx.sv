module pkt_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic [4:0]  fifo_level,
  output logic        fifo_wr_en,
  output logic [34:0] fifo_wr_data,

  output logic        discarding
);

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;
  logic        beat_valid;
  logic [5:0]  remaining;
  logic        unlimited;

  // stream registers at the pins
  // The beat registers load only on a taken beat, because the stream may toggle its data while
  // tvalid is low and every FIFO word input follows these registers.
  logic beat_clk;

  clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid & s_axis_tready),
    .test_enable (scan_mode),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 32'd0;
      beat_keep <= 4'd0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
    end else begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // header check
  logic [2:0] packet_type;
  logic [7:0] check;
  logic       header_ok;
  logic       keep_ok;

  assign packet_type = beat_data[22:20];
  assign check       = 8'h5A ^ beat_data[31:24] ^ beat_data[23:16] ^ beat_data[15:8];
  assign header_ok   = (beat_data[31:24] == 8'hC5) && (beat_data[7:0] == check) && !beat_data[23] && (packet_type != 3'd0);
  assign keep_ok     = &beat_keep;

  // payload limit of each type
  logic [4:0] first_entry;
  logic [7:0] first_address;
  logic [5:0] header_limit;
  logic       header_unlimited;
  logic       header_needs_payload;

  assign first_entry   = beat_data[12:8];
  assign first_address = beat_data[15:8];

  always_comb begin
    header_limit         = 6'd0;
    header_unlimited     = 1'b0;
    header_needs_payload = 1'b1;
    case (packet_type)
      3'd1: begin
        header_unlimited     = 1'b1;
        header_needs_payload = 1'b0;
      end
      3'd2: header_limit = 6'd32 - {1'b0, first_entry};
      3'd3: begin
        if (first_entry < 5'd24) begin
          header_limit = 6'd24 - {1'b0, first_entry};
        end
      end
      3'd4: begin
        if (first_address <= 8'd160) begin
          header_limit = 6'd32;
        end else if (first_address < 8'd192) begin
          header_limit = 6'(8'd192 - first_address);
        end
      end
      3'd5: header_limit = 6'd1;
      default: header_needs_payload = 1'b0;
    endcase
  end

  // packet state
  // A tlast beat with tuser is the MAC's bad-frame flag, which covers the header too. Where the
  // packet's last word reaches the FIFO, that word carries the flag as write_user; where the header
  // failed its check, or the beats were being discarded, one word takes its place: a pixel header,
  // bad and last, which the mapper turns into the back frame's damage mark.
  logic write_last;
  logic write_bad;
  logic write_user;
  logic write_lost;
  logic over_limit;

  assign over_limit = !unlimited && (remaining == 6'd0);

  always_comb begin
    next_state = state;
    fifo_wr_en = 1'b0;
    write_last = 1'b0;
    write_bad  = 1'b0;
    write_user = 1'b0;
    write_lost = 1'b0;
    if (beat_valid) begin
      case (state)
        HEADER: begin
          if (header_ok) begin
            fifo_wr_en = 1'b1;
            write_bad  = !keep_ok || (beat_last && (beat_user || header_needs_payload));
            write_last = beat_last || !keep_ok;
            write_user = beat_last && beat_user;
            if (!beat_last) begin
              next_state = keep_ok ? PAYLOAD : DISCARD;
            end
          end else if (!beat_last) begin
            next_state = DISCARD;
          end else if (beat_user) begin
            write_lost = 1'b1;
          end
        end
        PAYLOAD: begin
          fifo_wr_en = 1'b1;
          write_bad  = !keep_ok || over_limit || (beat_last && beat_user);
          write_last = beat_last || write_bad;
          write_user = beat_last && beat_user;
          if (beat_last) begin
            next_state = HEADER;
          end else if (write_bad) begin
            next_state = DISCARD;
          end
        end
        default: begin
          if (beat_last) begin
            next_state = HEADER;
            write_lost = beat_user;
          end
        end
      endcase
      if (write_lost) begin
        fifo_wr_en = 1'b1;
        write_bad  = 1'b1;
        write_last = 1'b1;
      end
    end
  end

  // a lost packet's word keeps the beat's data but for the type, which is that of a pixel packet
  assign fifo_wr_data = {write_user, write_bad, write_last, beat_data[31:23],
                         write_lost ? 3'd1 : beat_data[22:20], beat_data[19:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= HEADER;
      remaining <= 6'd0;
      unlimited <= 1'b0;
    end else begin
      state <= next_state;
      if (beat_valid && (state == HEADER)) begin
        remaining <= header_limit;
        unlimited <= header_unlimited;
      end else if (fifo_wr_en && !over_limit && !unlimited) begin
        remaining <= remaining - 6'd1;
      end
    end
  end

  assign discarding = (state == DISCARD);

  // tready leaves room for the beat in the pin registers and the one that tready still admits
  logic [5:0] committed;

  assign committed = {1'b0, fifo_level} + {5'd0, fifo_wr_en} + {5'd0, s_axis_tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (committed <= 6'd15);
    end
  end

endmodule
