module coquina_sfmt #(
  parameter int N_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [15:0] port_r,
  output logic [15:0] port_g,
  output logic [15:0] port_b,
  output logic        port_lat,
  output logic        port_oe_n,
  output logic [2:0]  port_row,
  output logic        sh_clk,

  input  logic        scan_clk,
  input  logic        scan_mode,
  // scan_en and scan_in reach the flops when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_core_root;
  logic clk_rx_root;
  logic clk_fw;
  logic clk_cor;
  logic clk_pb;
  logic clk_cfg;
  logic fw_clock_on;
  logic cfg_clock_on;
  logic core_rst_n;
  logic rx_rst_n;
  logic pkt_core_rst_n;
  logic pkt_rx_rst_n;
  logic pkt_core_held;

  // regional clock requests
  logic fw_request_map;
  logic fw_request_seq;
  logic cor_request_seq;
  logic cor_request_cfg;
  logic pb_request_seq;
  logic cfg_request_cfg;

  // packet path
  logic        fifo_wr_en;
  logic [34:0] fifo_wr_data;
  logic [4:0]  fifo_level;
  logic        fifo_rd_en;
  logic [34:0] fifo_rd_data;
  logic        fifo_empty;
  logic        pix_valid;
  logic [34:0] pix_word;
  logic        pix_ready;
  logic        pix_active;
  logic        map_ready;
  logic        map_busy;
  logic        cfg_valid;
  logic [32:0] cfg_word;
  logic        cfg_ready;
  logic        cfg_active;
  logic        cfg_busy;

  // configuration outputs
  logic [32*10-1:0] map_table;
  logic [24*23-1:0] gamma_table;
  logic [6:0]       brightness;
  logic             blank_request;
  logic             commit_pending;
  logic             commit_ok;
  logic             gain_wr_en;
  logic [7:0]       gain_wr_addr;
  logic [29:0]      gain_wr_data;

  // frame store
  logic         bank_wr_en;
  logic [9:0]   bank_wr_addr;
  logic [191:0] bank_wr_data;
  logic         bank_rd_en;
  logic [9:0]   bank_rd_addr;
  logic         bank_rd_valid;
  logic [191:0] bank_rd_data;
  logic         swap;
  logic         swap_ok;
  logic         front_select;
  logic         back_damaged;
  logic         swap_pending;
  logic         settings_load;
  logic [7:0]   settings_high;

  // status flags
  logic                   window_busy;
  logic                   display_active;
  logic                   discarding;

  clock_ctrl u_clock_ctrl (
    .clk_core      (clk_core),
    .clk_rx        (clk_rx),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .core_rst_n    (core_rst_n),
    .fw_request    (fw_request_map | fw_request_seq),
    .cor_request   (cor_request_seq | cor_request_cfg),
    .pb_request    (pb_request_seq),
    .cfg_request   (cfg_request_cfg),
    .clk_core_root (clk_core_root),
    .clk_rx_root   (clk_rx_root),
    .clk_fw        (clk_fw),
    .clk_cor       (clk_cor),
    .clk_pb        (clk_pb),
    .clk_cfg       (clk_cfg),
    .fw_clock_on   (fw_clock_on),
    .cfg_clock_on  (cfg_clock_on)
  );

  reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core_root),
    .clk_rx         (clk_rx_root),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .pkt_core_rst_n (pkt_core_rst_n),
    .pkt_rx_rst_n   (pkt_rx_rst_n),
    .pkt_core_held  (pkt_core_held)
  );

  // packet path begin
  pkt_rx u_pkt_rx (
    .clk           (clk_rx_root),
    .rst_n         (pkt_rx_rst_n),
    .scan_mode     (scan_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .fifo_level    (fifo_level),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .discarding    (discarding)
  );

  cdc_fifo #(
    .WIDTH (35)
  ) u_cdc_fifo (
    .wr_clk    (clk_rx_root),
    .wr_rst_n  (pkt_rx_rst_n),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_level  (fifo_level),
    .rd_clk    (clk_core_root),
    .rd_rst_n  (pkt_core_rst_n),
    .rd_en     (fifo_rd_en),
    .rd_data   (fifo_rd_data),
    .empty     (fifo_empty)
  );

  pkt_dispatch u_pkt_dispatch (
    .clk          (clk_core_root),
    .rst_n        (pkt_core_rst_n),
    .scan_mode    (scan_mode),
    .fifo_empty   (fifo_empty),
    .fifo_rd_data (fifo_rd_data),
    .fifo_rd_en   (fifo_rd_en),
    .pix_valid    (pix_valid),
    .pix_word     (pix_word),
    .pix_ready    (pix_ready),
    .pix_active   (pix_active),
    .cfg_valid    (cfg_valid),
    .cfg_word     (cfg_word),
    .cfg_ready    (cfg_ready),
    .cfg_busy     (cfg_busy),
    .cfg_active   (cfg_active)
  );

  // a handshake into a gated region completes only on an edge that the region receives
  assign pix_ready = map_ready & fw_clock_on;
  assign cfg_ready = cfg_clock_on;

  // The mapper and configuration stay clocked through a packet-path reset, which
  // reaches them as a synchronous abort.
  assign fw_request_map  = pix_active | map_busy | pkt_core_held;
  assign cfg_request_cfg = cfg_active | cfg_busy | pkt_core_held;

  cfg_regs u_cfg_regs (
    .clk            (clk_cfg),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .packet_abort   (pkt_core_held),
    .word_valid     (cfg_valid),
    .word           (cfg_word),
    .busy           (cfg_busy),
    .commit_ok      (commit_ok),
    .commit_pending (commit_pending),
    .map_table      (map_table),
    .gamma_table    (gamma_table),
    .brightness     (brightness),
    .blank_request  (blank_request),
    .settings_load  (settings_load),
    .settings_high  (settings_high),
    .gain_request   (cor_request_cfg),
    .gain_wr_en     (gain_wr_en),
    .gain_wr_addr   (gain_wr_addr),
    .gain_wr_data   (gain_wr_data)
  );

  pix_map u_pix_map (
    .clk          (clk_fw),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .packet_abort (pkt_core_held),
    .word_valid   (pix_valid),
    .word         (pix_word),
    .word_ready   (map_ready),
    .map_table    (map_table),
    .swap_ok      (swap_ok),
    .swap         (swap),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .back_damaged (back_damaged),
    .swap_pending (swap_pending),
    .busy         (map_busy)
  );

  frame_store u_frame_store (
    .clk          (clk_fw),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .swap         (swap),
    .front_select (front_select),
    .wr_en        (bank_wr_en),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en),
    .rd_addr      (bank_rd_addr),
    .rd_valid     (bank_rd_valid),
    .rd_data      (bank_rd_data)
  );
  // packet path end

  // display path begin
  logic                   period_last;
  logic                   display_read;
  logic [9:0]             display_addr;
  logic                   display_buffer;
  logic                   display_shift;
  logic                   display_lat;
  logic                   display_lit;
  logic                   display_row_load;
  logic [2:0]             display_row;
  logic                   write_buffer;
  logic                   gain_rd_en;
  logic [7:0]             gain_rd_addr;
  logic [479:0]           row_gain_cache;
  logic [29:0]            column_gain;
  logic                   feed_valid;
  logic [N_LANES*8-1:0]   feed_pixel;
  logic [N_LANES*2-1:0]   feed_color;
  logic [N_LANES*10-1:0]  feed_row_gain;
  logic [N_LANES*14-1:0]  lane_value;
  logic                   plane_write;
  logic [9:0]             plane_addr;
  logic [47:0]            plane_data;

  scan_seq #(
    .N_LANES (N_LANES)
  ) u_scan_seq (
    .clk_root         (clk_core_root),
    .clk_cor          (clk_cor),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .period_last      (period_last),
    .blank_request    (blank_request),
    .swap_pending     (swap_pending),
    .settings_load    (settings_load),
    .settings_high    (settings_high),
    .brightness       (brightness),
    .commit_ok        (commit_ok),
    .swap_ok          (swap_ok),
    .window_busy      (window_busy),
    .display_active   (display_active),
    .cor_request      (cor_request_seq),
    .pb_request       (pb_request_seq),
    .fw_request       (fw_request_seq),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_data     (bank_rd_data),
    .gain_rd_en       (gain_rd_en),
    .gain_rd_addr     (gain_rd_addr),
    .row_gain_cache   (row_gain_cache),
    .feed_valid       (feed_valid),
    .feed_pixel       (feed_pixel),
    .feed_color       (feed_color),
    .feed_row_gain    (feed_row_gain),
    .display_read     (display_read),
    .display_addr     (display_addr),
    .display_buffer   (display_buffer),
    .display_shift    (display_shift),
    .display_lat      (display_lat),
    .display_lit      (display_lit),
    .display_row_load (display_row_load),
    .display_row      (display_row),
    .write_buffer     (write_buffer)
  );

  gain_table u_gain_table (
    .clk            (clk_cor),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .gain_wr_en     (gain_wr_en),
    .gain_wr_addr   (gain_wr_addr),
    .gain_wr_data   (gain_wr_data),
    .read_en        (gain_rd_en),
    .read_addr      (gain_rd_addr),
    .row_gain_cache (row_gain_cache),
    .column_gain    (column_gain)
  );

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    corr_lane u_lane (
      .clk         (clk_cor),
      .rst_n       (core_rst_n),
      .gamma_table (gamma_table),
      .pixel       (feed_pixel[8*lane +: 8]),
      .color       (feed_color[2*lane +: 2]),
      .row_gain    (feed_row_gain[10*lane +: 10]),
      .column_gain (column_gain),
      .value       (lane_value[14*lane +: 14])
    );
  end

  corner_turn #(
    .N_LANES (N_LANES)
  ) u_corner_turn (
    .clk         (clk_cor),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .feed_valid  (feed_valid),
    .lane_value  (lane_value),
    .plane_write (plane_write),
    .plane_addr  (plane_addr),
    .plane_data  (plane_data)
  );

  plane_out u_plane_out (
    .clk_root         (clk_core_root),
    .clk_pb           (clk_pb),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .period_last      (period_last),
    .display_read     (display_read),
    .display_addr     (display_addr),
    .display_buffer   (display_buffer),
    .display_shift    (display_shift),
    .display_lat      (display_lat),
    .display_lit      (display_lit),
    .display_row_load (display_row_load),
    .display_row      (display_row),
    .plane_write      (plane_write),
    .plane_addr       (plane_addr),
    .plane_data       (plane_data),
    .write_buffer     (write_buffer),
    .port_r           (port_r),
    .port_g           (port_g),
    .port_b           (port_b),
    .port_lat         (port_lat),
    .port_oe_n        (port_oe_n),
    .port_row         (port_row),
    .sh_clk           (sh_clk)
  );
  // display path end

  // status flags on the scan chain tails
  logic [6:0] core_status;
  logic       rx_status;

  always_ff @(posedge clk_core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_status <= 7'd0;
    end else begin
      core_status <= {pkt_core_held, commit_pending, swap_pending, back_damaged, front_select, display_active, window_busy};
    end
  end

  always_ff @(posedge clk_rx_root or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_status <= 1'b0;
    end else begin
      rx_status <= discarding;
    end
  end

  assign scan_out = {rx_status, core_status};

endmodule
