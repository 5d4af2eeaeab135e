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
  logic [7:0] missed_next;
  logic       frame_seen;
  logic       stream_lost;
  logic       clear;
  logic       lost_next;
  logic       loss_clk;

  // The registers change only at a display refresh boundary, on a settings packet and while a swap
  // is pending, so their leaf clock runs in exactly those cycles and stays still in standby.
  clk_gate u_loss_gate (
    .clk         (clk),
    .enable      (display_boundary | settings_load | swap_pending),
    .test_enable (scan_mode),
    .gclk        (loss_clk)
  );

  // A settings packet loads the timeout with the brightness. Both take effect at the next display
  // refresh boundary, where the sequencer reads them.
  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= '0;
    end else if (settings_load) begin
      timeout <= settings_high;
    end
  end

  // missed refreshes, cleared by a pending swap since the last boundary or in its cycle
  assign clear = frame_seen | swap_pending;
  assign missed_next = clear ? 8'd0 : ((missed == 8'd255) ? 8'd255 : missed + 8'd1);

  // loss found and ended at display refresh boundaries, on the count and timeout after the boundary
  always_comb begin
    lost_next = stream_lost;
    if (display_boundary) begin
      lost_next = (timeout != 8'd0) && ((missed_next >= timeout) || (stream_lost && !clear));
    end
  end

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= '0;
      frame_seen <= 1'b0;
      stream_lost <= 1'b0;
    end else begin
      if (display_boundary) begin
        missed <= missed_next;
      end
      frame_seen <= clear && !display_boundary;
      stream_lost <= lost_next;
    end
  end

  assign blank_any = blank_request | lost_next;

endmodule
