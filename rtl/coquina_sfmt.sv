module coquina_sfmt #(
  parameter int N_LANES = 6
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
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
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
  logic cor_clock_on;
  logic pb_clock_on;
  logic cfg_clock_on;
  logic core_rst_n;
  logic rx_rst_n;
  logic pkt_core_rst_n;
  logic pkt_rx_rst_n;

  // regional clock requests
  logic fw_request_map;
  logic fw_request_seq;
  logic cor_request_seq;
  logic cor_request_cfg;
  logic pb_request_seq;
  logic cfg_request_cfg;

  // packet path
  logic        fifo_wr_en;
  logic [35:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_rd_en;
  logic [35:0] fifo_rd_data;
  logic        fifo_empty;
  logic        pix_valid;
  logic [35:0] pix_word;
  logic        pix_ready;
  logic        cfg_valid;
  logic [35:0] cfg_word;
  logic        cfg_ready;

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
    .cor_clock_on  (cor_clock_on),
    .pb_clock_on   (pb_clock_on),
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
    .pkt_rx_rst_n   (pkt_rx_rst_n)
  );

  // packet path begin
  // packet path end

  // display path begin
  // display path end

  // status flags on the scan chain tails
  logic [6:0] core_status;
  logic       rx_status;

  always_ff @(posedge clk_core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_status <= 7'd0;
    end else begin
      core_status <= {~pkt_core_rst_n, commit_pending, swap_pending, back_damaged, front_select, display_active, window_busy};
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
