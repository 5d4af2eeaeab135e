module display_shift_fact #(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         period_last,
  input  logic         blank_request,
  input  logic         swap_pending,
  input  logic         settings_load,
  input  logic [7:0]   settings_high,
  input  logic [6:0]   brightness,
  input  logic         bank_rd_valid,
  input  logic [191:0] bank_rd_data,
  input  logic [479:0] row_gain_cache
);

  logic       display_read, display_buffer, display_shift, display_lat, display_lit, display_row_load;
  logic [9:0] display_addr;
  logic [2:0] display_row;

  // no reset and no initial value, so the check covers every state of the sequencer
  scan_seq #(
    .N_LANES (N_LANES)
  ) u_scan_seq (
    .clk_root (clk), .clk_cor (clk), .rst_n, .scan_mode, .period_last, .blank_request, .swap_pending,
    .settings_load, .settings_high, .brightness, .commit_ok (), .swap_ok (), .window_busy (), .display_active (),
    .cor_request (), .pb_request (), .fw_request (), .bank_rd_en (), .bank_rd_addr (), .bank_rd_valid,
    .bank_rd_data, .gain_rd_en (), .gain_rd_addr (), .row_gain_cache, .feed_valid (), .feed_pixel (),
    .feed_color (), .feed_row_gain (), .display_read, .display_addr, .display_buffer, .display_shift, .display_lat,
    .display_lit, .display_row_load, .display_row, .write_buffer ()
  );

  always_comb begin
    display_flags_shift: assert (!(display_read || display_lat || display_lit || display_row_load) || display_shift);
  end

endmodule
