module slot2_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_mode,
  input logic             packet_abort,
  input logic             word_valid,
  input logic [34:0]      word,
  input logic [32*10-1:0] map_table,
  input logic             swap_ok
);

  logic         golden_ready, mutant_ready;
  logic         golden_swap, mutant_swap;
  logic         golden_write, mutant_write;
  logic [9:0]   golden_address, mutant_address;
  logic [191:0] golden_data, mutant_data;
  logic         golden_damaged, mutant_damaged;
  logic         golden_pending, mutant_pending;
  logic         golden_busy, mutant_busy;
  logic [207:0] golden_state, mutant_state;

  pix_map_golden golden (
    .clk, .rst_n, .scan_mode, .packet_abort, .word_valid, .word, .word_ready(golden_ready), .map_table,
    .swap_ok, .swap(golden_swap), .bank_wr_en(golden_write), .bank_wr_addr(golden_address),
    .bank_wr_data(golden_data), .back_damaged(golden_damaged), .swap_pending(golden_pending),
    .busy(golden_busy), .state(golden_state)
  );

  pix_map_mutant mutant (
    .clk, .rst_n, .scan_mode, .packet_abort, .word_valid, .word, .word_ready(mutant_ready), .map_table,
    .swap_ok, .swap(mutant_swap), .bank_wr_en(mutant_write), .bank_wr_addr(mutant_address),
    .bank_wr_data(mutant_data), .back_damaged(mutant_damaged), .swap_pending(mutant_pending),
    .busy(mutant_busy), .state(mutant_state)
  );

  // state fields
  logic [2:0]  word_index;
  logic        run_full;
  logic [31:0] golden_slot2, mutant_slot2;

  assign word_index   = golden_state[207:205];
  assign run_full     = golden_state[193];
  assign golden_slot2 = golden_state[95:64];
  assign mutant_slot2 = mutant_state[95:64];

  // reset in the first cycle
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
`ifndef ANY_BAD_WORD
    // The packet unit sets tlast on every bad word, so a bad word ends its packet.
    assume (!word[33] || word[32]);
`endif
  end

  // the banks take the data pins on the edge after bank_wr_en
  logic written = 1'b0;
  always @(posedge clk) written <= golden_write;

  always @(*) begin
    if (started && rst_n) begin
      ports_equal: assert ({golden_ready, golden_swap, golden_write, golden_address, golden_damaged, golden_pending, golden_busy}
                           == {mutant_ready, mutant_swap, mutant_write, mutant_address, mutant_damaged, mutant_pending, mutant_busy});
      if (written) bank_data_equal: assert (golden_data == mutant_data);

`ifndef ANY_BAD_WORD
      // Induction strengthening. Every register but slot 2 is equal, and slot 2 is equal from the
      // take of its word until the write of its run. These hold only when a bad word ends its
      // packet, so the run with any bad word leaves them out and must fail at the ports.
      control_equal: assert (golden_state[207:192] == mutant_state[207:192]);
      other_slots_equal: assert (golden_state[191:96] == mutant_state[191:96] && golden_state[63:0] == mutant_state[63:0]);
      if (word_index >= 3 || run_full || written) slot2_equal: assert (golden_slot2 == mutant_slot2);
`endif
    end
  end

endmodule
