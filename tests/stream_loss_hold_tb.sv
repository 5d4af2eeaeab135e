`timescale 1ns/1ps

// The missed-refresh count of the stream-loss module holds at 255. At the ports of the block this
// needs 256 display refreshes, 7.4 million cycles, which the bench cannot spend within its time,
// so the module is driven alone here with a boundary every fourth cycle.
module stream_loss_hold_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       display_boundary = 1'b0;
  logic       swap_pending = 1'b0;
  logic       settings_load = 1'b0;
  logic [7:0] settings_high = '0;
  logic       blank_request = 1'b0;
  logic       blank_any;
  int         errors = 0;

  stream_loss dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .display_boundary (display_boundary),
    .swap_pending     (swap_pending),
    .settings_load    (settings_load),
    .settings_high    (settings_high),
    .blank_request    (blank_request),
    .blank_any        (blank_any)
  );

  always #5 clk = ~clk;

  // a boundary strobe of one cycle; the blank is read once the loss flag has taken it
  task automatic boundary(string what, bit expected);
    @(negedge clk) display_boundary = 1'b1;
    @(negedge clk) display_boundary = 1'b0;
    #1;
    if (blank_any !== expected) begin
      errors++;
      if (errors <= 10) $display("ERROR %s: blank_any %b, expected %b", what, blank_any, expected);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic load_timeout(int value);
    @(negedge clk) begin
      settings_load = 1'b1;
      settings_high = 8'(value);
    end
    @(negedge clk) settings_load = 1'b0;
  endtask

  task automatic swap();
    @(negedge clk) swap_pending = 1'b1;
    @(negedge clk) swap_pending = 1'b0;
  endtask

  // The reset is asserted with an edge, since the registers' gated clock does not run in reset.
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // 300 refreshes without a swap at timeout 0
    for (int n = 1; n <= 300; n++) boundary($sformatf("refresh %0d without a swap at timeout 0", n), 0);

    // a count that wraps would stand at 45 here and miss the timeout
    load_timeout(255);
    boundary("timeout 255 after 301 refreshes without a swap", 1);
    boundary("timeout 255, loss kept", 1);

    // from a swap the count reaches 255 after exactly 255 more boundaries
    swap();
    boundary("first boundary after a swap", 0);
    for (int n = 1; n <= 254; n++) boundary($sformatf("count %0d at timeout 255", n), 0);
    boundary("count 255 at timeout 255", 1);

    // and stays there
    load_timeout(0);
    boundary("timeout 0 ends the loss", 0);
    repeat (20) boundary("timeout 0 with the count held", 0);
    load_timeout(255);
    boundary("timeout 255 with the count held", 1);

    $display("%s (%0d errors)", errors == 0 ? "HOLD_255 PASS" : "HOLD_255 FAIL", errors);
    $finish;
  end

endmodule
