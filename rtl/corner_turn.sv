module corner_turn #(
  parameter int N_LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  feed_valid,
  input  logic [N_LANES*14-1:0] lane_value,
  output logic                  plane_write,
  output logic [9:0]            plane_addr,
  output logic [47:0]           plane_data
);

  // register stages of corr_lane from its inputs to its value
  localparam int LANE_LATENCY = 6;
  localparam int VALUES_PER_LANE = 48 / N_LANES;

  // value q of a column: ports 0 to 7 first, then ports 8 to 15, colors R, G, B within each half
  function automatic int position(input int q);
    return 16 * ((q % 24) / 8) + 8 * (q / 24) + q % 8;
  endfunction

  logic [LANE_LATENCY-1:0] valid_delay;
  logic                    lane_valid;
  logic [3:0]              value_index;
  logic                    column_done;
  logic [1:0][47:0][13:0]  stage;
  logic                    fill_stage;
  logic                    drain_stage;
  logic                    drain_active;
  logic [3:0]              plane_index;
  logic [5:0]              column;
  logic [47:0]             plane_bits;

  // lane output valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LANE_LATENCY-2:0], feed_valid};
    end
  end

  assign lane_valid = valid_delay[LANE_LATENCY-1];
  assign column_done = lane_valid && (value_index == 4'(VALUES_PER_LANE - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_index <= '0;
    end else if (lane_valid) begin
      value_index <= column_done ? 4'd0 : value_index + 4'd1;
    end
  end

  // column stages, the values of one lane slot on one gate
  for (genvar fill = 0; fill < 2; fill++) begin : g_stage
    for (genvar slot = 0; slot < VALUES_PER_LANE; slot++) begin : g_slot
      logic                     slot_clk;
      logic [N_LANES-1:0][13:0] slot_value;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (lane_valid && fill_stage == 1'(fill) && value_index == 4'(slot)),
        .test_enable (scan_mode),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_value <= '0;
        end else begin
          slot_value <= lane_value;
        end
      end

      for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
        assign stage[fill][position(slot * N_LANES + lane)] = slot_value[lane];
      end
    end
  end

  // drain a full stage as 14 plane words while the lanes fill the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage <= 1'b0;
      drain_stage <= 1'b0;
      drain_active <= 1'b0;
      plane_index <= '0;
      column <= '0;
    end else begin
      if (drain_active && plane_index == 4'd13) begin
        column <= column + 6'd1;
      end
      if (column_done) begin
        fill_stage <= ~fill_stage;
        drain_stage <= fill_stage;
        drain_active <= 1'b1;
        plane_index <= '0;
      end else if (drain_active) begin
        if (plane_index == 4'd13) begin
          drain_active <= 1'b0;
        end else begin
          plane_index <= plane_index + 4'd1;
        end
      end
    end
  end

  always_comb begin
    plane_bits = '0;
    for (int k = 0; k < 14; k++) begin
      if (plane_index == 4'(k)) begin
        for (int b = 0; b < 48; b++) begin
          plane_bits[b] = stage[drain_stage][b][k];
        end
      end
    end
  end

  // write bus register at the north end of the channel
  logic bus_clk;

  clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (drain_active),
    .test_enable (scan_mode),
    .gclk        (bus_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_write <= 1'b0;
    end else begin
      plane_write <= drain_active;
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_addr <= '0;
      plane_data <= '0;
    end else begin
      plane_addr <= {plane_index, column};
      plane_data <= plane_bits;
    end
  end

endmodule
