// A faulty stand-in for the stream-loss module, whose missed-refresh count wraps at 255,
// for the failing case of the hold check.
module stream_loss (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       display_boundary,
  input  logic       swap_pending,
  input  logic       settings_load,
  input  logic [7:0] settings_high,
  input  logic       blank_request,
  output logic       blank_any
);

  logic [7:0] timeout;
  logic [7:0] missed;
  logic       frame_seen;
  logic       stream_lost;
  logic       clear;
  logic [7:0] missed_next;
  logic       lost_next;

  assign clear       = frame_seen | swap_pending;
  assign missed_next = clear ? 8'd0 : missed + 8'd1;
  assign lost_next   = display_boundary ? timeout != 0 && (missed_next >= timeout || !clear && stream_lost) : stream_lost;
  assign blank_any   = blank_request | lost_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout     <= '0;
      missed      <= '0;
      frame_seen  <= 1'b0;
      stream_lost <= 1'b0;
    end else begin
      if (settings_load) timeout <= settings_high;
      if (display_boundary) missed <= missed_next;
      frame_seen  <= !display_boundary && clear;
      stream_lost <= lost_next;
    end
  end

endmodule
