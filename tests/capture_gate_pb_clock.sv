module pb_clock_contract #(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         fw_request,
  input  logic         cor_request,
  input  logic         cfg_request,
  input  logic         blank_request,
  input  logic         swap_pending,
  input  logic         settings_load,
  input  logic [7:0]   settings_high,
  input  logic [6:0]   brightness,
  input  logic         bank_rd_valid,
  input  logic [191:0] bank_rd_data,
  input  logic [479:0] row_gain_cache,
  input  logic         plane_write,
  input  logic [9:0]   plane_addr,
  input  logic [47:0]  plane_data
);

  logic checked;

`ifdef ANY_START
  // No reset at the start: the check waits until the design has filled the read history.
  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd4) age <= age + 3'd1;
  end

  assign checked = (age == 3'd4);
`else
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  assign checked = started;
`endif

  logic clk_root, clk_cor, clk_pb;
  logic pb_request, period_last;
  logic display_read, display_buffer, display_shift, display_lat, display_lit, display_row_load;
  logic [9:0] display_addr;
  logic [2:0] display_row;
  logic write_buffer;

  clock_ctrl u_clock_ctrl (
    .clk_core (clk), .clk_rx (clk), .scan_clk (clk), .scan_mode, .core_rst_n (rst_n), .fw_request, .cor_request,
    .pb_request, .cfg_request, .clk_core_root (clk_root), .clk_rx_root (), .clk_fw (), .clk_cor, .clk_pb, .clk_cfg (),
    .fw_clock_on (), .cfg_clock_on ()
  );

  scan_seq #(
    .N_LANES (N_LANES)
  ) u_scan_seq (
    .clk_root, .clk_cor, .rst_n, .scan_mode, .period_last, .blank_request, .swap_pending, .settings_load,
    .settings_high, .brightness, .commit_ok (), .swap_ok (), .window_busy (), .display_active (), .cor_request (),
    .pb_request, .fw_request (), .bank_rd_en (), .bank_rd_addr (), .bank_rd_valid, .bank_rd_data, .gain_rd_en (),
    .gain_rd_addr (), .row_gain_cache, .feed_valid (), .feed_pixel (), .feed_color (), .feed_row_gain (),
    .display_read, .display_addr, .display_buffer, .display_shift, .display_lat, .display_lit, .display_row_load,
    .display_row, .write_buffer
  );

  plane_out u_plane_out (
    .clk_root, .clk_pb, .rst_n, .scan_mode, .period_last, .display_read, .display_addr, .display_buffer,
    .display_shift, .display_lat, .display_lit, .display_row_load, .display_row, .plane_write, .plane_addr,
    .plane_data, .write_buffer, .port_r (), .port_g (), .port_b (), .port_lat (), .port_oe_n (), .port_row (),
    .sh_clk ()
  );

  // clk_pb runs in the cycle of a read request and the three after it, as the plane-output proofs assume
  logic [2:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[1:0], u_plane_out.read_now};
    end
  end

  always_comb begin
    if (checked && (u_plane_out.read_now || read_history != 3'd0)) begin
      pb_clock_on: assert (u_clock_ctrl.pb_clock_on);
    end
  end

endmodule
