module clock_ctrl (
  input  logic clk_core,
  input  logic clk_rx,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic fw_request,
  input  logic cor_request,
  input  logic pb_request,
  input  logic cfg_request,
  output logic clk_core_root,
  output logic clk_rx_root,
  output logic clk_fw,
  output logic clk_cor,
  output logic clk_pb,
  output logic clk_cfg,
  output logic fw_clock_on,
  output logic cfg_clock_on
);

  logic cor_clock_on;
  logic pb_clock_on;

  // test clock selection at the roots
  clk_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_core_root)
  );

  clk_mux u_rx_mux (
    .clk_func    (clk_rx),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_rx_root)
  );

  // regional enables, registered beside their gates
  always_ff @(posedge clk_core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fw_clock_on  <= 1'b0;
      cor_clock_on <= 1'b0;
      pb_clock_on  <= 1'b0;
      cfg_clock_on <= 1'b0;
    end else begin
      fw_clock_on  <= fw_request;
      cor_clock_on <= cor_request;
      pb_clock_on  <= pb_request;
      cfg_clock_on <= cfg_request;
    end
  end

  // regional gates
  clk_gate u_fw_gate (
    .clk         (clk_core_root),
    .enable      (fw_clock_on),
    .test_enable (scan_mode),
    .gclk        (clk_fw)
  );

  clk_gate u_cor_gate (
    .clk         (clk_core_root),
    .enable      (cor_clock_on),
    .test_enable (scan_mode),
    .gclk        (clk_cor)
  );

  clk_gate u_pb_gate (
    .clk         (clk_core_root),
    .enable      (pb_clock_on),
    .test_enable (scan_mode),
    .gclk        (clk_pb)
  );

  clk_gate u_cfg_gate (
    .clk         (clk_core_root),
    .enable      (cfg_clock_on),
    .test_enable (scan_mode),
    .gclk        (clk_cfg)
  );

endmodule
