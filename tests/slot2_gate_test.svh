  // run slot 2 gate: word index 2 held by a stalled stream, cut by tlast, by a tkeep fault and by a
  // clk_rx reset, each followed by runs that must show their own data
  task automatic slot_gate_pass(int pass, int stride);
    bit [31:0] words[$];
    random_image();
    gap_percent = pass == 0 ? 5 : 70;

    // tlast on word 2 of the third run
    pixel_packet(words, 100 * pass, 3);
    while (words.size() > 1 + 12 + 3) void'(words.pop_back());
    send(words);
    send_pixels(100 * pass, 3);

    // tkeep fault on word 2 of the second run
    pixel_packet(words, 100 * pass + 10, 3);
    send(words, 0, 1 + 6 + 2);
    send_pixels(100 * pass + 10, 3);

    // clk_rx reset as word 2 of the second run is taken
    begin
      bit     pixel_open;
      longint start;
      drain(50);
      start = accepted;
      send_pixels(100 * pass + 20, 4);
      wait_accepted(start + 1 + 6 + 3);
      assert_rx(pixel_open);
      #(300.0);
      rst_rx_n = 1;
      settle_path(pixel_open, 0);
    end

    // a frame of packets cut at word index 2, each rewritten by good runs
    for (int row = 0; row < 1024; row += stride) begin
      pixel_packet(words, row, 1);
      while (words.size() > 4) void'(words.pop_back());
      send(words);
      send_pixels(row, stride);
    end
    drain(100);
    send_frame_end();
    send_pixels(1023, 1);
    send_frame_end();
    drain(100);
    wait_refreshes(2);
    check_frame_flags("slot gate");
  endtask

  task automatic test_slot_gate();
    int stride = 64;
    void'($value$plusargs("stride=%d", stride));
    unity_gains();
    default_gamma();
    random_image();
    bring_up(64, 1);
    slot_gate_pass(0, stride);
    slot_gate_pass(1, stride);
    slot_gate_pass(2, stride);
    gap_percent = 5;
  endtask

