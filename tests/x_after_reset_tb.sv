`timescale 1ns/1ps

module x_after_reset_tb;

  logic        clk_core = 1'b0;
  logic        clk_rx = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_rx_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tkeep = 4'hf;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [15:0] port_r;
  logic [15:0] port_g;
  logic [15:0] port_b;
  logic        port_lat;
  logic        port_oe_n;
  logic [2:0]  port_row;
  logic        sh_clk;
  logic [7:0]  scan_out;

  always #4.1665 clk_core = ~clk_core;
  always #8.0 clk_rx = ~clk_rx;

  coquina_sfmt dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .port_r        (port_r),
    .port_g        (port_g),
    .port_b        (port_b),
    .port_lat      (port_lat),
    .port_oe_n     (port_oe_n),
    .port_row      (port_row),
    .sh_clk        (sh_clk),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // control outputs, sampled between edges once a reset has acted
  logic armed = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  task automatic sample(logic [12:0] control);
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%0t unknown control output: tready %b lat %b oe_n %b row %b sh_clk %b scan_out %b",
                 $time, s_axis_tready, port_lat, port_oe_n, port_row, sh_clk, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (armed) sample({port_lat, port_oe_n, port_row, sh_clk, scan_out[6:0]});
  end

  always @(negedge clk_rx) begin
    if (armed) sample({11'd0, s_axis_tready, scan_out[7]});
  end

  // shifting seen, so the outputs are checked while the display runs too
  int shifts = 0;
  always @(posedge sh_clk) shifts++;

  // one beat packet: display control, on
  task automatic send_unblank();
    @(posedge clk_rx);
    s_axis_tdata <= 32'hc56000ff;
    s_axis_tvalid <= 1'b1;
    s_axis_tlast <= 1'b1;
    do @(posedge clk_rx); while (!s_axis_tready);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets from a known high, so every flop sees the edge
    #10;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    #20;
    armed = 1'b1;
    #380;
    rst_rx_n = 1'b1;
    #30;
    rst_core_n = 1'b1;
    #2000;
    send_unblank();

    // the unblank takes effect at the next correction refresh boundary, within one refresh
    #600000;

    // core reset alone, while the display runs
    rst_core_n = 1'b0;
    #300;
    rst_core_n = 1'b1;
    #2000;
    send_unblank();
    #600000;

    // stream reset alone
    rst_rx_n = 1'b0;
    #300;
    rst_rx_n = 1'b1;
    #5000;

    if (unknown) begin
      $error("X_AFTER_RESET FAIL: %0d of %0d samples with an unknown control output", unknown, samples);
    end else if (shifts == 0) begin
      $error("X_AFTER_RESET FAIL: the display never shifted, %0d samples", samples);
    end else begin
      $display("X_AFTER_RESET PASS: %0d samples, %0d sh_clk periods, no unknown control output", samples, shifts);
    end
    $finish;
  end

endmodule
