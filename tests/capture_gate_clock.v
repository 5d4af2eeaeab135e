module capture_gate_clock;

  // One solver step is half a clock cycle. The harness inputs left open are free at every step.
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step) clk <= !clk;

  `HARNESS harness (.clk(clk));

endmodule
