// A sketch of the stream-loss change (timeout register, missed-refresh count, loss flag), used only
// to size the spare cells beside the scan sequencer. It is not the change itself.
module stream_loss_sketch (
  input  logic       clk, rst_n,
  input  logic       settings_write,
  input  logic [7:0] settings_timeout,
  input  logic       boundary,
  input  logic       frame_end_swap,
  input  logic       swap_pending,
  input  logic       blank_ctrl,
  output logic       loss,
  output logic       blank_any
);
  logic [7:0] timeout, missed, missed_next;
  logic seen;
  assign missed_next = (seen || frame_end_swap || swap_pending) ? 8'd0 : (missed == 8'd255 ? 8'd255 : missed + 8'd1);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timeout <= '0; missed <= '0; seen <= 1'b0; loss <= 1'b0;
    end else begin
      if (settings_write) timeout <= settings_timeout;
      if (boundary) begin
        missed <= missed_next;
        seen <= 1'b0;
        if (timeout != 0 && missed_next >= timeout) loss <= 1'b1;
        else if (missed_next == 0 || timeout == 0) loss <= 1'b0;
      end else if (frame_end_swap || swap_pending) seen <= 1'b1;
    end
  assign blank_any = blank_ctrl | loss;
endmodule
