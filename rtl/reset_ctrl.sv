module reset_ctrl (
  input  logic clk_core,
  input  logic clk_rx,
  input  logic rst_core_n,
  input  logic rst_rx_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic rx_rst_n,
  output logic pkt_core_rst_n,
  output logic pkt_core_held,
  output logic pkt_rx_rst_n
);

  logic core_sync_n;
  logic rx_sync_n;
  logic rx_seen_core_n;
  logic pkt_seen_rx_n;

  // own-domain synchronizers: asynchronous assert, synchronous release
  sync_2ff u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  sync_2ff u_rx_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (1'b1),
    .q     (rx_sync_n)
  );

  // shift mode bypasses the synchronizers so that reset stays released
  assign core_rst_n = core_sync_n | scan_mode;
  assign rx_rst_n   = rx_sync_n | scan_mode;

  // the rx reset reaches the core side on a clk_core edge
  sync_2ff u_rx_to_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_sync_n),
    .q     (rx_seen_core_n)
  );

  // one stage shorter than the FIFO's write pointer path
  assign pkt_core_rst_n = rx_seen_core_n | scan_mode;
  assign pkt_core_held  = !rx_seen_core_n && !scan_mode;

  // the rx side follows the core side of the packet path, so it is released last
  sync_2ff u_core_to_rx (
    .clk   (clk_rx),
    .rst_n (rx_rst_n),
    .d     (rx_seen_core_n),
    .q     (pkt_seen_rx_n)
  );

  assign pkt_rx_rst_n = pkt_seen_rx_n | scan_mode;

endmodule
