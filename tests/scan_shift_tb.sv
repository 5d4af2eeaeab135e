`timescale 1ns/1ps

module scan_shift_tb;

  `include "chain_lengths.svh"

  localparam int EXTRA = 64;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #20.0 scan_clk = ~scan_clk;

  coquina_sfmt dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .clk_rx        (1'b0),
    .rst_rx_n      (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'hf),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (),
    .port_r        (),
    .port_g        (),
    .port_b        (),
    .port_lat      (),
    .port_oe_n     (),
    .port_row      (),
    .sh_clk        (),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a different pseudo-random pattern on each chain
  function automatic logic pattern(int chain, int cycle);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 40503);
    for (int step = 0; step <= cycle % 509; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0] ^ logic'(cycle / 509);
  endfunction

  int longest = 0;
  int checked [8];
  int wrong [8];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // drive on the falling edge, and compare the bit that left each chain with the one put in its length earlier
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge scan_clk);
      foreach (CHAIN_LENGTH[chain]) begin
        if (cycle >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("%0t chain %0d cycle %0d: scan_out %b, expected %b", $time, chain, cycle, scan_out[chain],
                       pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain]);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    foreach (CHAIN_LENGTH[chain]) begin
      $display("SCAN_CHAIN %0d length %0d checked %0d wrong %0d", chain, CHAIN_LENGTH[chain], checked[chain], wrong[chain]);
      if (CHAIN_LENGTH[chain] == 0 || wrong[chain] != 0 || checked[chain] < EXTRA) begin
        $error("SCAN_SHIFT FAIL on chain %0d", chain);
      end
    end
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule
