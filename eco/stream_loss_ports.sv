// The stream-loss logic with the blank request and result in the polarity of the layout's nets,
// mapped onto the spare cell types for the change in metal. The blank request's register holds
// its inverse, since it resets to 1.
module stream_loss_ports (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       display_boundary,
  input  logic       swap_pending,
  input  logic       settings_load,
  input  logic [7:0] settings_high,
  input  logic       blank_request_n,
  output logic       blank_any_n
);

  logic blank_any;

  stream_loss u_stream_loss (
    .clk              (clk),
    .rst_n            (rst_n),
    .display_boundary (display_boundary),
    .swap_pending     (swap_pending),
    .settings_load    (settings_load),
    .settings_high    (settings_high),
    .blank_request    (!blank_request_n),
    .blank_any        (blank_any)
  );

  assign blank_any_n = !blank_any;

endmodule
