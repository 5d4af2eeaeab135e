  // flags against the model once the stream is quiet and no swap waits
  task automatic check_frame_flags(string where);
    if (scan_out[4] === 1'b1) return;
    if (scan_out[2] !== model.front[0])
      fail($sformatf("%s: front frame flag %b, model expects %0d", where, scan_out[2], model.front));
    if (scan_out[3] !== model.damaged)
      fail($sformatf("%s: damage flag %b, model expects %b", where, scan_out[3], model.damaged));
  endtask

  // gamma that reaches 1, 127, 128, 8191, 8192 and 16383 with unity gains
  function automatic void step_gamma();
    default_gamma();
    for (int c = 0; c < 3; c++) begin
      gamma_value[8 * c + 0] = {9'd1, 2'd0, 14'd0};
      gamma_value[8 * c + 1] = {9'd1, 2'd0, 14'd112};
      gamma_value[8 * c + 2] = {9'd1, 2'd0, 14'd8176};
      gamma_value[8 * c + 3] = {9'd1, 2'd0, 14'd16370};
    end
  endfunction

  localparam bit [7:0] LEVEL_1     = 8'd1;
  localparam bit [7:0] LEVEL_127   = 8'd47;
  localparam bit [7:0] LEVEL_128   = 8'd48;
  localparam bit [7:0] LEVEL_8191  = 8'd79;
  localparam bit [7:0] LEVEL_8192  = 8'd80;

  // single pixels on panel rows 0 and 7 of the first and last port
  function automatic void single_pixels();
    dark_image();
    image[0][0][0]    = LEVEL_1;
    image[1][0][33]   = LEVEL_8192;
    image[2][7][63]   = LEVEL_1;
    image[0][7][17]   = LEVEL_8192;
    image[1][120][5]  = LEVEL_8192;
    image[2][127][40] = LEVEL_1;
    image[0][127][62] = LEVEL_8192;
  endfunction

  task automatic test_panel();
    unity_gains();
    step_gamma();
    single_pixels();
    bring_up(64, 1);

    // one whole refresh at each brightness: 37 takes effect at the end of the first one
    send_brightness(37);
    wait_refreshes(2);
  endtask

  task automatic test_grayscale();
    int refreshes = 11;
    void'($value$plusargs("refreshes=%d", refreshes));
    unity_gains();
    step_gamma();
    random_image();
    single_pixels();
    for (int r = 8; r < 128; r += 8) begin
      image[0][r + 1][10] = LEVEL_127;
      image[0][r + 1][11] = LEVEL_128;
      image[1][r + 2][20] = LEVEL_8191;
      image[1][r + 2][21] = LEVEL_8192;
      image[2][r + 3][62] = LEVEL_127;
      image[2][r + 3][63] = LEVEL_128;
    end
    check_schedule();
    bring_up(64, 1);
    check_ontime(refreshes);
  endtask

  task automatic test_workload();
    int frames = 4;
    void'($value$plusargs("frames=%d", frames));
    random_gains(420, 600);
    default_gamma();
    random_image();
    bring_up(64, 1);
    $display("FIGURE full_load_from_ns %0d", longint'($realtime));
    for (int f = 0; f < frames; f++) begin
      random_image();
      send_frame();
      send_frame_end();
      if (f == 1) begin
        random_gains(400, 620);
        send_gains(0, 32);
        send_gains(128, 32);
      end
    end

    // full load ends once the last beat is taken and the last frame has been swapped in
    wait (beats.size() == 0 && !presenting);
    wait_front();
    $display("FIGURE full_load_to_ns %0d", longint'($realtime));
    drain(100);
    wait_refreshes(2);
    check_frame_flags("workload");
  endtask

  task automatic test_settings();
    int values[$] = '{1, 63, 13, 0, 45, 29, 127, 65};
    unity_gains();
    random_gamma();
    random_image();
    bring_up(37, 1);

    // brightness at many offsets of a row
    foreach (values[i]) begin
      wait_window($urandom_range(ROW_CYCLES - 200) + 10 * i);
      send_brightness(values[i]);
      if (i % 2 == 1) wait_refreshes(1);
    end

    // blank and unblank at random offsets
    wait_window($urandom_range(ROW_CYCLES - 100));
    blank();
    cycles($urandom_range(REFRESH_CYCLES));
    unblank();

    // a blank and an unblank in the same refresh: the later decides
    begin
      int stops = u_scan.stops;
      wait_window($urandom_range(1000));
      send_display(1);
      send_display(0);
      wait_refreshes(1);
      if (u_scan.stops != stops) fail("blank followed by unblank in one refresh stopped the display");
    end
  endtask

  task automatic test_bad_packets();
    bit [9:0]  entries[$];
    bit [31:0] words[$];
    random_gains(450, 560);
    default_gamma();
    random_image();
    bring_up(64, 1);

    // configuration packets that must change nothing
    for (int e = 0; e < 32; e++) entries.push_back(10'($urandom));
    send_map(0, entries, 1);
    random_gains(300, 700);
    send_gains(0, 32, 1);
    random_gamma();
    send_gamma(0, 8, 1);
    send_brightness(21, 1);
    send_display(1, 1);
    send_frame_end(1);
    drain(300);

    // tkeep faults at a random beat
    words = '{make_header(PKT_MAP, 0), 32'd5, 32'd9, 32'd100};
    send(words, 0, $urandom_range(3));
    words = '{make_header(PKT_GAIN, 64), 32'h1234_5678, 32'h0fed_cba9};
    send(words, 0, $urandom_range(2));
    words = '{make_header(PKT_GAMMA, 2), 32'h0040_1000};
    send(words, 0, 1);
    words = '{make_header(PKT_SETTINGS, 0), 32'd9};
    send(words, 0, $urandom_range(1));
    words = '{make_header(PKT_DISPLAY, 1)};
    send(words, 0, 0);
    words = '{make_header(PKT_FRAME_END, 0)};
    send(words, 0, 0);
    words = '{make_header(PKT_GAIN, 8), 32'h0000_0200, 32'h0000_0200};
    send(words, 0, 0);

    // truncated or overlong payloads, entries past the end of a table
    words = '{make_header(PKT_MAP, 3)};
    send(words);
    words = '{make_header(PKT_GAMMA, 0)};
    send(words);
    words = '{make_header(PKT_GAIN, 0)};
    send(words);
    words = '{make_header(PKT_SETTINGS, 0)};
    send(words);
    words = '{make_header(PKT_SETTINGS, 0), 32'd20, 32'd20};
    send(words);
    words = '{make_header(PKT_DISPLAY, 1), 32'd0};
    send(words);
    words = '{make_header(PKT_FRAME_END, 0), 32'd0};
    send(words);
    words = '{make_header(PKT_MAP, 0)};
    for (int e = 0; e < 33; e++) words.push_back(32'($urandom_range(1023)));
    send(words);
    words = '{make_header(PKT_MAP, 20)};
    for (int e = 0; e < 13; e++) words.push_back(32'($urandom_range(1023)));
    send(words);
    words = '{make_header(PKT_GAMMA, 0)};
    for (int e = 0; e < 25; e++) words.push_back($urandom);
    send(words);
    words = '{make_header(PKT_GAMMA, 20)};
    for (int e = 0; e < 5; e++) words.push_back($urandom);
    send(words);
    words = '{make_header(PKT_GAMMA, 25), $urandom};
    send(words);
    words = '{make_header(PKT_GAIN, 0)};
    for (int e = 0; e < 33; e++) words.push_back($urandom);
    send(words);
    words = '{make_header(PKT_GAIN, 180)};
    for (int e = 0; e < 13; e++) words.push_back($urandom);
    send(words);
    words = '{make_header(PKT_GAIN, 200), $urandom};
    send(words);

    // headers that fail their check or carry no listed type
    words = '{make_header(PKT_MAP, 0) ^ 32'h0100_0000, 32'd0, 32'd0, 32'd0};
    send(words);
    words = '{make_header(PKT_GAIN, 0) ^ 32'h0000_0001, 32'd0, 32'd0, 32'd0};
    send(words);
    words = '{make_header(0, 0), 32'd0, 32'd0};
    send(words);
    words = '{make_header(8, 0), 32'd0, 32'd0};
    send(words);
    words = '{make_header(15, 1)};
    send(words);
    discard_seen = 0;
    words = '{make_header(PKT_DISPLAY, 1) ^ 32'h0000_0080, make_header(PKT_DISPLAY, 1), noise(), noise(), noise()};
    send(words);
    drain(300);
    if (!discard_seen) fail("discard flag never rose for a header that failed its check");
    check_frame_flags("after bad configuration packets");

    // pixel packets: tuser, incomplete run, tkeep fault; each frame end only clears the mark
    random_image();
    send_pixels(0, 40, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("pixel packet with tuser did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after tuser");
    pixel_packet(words, 300, 3);
    void'(words.pop_back());
    void'(words.pop_back());
    send(words);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("pixel packet with an incomplete run did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after an incomplete run");
    pixel_packet(words, 700, 5);
    send(words, 0, 1 + $urandom_range(29));
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a tkeep fault");
    pixel_packet(words, 900, 2);
    send(words, 0, words.size() - 1);
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a tkeep fault on the last beat");

    // pixel packets of a header alone: bad ones mark the back frame, a good one writes nothing
    words = '{make_header(PKT_PIXEL, $urandom_range(1023))};
    send(words, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("header-only pixel packet with tuser did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a header-only pixel packet with tuser");
    send(words, 0, 0);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("header-only pixel packet with a tkeep fault did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a header-only pixel packet with a tkeep fault");
    send(words);
    drain(100);
    if (scan_out[3] !== 1'b0) fail("pixel packet with no payload marked the back frame damaged");

    // tuser on a tlast beat marks the back frame whatever the header before it
    pixel_packet(words, $urandom_range(1023), 4);
    words[0] ^= 32'h1 << $urandom_range(31, 8);
    send(words, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("pixel packet whose header failed its check, with tuser, did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a failed pixel header with tuser");
    words = '{make_header(PKT_PIXEL, 5) ^ 32'h0000_0040};
    send(words, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("failed header with tlast and tuser did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a failed header with tlast and tuser");
    words = '{make_header(PKT_MAP, 0), 32'd5, 32'd9, 32'd100, 32'd7};
    send(words, 1, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("beats discarded after a tkeep fault, with tuser, did not mark the back frame damaged");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a discard that ended with tuser");
    entries = '{model.map[3], model.map[4]};
    send_map(3, entries, 1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("map packet with tuser did not mark the back frame damaged");
    send_frame_end(1);
    drain(100);
    if (scan_out[3] !== 1'b1) fail("frame end with tuser cleared the mark");
    send_frame_end();
    drain(100);
    check_frame_flags("frame end after a map packet and a frame end with tuser");
    entries.delete();

    // a display refresh boundary between the bad configuration packets and the good ones below,
    // so a bad brightness or blank that was taken would show
    wait_refreshes(1);

    // header argument bits outside the field of each type are ignored
    entries = '{model.map[13], model.map[12], model.map[15], model.map[14]};
    send_map(12 + (7'($urandom | 1) << 5), entries);
    random_gains(420, 600);
    words = '{make_header(PKT_GAIN, 100 + (4'($urandom | 1) << 8))};
    for (int a = 100; a < 116; a++) words.push_back({2'($urandom), gain_value[a]});
    send(words);
    random_gamma();
    words = '{make_header(PKT_GAMMA, 8 + (7'($urandom | 1) << 5))};
    for (int e = 8; e < 16; e++) words.push_back({7'($urandom), gamma_value[e][24:16], 2'($urandom), gamma_value[e][13:0]});
    send(words);
    words = '{make_header(PKT_SETTINGS, 12'($urandom | 1)), {25'($urandom), 7'd40} & 32'hffff_00ff};
    send(words);
    words = '{make_header(PKT_DISPLAY, 12'($urandom) & 12'hffe | 12'h002)};
    send(words);
    drain(100);

    // a good frame after all that, with the map the model kept
    random_image();
    send_pixels(1024 * (1 + $urandom_range(2)), 1024);
    words = '{make_header(PKT_PIXEL, $urandom_range(1023))};
    send(words);
    words = '{make_header(PKT_FRAME_END, 12'($urandom | 1))};
    send(words);
    drain(100);
    wait_refreshes(2);
    check_frame_flags("good frame");
  endtask

  // pixel words that carry the sync and a listed type but fail the check, as a map header would
  function automatic void header_like_image();
    bit [7:0] pattern[4] = '{8'hbe, 8'h00, 8'h20, 8'hc5};
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 64; x++) image[c][r][x] = pattern[(3 * (x % 8) + c) % 4];
  endfunction

  // one rx reset after a given number of beats of the last queued packet
  task automatic rx_reset_at(longint beat_target, int packet_kind);
    bit     pixel_open;
    bit     frame_end_open;
    longint remaining_start;
    wait_accepted(beat_target);
    #(0.001 * $urandom_range(7000));
    assert_rx(pixel_open);
    frame_end_open = packet_kind == PKT_FRAME_END || (packet_kind == PKT_PIXEL && !pixel_open);
    #(256.0 + 0.001 * $urandom_range(60000) - 20.0);
    check_path_flag(1);
    #(20.0);
    discard_seen = 0;
    remaining_start = beats.size() + presenting;
    rst_rx_n = 1;
    settle_path(pixel_open, frame_end_open);
    check_path_flag(0);
    if (remaining_start >= 2 && !discard_seen && !header_passes(current.data))
      fail("discard flag never rose while the rest of an interrupted packet went by");
  endtask

  task automatic test_rx_reset();
    bit [9:0]  entries[$];
    bit [31:0] words[$];
    int        length;
    unity_gains();
    default_gamma();
    random_image();
    bring_up(64, 0);

    // rst_rx_n after each beat of each packet type, display blanked
    for (int kind = PKT_PIXEL; kind <= PKT_FRAME_END; kind++) begin
      case (kind)
        PKT_PIXEL:    length = 13;
        PKT_MAP:      length = 5;
        PKT_GAMMA:    length = 4;
        PKT_GAIN:     length = 4;
        PKT_SETTINGS: length = 2;
        default:      length = 1;
      endcase
      for (int k = 1; k <= length; k++) begin
        longint start;
        drain(100);
        start = accepted;
        case (kind)
          PKT_PIXEL: begin
            header_like_image();
            send_pixels($urandom_range(1023), 2);
          end
          PKT_MAP: begin
            entries.delete();
            for (int e = 4; e < 8; e++) entries.push_back(model.map[e]);
            send_map(4, entries);
          end
          PKT_GAMMA:    send_gamma(9, 3);
          PKT_GAIN:     send_gains(100, 3);
          PKT_SETTINGS: send_brightness(model.brightness);
          PKT_DISPLAY:  send_display(1);
          default:      send_frame_end();
        endcase
        rx_reset_at(start + k, kind);

        // the packet behind the interrupted one is taken
        send_frame_end();
        drain(200);
        check_frame_flags($sformatf("frame end after rx reset at beat %0d of packet type %0d", k, kind));
      end
    end

    // one-sided reset with the display running: the last good frame stays shown
    random_image();
    send_frame();
    send_frame_end();
    drain(200);
    check_frame_flags("reload after the reset sweep");
    settle_model();
    unblank();

    // in the middle of a map write
    begin
      longint start = accepted;
      entries.delete();
      for (int e = 0; e < 32; e++) entries.push_back(model.map[(e + 5) % 32]);
      send_map(0, entries);
      rx_reset_at(start + 1 + $urandom_range(30), PKT_MAP);
    end

    // in the middle of a run of a long pixel packet
    for (int k = 0; k < 3; k++) begin
      longint start = accepted;
      random_image();
      send_frame();
      rx_reset_at(start + 1 + 6 * (100 + 37 * k) + 2 * k, PKT_PIXEL);
      if (scan_out[3] !== 1'b1) fail("pixel packet cut by rst_rx_n did not mark the back frame damaged");
      send_frame_end();
      drain(100);
      check_frame_flags("frame end after a cut pixel packet");
    end

    // later runs land where the new map puts them
    entries.delete();
    for (int e = 0; e < 32; e++) entries.push_back(model.map[(e + 7) % 32]);
    send_map(0, entries);
    random_image();
    send_frame();
    send_frame_end();
    drain(100);
    wait_refreshes(2);
    check_frame_flags("frame after the resets");
  endtask

  task automatic reload_and_show();
    random_gains(450, 560);
    load_display(64);
    unblank();
  endtask

  task automatic test_core_reset();
    unity_gains();
    default_gamma();
    random_image();
    bring_up(64, 1);

    // Core reset in the middle of a frame write, the stream keeps coming. It falls on the row-gain
    // reads at the start of a correction window, while the gain table's memory is enabled.
    begin
      longint target = accepted + 500 + $urandom_range(3000);
      random_image();
      send_frame();
      wait_accepted(target);
      wait_window(1 + $urandom_range(12));
      #(0.001 * $urandom_range(9000));
      assert_core();
      #(256.0 + 0.001 * $urandom_range(100000));
      rst_core_n = 1;
      after_core_release();
      drain(200);
      check_frame_flags("core reset in a frame write");
    end
    reload_and_show();

    // core reset in the middle of a map write: the map returns to its reset values
    begin
      bit [9:0] entries[$];
      longint target = accepted + 1 + $urandom_range(25);
      for (int e = 0; e < 32; e++) entries.push_back(map_reset_value((e + 3) % 32));
      send_map(0, entries);
      wait_accepted(target);
      #(0.001 * $urandom_range(9000));
      assert_core();
      #(256.0);
      rst_core_n = 1;
      after_core_release();
    end
    reload_and_show();

    // both resets, together and one inside the other, in mid traffic
    for (int i = 0; i < 2; i++) begin
      longint target = accepted + 200 + $urandom_range(4000);
      bit pixel_open;
      random_image();
      send_frame();
      wait_accepted(target);
      assert_core();
      if (i == 0) assert_rx(pixel_open);
      #(100.0 + 0.001 * $urandom_range(50000));
      if (i == 1) assert_rx(pixel_open);
      #(256.0);
      rst_core_n = 1;
      #(0.001 * $urandom_range(60000));
      rst_rx_n = 1;
      after_core_release();
      drain(200);
      check_frame_flags("both resets in a frame write");
    end
    reload_and_show();
    wait_refreshes(1);
  endtask

  // both resets at the minimum length, at each core cycle of a beat's transfer
  task automatic test_reset_min();
    bit pixel_open;
    unity_gains();
    default_gamma();
    random_image();
    bring_up(64, 0);
    for (int mode = 0; mode < 5; mode++) begin
      for (int step = 0; step < 24; step++) begin
        longint start = accepted;
        drain(60);
        send_frame_end();
        wait_accepted(start + 1);
        @(posedge clk_rx);
        #(core_half * step + 0.001 * $urandom_range(2000));
        case (mode)
          0: begin
            assert_core();
            #(256.0);
            rst_core_n = 1;
          end
          1: begin
            assert_rx(pixel_open);
            #(256.0);
            rst_rx_n = 1;
          end
          2: begin
            assert_core();
            assert_rx(pixel_open);
            #(256.0);
            rst_core_n = 1;
            rst_rx_n = 1;
          end
          3: begin
            assert_core();
            #(100.0);
            assert_rx(pixel_open);
            #(156.0);
            rst_core_n = 1;
            #(100.0);
            rst_rx_n = 1;
          end
          default: begin
            assert_rx(pixel_open);
            #(60.0);
            assert_core();
            #(196.0);
            rst_rx_n = 1;
            #(60.0);
            rst_core_n = 1;
          end
        endcase
        if (mode == 1) settle_path(0, 1);
        else after_core_release();
        wait (s_axis_tready === 1'b1);

        // a beat in the first cycle that the path takes one
        send_frame_end();
        drain(100);
        check_frame_flags($sformatf("frame end after reset mode %0d step %0d", mode, step));
      end
    end
  endtask

  task automatic test_config_window();
    bit [9:0] entries[$];
    random_gains(430, 600);
    default_gamma();
    random_image();
    bring_up(64, 1);

    // gain and gamma packets that end inside a correction window
    for (int i = 0; i < 4; i++) begin
      wait_window($urandom_range(700));
      random_gains(380, 640);
      if (i % 2 == 1) begin
        random_gamma();
        send_gamma(8 * (i / 2), 8);
      end else begin
        send_gains(32 * $urandom_range(5), 32);
      end
      send_pixels($urandom_range(1023), 1);
      cycles(ROW_CYCLES * (1 + i % 2));
    end

    // frame swap under back-pressure: the next frame waits behind the swap
    random_image();
    send_frame();
    send_frame_end();
    random_image();
    send_frame();
    send_frame_end();
    max_stall_edges = 0;
    drain(100);
    if (max_stall_edges < 16) fail("tready never held the stream while a swap was pending");
    if (max_stall_edges > REFRESH_CYCLES * 10 / 16 + 200)
      fail($sformatf("tready held the stream for %0d clk_rx cycles", max_stall_edges));
    wait_front();
    check_frame_flags("two frames under back-pressure");

    // Map and runs on the same entry, two runs on one word. The frame end below swaps no sooner
    // than the next correction refresh boundary, so every row of the frame above is still
    // displayed once while this one is written.
    random_image();
    send_frame();
    entries = '{10'd520};
    send_pixels(32 * 3, 4);
    send_map(3, entries);
    send_pixels(32 * 3, 4);
    entries = '{map_reset_value(9)};
    send_map(10, entries);
    send_pixels(32 * 9 + 8, 2);
    random_image();
    send_pixels(32 * 10 + 8, 2);
    entries = '{map_reset_value(3), map_reset_value(4)};
    send_map(3, entries);
    entries = '{map_reset_value(10)};
    send_map(10, entries);
    send_frame_end();
    drain(100);
    wait_refreshes(2);
    check_frame_flags("map and run order");
  endtask

  // the checker holds the ports to the blanked state in every cycle of it
  task automatic test_standby();
    longint cycle_from;
    int     blanked_from;
    power_on();
    cycle_from   = core_cycle;
    blanked_from = u_scan.blanked_cycles;
    cycles(REFRESH_CYCLES + REFRESH_CYCLES / 2);
    if (u_scan.starts != 0 || u_scan.windows != 0) fail("display activity while blanked with no packets");
    if (scan_out[1:0] !== 2'b00) fail($sformatf("status flags %b while in standby", scan_out));
    if (!model.blank) fail("model left the blanked state with no packets");
    if (u_scan.blanked_cycles - blanked_from != core_cycle - cycle_from)
      fail($sformatf("blanked ports checked in %0d of %0d cycles of standby", u_scan.blanked_cycles - blanked_from, core_cycle - cycle_from));
  endtask

  // Shift mode moves both clock roots to scan_clk, forces every clock gate on and holds both
  // resets inactive inside the block. scan_en stays low, so the chain tails keep the flags.
  task automatic test_scan_mode();
    beat_t  b;
    logic   front_seen;
    longint periods_before;
    unity_gains();
    default_gamma();
    random_image();
    bring_up(64, 1);

    // a header that fails its check leaves the packet unit discarding, which flag 7 shows
    b.data = noise();
    b.keep = 4'hf;
    b.last = 0;
    b.user = 0;
    beats.push_back(b);
    drain(20);
    if (scan_out[7] !== 1'b1) fail("discard flag low after a header that failed its check");

    // the display keeps running from scan_clk
    stream_held   = 1;
    s_axis_tvalid = 0;
    scan_clock_on = 1;
    armed = 0;
    front_seen = scan_out[2];
    set_scan_mode(1);
    #(8 * 40.0);
    shift_damage = 1'b0;
    shift_watch = 1;
    #((2 * ROW_CYCLES + 200) * 40.0);
    if (shift_windows < 2) fail($sformatf("%0d correction windows in two row times of shift mode", shift_windows));
    if (shift_periods < (2 * ROW_CYCLES) / 4) fail($sformatf("%0d sh_clk periods in two row times of shift mode", shift_periods));

    // neither reset acts in shift mode, so the packet path is never held and no abort marks the back frame
    periods_before = shift_periods;
    rst_core_n = 0;
    #(1000.0);
    rst_core_n = 1;
    #(400.0);
    if (shift_periods - periods_before < 8) fail("sh_clk stopped under rst_core_n in shift mode");
    rst_rx_n = 0;
    #(1000.0);
    if (s_axis_tready !== 1'b1) fail("tready low under rst_rx_n in shift mode");
    if (scan_out[7] !== 1'b1) fail("discard flag cleared by rst_rx_n in shift mode");
    rst_rx_n = 1;
    #(400.0);

    if (shift_inactive != 0) fail($sformatf("display active flag low for %0d scan_clk cycles in shift mode", shift_inactive));
    if (shift_path_held != 0) fail($sformatf("packet path reset flag high for %0d scan_clk cycles in shift mode", shift_path_held));
    if (shift_damage_moved != 0) fail($sformatf("damage flag high for %0d scan_clk cycles in shift mode", shift_damage_moved));
    if (scan_out[2] !== front_seen) fail("front frame flag changed in shift mode");

    // the packet unit takes a beat on scan_clk, and its tlast ends the discard
    @(negedge scan_clk);
    if (s_axis_tready !== 1'b1) fail("tready low in shift mode with no traffic");
    b.data = noise();
    b.last = 1;
    {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid} = {b.data, b.keep, b.last, b.user, 1'b1};
    @(negedge scan_clk);
    s_axis_tvalid = 0;
    model.beat(b.data, b.keep, b.last, b.user);
    #(10 * 40.0);
    if (scan_out[7] !== 1'b0) fail("discard flag still high after a tlast beat in shift mode");
    shift_watch = 0;
    shift_damage = 1'bx;

    // forced gates load the configuration from staging in shift mode, so the block is reset
    // and loaded again once it is back in functional mode
    set_scan_mode(0);
    stream_held = 0;
    cycles(20);
    armed = 1;
    assert_core();
    #(300.0);
    rst_core_n = 1;
    after_core_release();
    reload_and_show();
    cycles(2 * ROW_CYCLES);
    check_frame_flags("after shift mode");
  endtask

  // stream loss (release 1.1)

  function automatic void send_settings(int value, int timeout_value);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_SETTINGS, 0));
    words.push_back({16'($urandom), 8'(timeout_value), 1'($urandom), 7'(value)});
    send(words);
  endfunction

  function automatic string outcome(bit failed);
    if (failed) return ", FAILED";
    return "";
  endfunction

  // returns a few cycles after the boundary, once a stop or start there has been seen
  task automatic wait_boundary();
    int target = u_scan.boundary_ticks + 1;
    while (u_scan.boundary_ticks < target) @(u_scan.boundary_ticks);
    cycles(8);
  endtask

  task automatic expect_loss(string name, bit shifting, bit lost, string what);
    int errors_before = errors;
    if (u_scan.running != shifting)
      fail($sformatf("%s: display %s after the boundary", name, u_scan.running ? "shifting" : "dark"));
    if (lost ? !model.loss.must_be_lost() : model.loss.may_be_lost())
      fail($sformatf("%s: stream %s after the boundary, expected %s", name,
                     model.loss.must_be_lost() ? "lost" : model.loss.may_be_lost() ? "maybe lost" : "live", lost ? "lost" : "live"));
    note($sformatf("case %s: %s (count %0d)%s", name, what, model.loss.missed_now(), outcome(errors != errors_before)));
  endtask

  // a held frame end cleared the count at this boundary, with the display on
  task automatic expect_cleared(string name, string what);
    int errors_before = errors;
    if (!u_scan.running) fail($sformatf("%s: display dark after the boundary", name));
    if (model.loss.may_be_lost() || model.loss.missed_all() != 0)
      fail($sformatf("%s: count %0d after the boundary, expected 0", name, model.loss.missed_now()));
    note($sformatf("case %s: %s (count %0d)%s", name, what, model.loss.missed_now(), outcome(errors != errors_before)));
  endtask

  // no correction window opened while dark since the given boundary
  task automatic expect_no_window(string name, longint since, string what);
    if (u_scan.dark_window > since) fail($sformatf("%s: correction window opened while the display stays dark", name));
    if (what != "") note($sformatf("case %s: %s%s", name, what, outcome(u_scan.dark_window > since)));
  endtask

  longint loss_cycle_from;
  int     loss_blanked_from;

  task automatic blanked_span_begin();
    loss_cycle_from   = core_cycle;
    loss_blanked_from = u_scan.blanked_cycles;
  endtask

  task automatic blanked_span_end(string name);
    int cycles_dark = int'(core_cycle - loss_cycle_from);
    if (u_scan.blanked_cycles - loss_blanked_from != cycles_dark)
      fail($sformatf("%s: blanked ports checked in %0d of %0d cycles of the loss", name, u_scan.blanked_cycles - loss_blanked_from, cycles_dark));
    note($sformatf("case blanked_pins: blanked ports checked in %0d of %0d cycles of the %s loss%s",
                   u_scan.blanked_cycles - loss_blanked_from, cycles_dark, name,
                   outcome(u_scan.blanked_cycles - loss_blanked_from != cycles_dark)));
  endtask

  // A frame end, alone or directly behind a burst of display control packets (unblank) one a
  // clk_rx cycle, taken on a clk_rx edge that lies the first of the wanted counts of clk_core edges
  // before the next boundary that the clock phases allow. Returns the count it got.
  task automatic frame_end_before_boundary(int wanted[$], output int edges, input int controls = 0);
    longint  boundary = model.loss.next_boundary();
    longint  accepted_before;
    realtime period = core_rise_at - core_rise_before;
    realtime rx_now;
    realtime start;
    realtime chosen = 0;
    int      rank = wanted.size();
    drain(20);
    gap_percent = 0;
    @(posedge clk_rx);
    rx_now = $realtime;
    start  = core_rise_at + (boundary - 24 - core_rises) * period;
    for (int j = int'($ceil((start - rx_now) / (2.0 * rx_half))); j < int'($ceil((start - rx_now) / (2.0 * rx_half))) + 16; j++) begin
      realtime at    = rx_now + j * 2.0 * rx_half;
      real     after = (at - core_rise_at) / period;
      real     part  = after - $floor(after);
      longint  k     = boundary - (core_rises + longint'($floor(after)));
      if (part < 0.001 || part > 0.999) continue;
      foreach (wanted[w]) if (k == wanted[w] && w < rank) begin
        rank   = w;
        chosen = at;
      end
    end
    if (chosen == 0) begin
      fail("no clk_rx edge for a frame end near the boundary");
      edges = -1;
      gap_percent = 5;
      return;
    end
    #(chosen - 12.0 - 2.0 * rx_half * controls - $realtime);
    accepted_before = accepted;
    repeat (controls) send_display(0);
    send_frame_end();
    wait_accepted(accepted_before + controls + 1);
    gap_percent = 5;
    edges = int'(boundary - model.packet_edge);
    if (edges != wanted[rank]) fail($sformatf("frame end taken %0d edges before the boundary, aimed at %0d", edges, wanted[rank]));
  endtask

  task automatic test_stream_loss();
    longint boundary_at;
    int     edges;
    int     burst = 8;
    void'($value$plusargs("control_burst=%d", burst));
    unity_gains();
    default_gamma();
    random_image();

    // bring-up with a timeout of 8
    power_on();
    send_all_gains();
    send_all_gamma();
    send_frame();
    send_frame_end();
    send_settings(64, 8);
    drain(400);
    if (!model.frame_complete(model.front) || !model.gains_complete()) fail("bring-up left memory unwritten");
    settle_model();
    unblank();

    // T lowered from 8 to 1 with a count of 2
    wait_boundary();
    expect_loss("t_lowered", 1, 0, "timeout 8, one refresh without a frame, display on");
    cycles(1000);
    send_settings(64, 1);
    wait_boundary();
    expect_loss("t_lowered", 0, 1, "timeout lowered to 1 below a count of 2 blanks at the boundary where it takes effect");
    blanked_span_begin();

    // During the loss: T raised, a blank, a damaged frame and its frame end, and a clk_rx reset,
    // which marks the back frame damaged, so the frame end after it does not count either. A whole
    // frame then rewrites the back frame, which a later frame end brings to the front.
    cycles(1000);
    send_settings(64, 255);
    send_display(1);
    random_image();
    send_pixels(0, 8, 1);
    send_frame_end();
    drain(200);
    check_frame_flags("damaged frame during the loss");
    begin
      bit pixel_open;
      assert_rx(pixel_open);
      #(300.0);
      rst_rx_n = 1;
      settle_path(pixel_open, 0);
      if (scan_out[3] !== 1'b1) fail("rx_reset: back frame not marked damaged after the clk_rx reset");
      send_frame_end();
      drain(200);
      check_frame_flags("frame end after the clk_rx reset");
    end
    send_frame();
    wait_boundary();
    expect_loss("t_changed", 0, 1, "timeout raised to 255 during the loss keeps it");
    expect_loss("damaged", 0, 1, "a damaged frame and its frame end leave the count and the loss");
    expect_loss("rx_reset", 0, 1, "a clk_rx reset keeps the timeout, the count and the loss");
    boundary_at = model.loss.grid_last;

    // an unblank during the loss
    cycles(1000);
    send_display(0);
    wait_boundary();
    expect_no_window("control", boundary_at, "");
    expect_loss("control", 0, 1, "an unblank during the loss leaves the display dark");
    boundary_at = model.loss.grid_last;

    // a blank during the loss, then T = 0 ends it; the display stays dark until an unblank
    cycles(1000);
    send_settings(64, 0);
    send_display(1);
    wait_boundary();
    expect_no_window("control", boundary_at, "");
    expect_loss("t_changed", 0, 0, "timeout 0 ends the loss");
    blanked_span_end("first");
    boundary_at = model.loss.grid_last;
    cycles(7 * ROW_CYCLES + 200);
    expect_no_window("control", boundary_at, "a blank during the loss keeps the display dark after the loss ends");
    send_display(0);
    wait_boundary();
    expect_loss("t_zero", 0, 0, $sformatf("timeout 0 with a count of %0d keeps the stream live", model.loss.missed_now()));

    // A frame end inside the window as the display starts, and a frame sent back to back behind
    // it, held behind the pending swap. The timeout of 1 takes effect once it flows.
    begin
      int wanted[$] = '{16, 15, 17};
      frame_end_before_boundary(wanted, edges);
    end
    send_settings(64, 1);
    random_image();
    send_frame();
    send_frame_end();
    wait_boundary();
    expect_loss("t_zero", 1, 0, "timeout 0, display on");
    note($sformatf("case window_edges: frame end %0d edges before the boundary counted for %s", edges,
                   model.loss.missed_now() == 0 ? "it" : "the next one"));
    wait_boundary();
    expect_loss("back_to_back", 1, 0, "timeout 1, count cleared by the swap pending at the last correction boundary");
    wait_boundary();
    expect_loss("back_to_back", 1, 0, "timeout 1, count cleared by the frame end held behind the swap");
    check_frame_flags("frames back to back");

    // the boundary 18 edges after a lone frame end takes it
    cycles(1000);
    send_settings(64, 1);
    begin
      int wanted[$] = '{18, 19, 20};
      frame_end_before_boundary(wanted, edges);
    end
    wait_boundary();
    expect_loss("window_edges", 1, 0, $sformatf("frame end %0d edges before the boundary counted for it", edges));
    wait_boundary();
    expect_loss("loss_t1", 1, 0, "timeout 1, the count cleared once more by that swap, pending until row time 7");

    // A frame end behind a burst of display control packets is held, so the window does not place
    // it. Aimed at 18 edges, where a lone one must count, it may count for either boundary, which
    // timeout 2 keeps on the display. It must count by the next boundary, checked at timeout 1.
    cycles(1000);
    send_settings(64, 2);
    begin
      int wanted[$] = '{18, 19, 20};
      frame_end_before_boundary(wanted, edges, burst);
    end
    wait_boundary();
    expect_loss("control_burst", 1, 0, $sformatf("timeout 2, frame end %0d edges before the boundary behind %0d display control packets counted for %s",
                                                 edges, burst, model.loss.missed_all() == 0 ? "it" : model.loss.missed_all() > 0 ? "the next one" : "either"));
    cycles(1000);
    send_settings(64, 1);
    wait_boundary();
    expect_cleared("control_burst", "timeout 1, that frame end counted by the next boundary at the latest");

    // one 14 edges before the boundary does not count for it
    cycles(1000);
    send_settings(64, 1);
    begin
      int wanted[$] = '{14, 13, 12};
      frame_end_before_boundary(wanted, edges);
    end
    wait_boundary();
    expect_loss("window_edges", 0, 1, $sformatf("frame end %0d edges before the boundary did not count for it", edges));
    expect_loss("loss_t1", 0, 1, "timeout 1 blanks at the first boundary after the last one that cleared the count");
    blanked_span_begin();

    // recovery with the frame of that frame end, then timeout 2
    cycles(1000);
    send_settings(64, 2);
    wait_boundary();
    expect_loss("recovery", 0, 0, "the loss ends at the first boundary after the frame end");
    boundary_at = model.loss.grid_last;
    cycles(7 * ROW_CYCLES + 200);
    if (u_scan.dark_window <= boundary_at) fail("recovery: no correction window at row time 7");
    note($sformatf("case recovery: correction window of row 0 at row time 7%s", outcome(u_scan.dark_window <= boundary_at)));
    blanked_span_end("second");
    wait_boundary();
    expect_loss("recovery", 1, 0, "shifting starts at the next boundary with the new frame");
    check_frame_flags("recovery");
    wait_boundary();
    expect_loss("loss_t2", 0, 1, "timeout 2 blanks at the second boundary after the last one that cleared the count");
    blanked_span_begin();

    // core reset during the loss, with timeout 1 loaded just before
    cycles(1000);
    send_settings(64, 1);
    drain(200);
    blanked_span_end("third");
    assert_core();
    #(300.0);
    rst_core_n = 1;
    after_core_release();
    send_display(0);
    wait_display(1);
    expect_loss("core_reset", 1, 0, "timeout, count and loss cleared, display on after an unblank");
    cycles(200);
  endtask

  task automatic run_test(string name);
    case (name)
      "panel":         test_panel();
      "grayscale":     test_grayscale();
      "workload":      test_workload();
      "settings":      test_settings();
      "bad_packets":   test_bad_packets();
      "rx_reset":      test_rx_reset();
      "core_reset":    test_core_reset();
      "reset_min":     test_reset_min();
      "config_window": test_config_window();
      "standby":       test_standby();
      "scan_mode":     test_scan_mode();
      "stream_loss":   test_stream_loss();
      default:         fail($sformatf("no test named %s", name));
    endcase
  endtask
