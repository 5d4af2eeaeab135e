  // Only a scan settings packet loads the stream-loss timeout (Interface, section Stream loss).
  // After bring-up with a timeout of 0 the frames stop, and a timeout of 1 is loaded. A map, a gamma
  // and a gain packet and an unblank follow. The configuration unit stages the first payload word of
  // each where it staged the settings word, and each holds 0 in bits [15:8], where the settings word
  // carries the timeout. The map and gamma words rewrite the values that entry 0 holds after reset.
  // All commit well before the next display refresh boundary, at which the timeout of 1 must blank
  // the display.
  task automatic test_settings_only();
    bit [31:0] words[$];
    bit [31:0] firsts[$];
    unity_gains();
    default_gamma();
    random_image();

    power_on();
    send_all_gains();
    send_all_gamma();
    send_frame();
    send_frame_end();
    send_settings(64, 0);
    drain(400);
    if (!model.frame_complete(model.front) || !model.gains_complete()) fail("bring-up left memory unwritten");
    settle_model();
    unblank();
    wait_boundary();
    expect_loss("settings_only", 1, 0, "timeout 0, display on");

    // a refresh later, just after a boundary, with no frame end since bring-up
    wait_boundary();
    send_settings(64, 1);
    gain_value[0] = {10'd512, 10'd512, 10'd192};
    words.push_back(make_header(PKT_MAP, 0));
    words.push_back({22'd0, model.map[0]});
    firsts.push_back(words[1]);
    send(words);
    words.delete();
    words.push_back(make_header(PKT_GAMMA, 0));
    words.push_back({7'd0, gamma_value[0][24:16], 2'd0, gamma_value[0][13:0]});
    firsts.push_back(words[1]);
    send(words);
    firsts.push_back({2'd0, gain_value[0]});
    send_gains(0, 1);
    send_display(0);
    foreach (firsts[i])
      if (firsts[i][15:8] != 0) fail($sformatf("settings_only: first payload word %h has bits [15:8] set", firsts[i]));
    drain(4000);
    wait_boundary();
    expect_loss("settings_only", 0, 1,
                "timeout 1 from the settings packet blanks after map, gamma and gain packets whose first words hold 0 in its bits");
    cycles(200);
  endtask

