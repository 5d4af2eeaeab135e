module coquina_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import coquina_model_pkg::*;
  import coquina_tb_pkg::*;

  logic        clk_core = 0;
  logic        rst_core_n = 1;
  logic        clk_rx = 0;
  logic        rst_rx_n = 1;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tkeep = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tready;
  logic [15:0] port_r;
  logic [15:0] port_g;
  logic [15:0] port_b;
  logic        port_lat;
  logic        port_oe_n;
  logic [2:0]  port_row;
  logic        sh_clk;
  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  coquina_sfmt dut (.*);

  bit armed = '0;

  pin_monitor u_pins (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .sh_clk     (sh_clk),
    .port_lat   (port_lat),
    .port_oe_n  (port_oe_n),
    .port_row   (port_row),
    .port_r     (port_r),
    .port_g     (port_g),
    .port_b     (port_b)
  );

  scan_checker u_scan (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .sh_clk     (sh_clk),
    .port_lat   (port_lat),
    .port_oe_n  (port_oe_n),
    .port_row   (port_row),
    .port_r     (port_r),
    .port_g     (port_g),
    .port_b     (port_b),
    .scan_out   (scan_out)
  );

  latency_monitor u_latency (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .scan_mode  (scan_mode),
    .sh_clk     (sh_clk),
    .port_r     (port_r),
    .port_g     (port_g),
    .port_b     (port_b)
  );

  // clocks
  real core_half = 4.8075;
  real rx_half   = 8.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    core_rises++;
    core_rise_before = core_rise_at;
    core_rise_at     = $realtime;
  end

  initial begin
    #(1.0 + 0.001 * $urandom_range(7000));
    forever #(rx_half) clk_rx = ~clk_rx;
  end

  // scan_clk runs only in the runs that use shift mode
  bit scan_clock_on = '0;

  initial begin
    wait (scan_clock_on);
    forever #(20.0) scan_clk = ~scan_clk;
  end

  // stream master, never reset: it stalls on tready and carries on
  typedef struct {
    bit [31:0] data;
    bit [3:0]  keep;
    bit        last;
    bit        user;
  } beat_t;

  beat_t  beats[$];
  beat_t  current;
  bit     presenting = '0;
  bit     taken = '0;
  bit     taken_in_reset = '0;
  int     gap_percent = 5;
  longint accepted = 0;
  longint accepted_lasts = 0;
  int     core_reset_edges = 0;
  int     released_edges = 0;
  int     stall_edges = 0;
  int     max_stall_edges = 0;
  bit     discard_seen = '0;
  bit     trace_ready = $test$plusargs("trace_ready");
  bit     stream_held = '0;

  always @(posedge clk_rx) begin
    if (armed && s_axis_tready === 1'b1) begin
      if (rst_rx_n !== 1'b1) fail("tready high while rst_rx_n is asserted");
      if (rst_core_n !== 1'b1 && core_reset_edges >= 3) fail("tready high on the fourth clk_rx edge of a core reset");
      if (rst_core_n === 1'b1 && rst_rx_n === 1'b1 && released_edges <= 3) fail($sformatf("tready high on clk_rx edge %0d after the resets were released", released_edges + 1));
    end
    if (trace_ready && (released_edges < 6 || rst_core_n !== 1'b1 || rst_rx_n !== 1'b1))
      note($sformatf("clk_rx edge: rst_core_n %b rst_rx_n %b tready %b tvalid %b released %0d core reset %0d",
                     rst_core_n, rst_rx_n, s_axis_tready, s_axis_tvalid, released_edges, core_reset_edges));
    taken          = presenting && s_axis_tready === 1'b1;
    taken_in_reset = rst_core_n !== 1'b1 || rst_rx_n !== 1'b1;
    core_reset_edges = rst_core_n !== 1'b1 ? core_reset_edges + 1 : 0;
    released_edges   = rst_core_n === 1'b1 && rst_rx_n === 1'b1 ? released_edges + 1 : 0;
    if (presenting && !taken && rst_core_n === 1'b1 && rst_rx_n === 1'b1) begin
      stall_edges++;
      if (stall_edges > max_stall_edges) max_stall_edges = stall_edges;
    end else begin
      stall_edges = 0;
    end
    if (scan_out[7] === 1'b1) discard_seen = 1;
  end

  // the clk_rx edge half a period back, in clk_core edges for the stream-loss window
  always @(negedge clk_rx) begin
    realtime rx_edge;
    rx_edge          = $realtime - rx_half;
    model.beat_edge  = core_rises - (core_rise_at > rx_edge ? 1 : 0);
    model.beat_fuzzy = core_rise_at == rx_edge || core_rise_before == rx_edge;
    if (taken) begin
      if (!taken_in_reset) model.beat(current.data, current.keep, current.last, current.user);
      accepted++;
      if (current.last) accepted_lasts++;
      presenting = 0;
      taken      = 0;
    end
    if (!presenting && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
      current    = beats.pop_front();
      presenting = 1;
    end
    if (!stream_held) begin
      s_axis_tvalid = presenting;
      s_axis_tdata  = presenting ? current.data : $urandom;
      s_axis_tkeep  = presenting ? current.keep : 4'($urandom);
      s_axis_tlast  = presenting ? current.last : 1'($urandom);
      s_axis_tuser  = presenting ? current.user : 1'($urandom);
    end
  end

  // packets

  bit [7:0]  image[3][128][64];
  bit [29:0] gain_value[GAIN_ENTRIES] = '{default: 0};
  bit [24:0] gamma_value[GAMMA_ENTRIES] = '{default: 0};

  function automatic bit [3:0] bad_keep();
    bit [3:0] keep;
    do keep = 4'($urandom); while (keep == 4'hf);
    return keep;
  endfunction

  function automatic void send(bit [31:0] words[$], bit user = 0, int keep_fault_at = -1);
    foreach (words[i]) begin
      beat_t b;
      b.data = words[i];
      b.keep = i == keep_fault_at ? bad_keep() : 4'hf;
      b.last = i == words.size() - 1;
      b.user = b.last && user;
      beats.push_back(b);
    end
  endfunction

  function automatic bit [31:0] noise();
    bit [31:0] word;
    do word = $urandom; while (header_passes(word));
    return word;
  endfunction

  function automatic void run_words(int run, ref bit [31:0] words[$]);
    bit [9:0] n = run[9:0];
    int address = run_address(model.map[n[9:5]], run);
    bit [7:0] bytes[24];
    for (int j = 0; j < 8; j++)
      for (int c = 0; c < 3; c++) bytes[3 * j + c] = image[c][address / 8][8 * (address % 8) + j];
    for (int w = 0; w < 6; w++) words.push_back({bytes[4 * w + 3], bytes[4 * w + 2], bytes[4 * w + 1], bytes[4 * w]});
  endfunction

  function automatic void pixel_packet(ref bit [31:0] words[$], input int first, input int runs);
    words.delete();
    words.push_back(make_header(PKT_PIXEL, first));
    for (int r = 0; r < runs; r++) run_words((first + r) % 1024, words);
  endfunction

  function automatic void send_pixels(int first, int runs, bit user = 0, int keep_fault_at = -1);
    bit [31:0] words[$];
    pixel_packet(words, first, runs);
    send(words, user, keep_fault_at);
  endfunction

  function automatic void send_frame();
    send_pixels(0, 1024);
  endfunction

  function automatic void send_map(int first, bit [9:0] values[$], bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_MAP, first));
    foreach (values[i]) words.push_back({22'($urandom), values[i]});
    send(words, user);
  endfunction

  function automatic void send_gains(int first, int count, bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_GAIN, first));
    for (int a = first; a < first + count; a++) words.push_back({2'($urandom), gain_value[a % GAIN_ENTRIES]});
    send(words, user);
  endfunction

  function automatic void send_gamma(int first, int count, bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_GAMMA, first));
    for (int e = first; e < first + count; e++)
      words.push_back({7'($urandom), gamma_value[e % GAMMA_ENTRIES][24:16], 2'($urandom), gamma_value[e % GAMMA_ENTRIES][13:0]});
    send(words, user);
  endfunction

  function automatic void send_brightness(int value, bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_SETTINGS, 0));
    words.push_back({25'($urandom), 7'(value)} & 32'hffff_00ff);
    send(words, user);
  endfunction

  function automatic void send_display(bit blank, bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_DISPLAY, blank));
    send(words, user);
  endfunction

  function automatic void send_frame_end(bit user = 0);
    bit [31:0] words[$];
    words.push_back(make_header(PKT_FRAME_END, 0));
    send(words, user);
  endfunction

  function automatic void send_all_gains();
    for (int first = 0; first < GAIN_ENTRIES; first += 32) send_gains(first, 32);
  endfunction

  function automatic void send_all_gamma();
    send_gamma(0, GAMMA_ENTRIES);
  endfunction

  // contents

  function automatic void unity_gains();
    for (int a = 0; a < GAIN_ENTRIES; a++) gain_value[a] = {10'd512, 10'd512, 10'd512};
  endfunction

  function automatic void random_gains(int low, int high);
    for (int a = 0; a < GAIN_ENTRIES; a++)
      gain_value[a] = {10'($urandom_range(high, low)), 10'($urandom_range(high, low)), 10'($urandom_range(high, low))};
  endfunction

  function automatic void default_gamma();
    for (int c = 0; c < 3; c++)
      for (int s = 0; s < 8; s++) gamma_value[8 * c + s] = {9'd64, 2'd0, 14'(2048 * s)};
  endfunction

  function automatic void random_gamma();
    for (int e = 0; e < GAMMA_ENTRIES; e++) gamma_value[e] = {9'($urandom), 2'd0, 14'($urandom)};
  endfunction

  function automatic void random_image();
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 64; x++) image[c][r][x] = 8'($urandom);
  endfunction

  function automatic void dark_image();
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 64; x++) image[c][r][x] = 8'd0;
  endfunction

  // waiting

  // a plain delay, so the wait costs the simulator no wake-up per clock
  task automatic cycles(int count);
    #(count * 2.0 * core_half);
  endtask

  task automatic drain(int extra = 200);
    wait (beats.size() == 0 && !presenting);
    cycles(extra);
  endtask

  // The simulator gives every distinct wait condition a trigger of its own, tested on every
  // evaluation, so the waits on a count use the same event at every call site.
  task automatic wait_refreshes(int count);
    int target = u_scan.refreshes + count;
    while (u_scan.refreshes < target) @(u_scan.refreshes);
  endtask

  task automatic wait_accepted(longint target);
    while (accepted < target) @(accepted);
  endtask

  // until the front frame flag shows the model's front frame, polled so it adds no trigger
  task automatic wait_front();
    for (int waited = 0; scan_out[2] !== model.front[0] && waited < 2 * REFRESH_CYCLES; waited += 10) cycles(10);
  endtask

  task automatic wait_window(int offset);
    @(posedge scan_out[0]);
    cycles(offset);
  endtask

  // resets

  task automatic assert_core();
    rst_core_n = 0;
    model.reset_core(model.front);
  endtask

  task automatic assert_rx(output bit pixel_open);
    rst_rx_n   = 0;
    pixel_open = model.reset_path();
  endtask

  task automatic check_path_flag(bit expected);
    if (scan_out[6] !== expected)
      fail($sformatf("packet path reset flag %b, expected %b", scan_out[6], expected));
  endtask

  int damaged_after_core_reset = 0;
  int damaged_without_pixel = 0;

  // after a core reset the memories are trusted again only once rewritten
  task automatic after_core_release();
    cycles(8);
    model.front = scan_out[2];
    model.shown.delete();
    model.shown.push_back(model.frame[model.front].copy());
    model.damaged = scan_out[3];
    if (scan_out[3] === 1'b1) damaged_after_core_reset++;
  endtask

  // reset outcome of the packet path, read from the flags once it is quiet
  task automatic settle_path(bit pixel_open, bit frame_end_open);
    bit front_seen;
    bit damage_seen;
    drain(400);
    front_seen  = scan_out[2];
    damage_seen = scan_out[3];
    if (frame_end_open && model.last_kind == PKT_FRAME_END && front_seen != model.front[0] && model.swaps > 0) begin
      model.front = model.back();
      void'(model.shown.pop_back());
      model.swaps--;
    end
    if (damage_seen && !model.damaged && !(pixel_open || frame_end_open || model.last_kind == PKT_PIXEL))
      damaged_without_pixel++;
    if (!damage_seen && model.damaged && !frame_end_open)
      fail("damage mark lost through a packet path reset");
    model.damaged = damage_seen;
    if (front_seen != model.front[0])
      fail($sformatf("front frame %0d after the reset, model expects %0d", front_seen, model.front));
  endtask

  // bring-up

  // the resets start high for a few clock edges, so the reset synchronizers fill and every
  // flop behind them sees the asserting edge, which a two-state start at zero would hide
  task automatic power_on();
    #(70.0);
    rst_core_n = 0;
    rst_rx_n   = 0;
    model.reset_core(0);
    #(20.0);
    armed = 1;
    #(260.0 + 0.001 * $urandom_range(200000));
    fork
      begin
        #(0.001 * $urandom_range(40000));
        rst_core_n = 1;
      end
      begin
        #(0.001 * $urandom_range(40000));
        rst_rx_n = 1;
      end
    join
    after_core_release();
    wait (s_axis_tready === 1'b1);
  endtask

  task automatic settle_model();
    while (model.shown.size() > 1) void'(model.shown.pop_front());
    while (model.corrections.size() > 1) void'(model.corrections.pop_front());
    while (model.brightnesses.size() > 1) void'(model.brightnesses.pop_front());
  endtask

  task automatic load_display(int brightness);
    send_all_gains();
    send_all_gamma();
    send_frame();
    send_frame_end();
    send_brightness(brightness);
    drain(400);
    if (!model.frame_complete(model.front) || !model.gains_complete()) fail("bring-up left memory unwritten");
    if (scan_out[2] !== model.front[0]) fail("frame end on a blanked display did not swap at once");
    settle_model();
  endtask

  task automatic wait_display(bit start);
    int count_before = start ? u_scan.starts : u_scan.stops;
    int waited = 0;
    while ((start ? u_scan.starts : u_scan.stops) == count_before && waited < 2 * REFRESH_CYCLES + 1000) begin
      cycles(100);
      waited += 100;
    end
    if ((start ? u_scan.starts : u_scan.stops) == count_before)
      fail($sformatf("display did not %s within two refreshes", start ? "start" : "stop"));
  endtask

  task automatic unblank();
    send_display(0);
    wait_display(1);
  endtask

  task automatic blank();
    send_display(1);
    wait_display(0);
  endtask

  task automatic bring_up(int brightness, bit show);
    power_on();
    load_display(brightness);
    if (show) unblank();
  endtask

  // periods that each plane is lit over whole refreshes at brightness 64, from the slot schedule
  function automatic void plane_periods(int first_refresh, int refreshes, ref int periods[14]);
    for (int k = 0; k < 14; k++) periods[k] = 0;
    for (int r = 0; r < refreshes; r++) begin
      for (int j = 0; j < 14; j++) begin
        int f = (first_refresh + r) % 32;
        periods[slot_plane(j, f)] += slot_weight(j, f);
      end
    end
  endfunction

  function automatic int scheduled_periods(int v, ref int periods[14]);
    int total = 0;
    for (int k = 0; k < 14; k++) if (v[k]) total += periods[k];
    return total;
  endfunction

  int levels[8 * 48 * 64];

  // on-time sums of the panel model against the schedule, for every led; over 32 refreshes
  // each must equal v exactly, over fewer the refresh count is taken from what the checker saw
  task automatic check_ontime(int refreshes);
    frame_image image_shown = model.shown[0];
    correction  table_used  = model.corrections[0];
    bit [31:0]  ends;
    int         periods[14];
    int         best_wrong = 1 << 30;
    int         best_first = 0;
    int         shown_wrong = 0;
    u_scan.sum_target  = refreshes;
    u_scan.sum_done    = 0;
    u_scan.sum_request = 1;
    wait (u_scan.sum_done);
    ends = u_scan.refresh_mask;

    // one flat index over row, line and column keeps the loops rolled
    for (int i = 0; i < 8 * 48 * 64; i++) begin
      int r = i / 3072;
      int line = (i / 64) % 48;
      int x = i % 64;
      levels[i] = table_used.level(line % 3, 8 * (line / 3) + r, x, image_shown.pixel(line % 3, 8 * (line / 3) + r, x));
    end

    // every refresh count that the checker still allows at the end of the window
    for (int f_end = 0; f_end < 32; f_end++) begin
      int first = (f_end + 32 - refreshes % 32) % 32;
      int wrong = 0;
      if (!ends[f_end]) continue;
      plane_periods(first, refreshes, periods);
      for (int i = 0; i < 8 * 48 * 64; i++)
        if (int'(u_scan.u_panel.ontime[i / 3072][(i / 64) % 48][i % 64]) != 4 * scheduled_periods(levels[i], periods)) wrong++;
      if (wrong < best_wrong) begin
        best_wrong = wrong;
        best_first = first;
      end
    end

    plane_periods(best_first, refreshes, periods);
    for (int i = 0; i < 8 * 48 * 64; i++) begin
      int expected = 4 * scheduled_periods(levels[i], periods);
      int seen = int'(u_scan.u_panel.ontime[i / 3072][(i / 64) % 48][i % 64]);
      if (refreshes == 32 && expected != 4 * levels[i]) expected = -1;
      if (seen != expected && shown_wrong < 8) begin
        shown_wrong++;
        fail($sformatf("led row %0d port %0d color %0d column %0d lit %0d cycles over %0d refreshes from refresh count %0d, expected %0d",
                       i / 3072, (i / 64) % 48 / 3, (i / 64) % 3, i % 64, seen, refreshes, best_first, expected));
      end
    end
    note($sformatf("on-time over %0d refreshes from refresh count %0d checked for 3072 leds, %0d wrong",
                   refreshes, best_first, best_wrong));
  endtask

  // the schedule lights plane k for exactly 2^k periods over 32 refreshes
  function automatic void check_schedule();
    int periods[14];
    plane_periods(0, 32, periods);
    for (int k = 0; k < 14; k++)
      if (periods[k] != (1 << k)) fail($sformatf("slot schedule lights plane %0d for %0d periods over 32 refreshes", k, periods[k]));
  endfunction

  // shift mode

  // In shift mode both clock roots take scan_clk, so sh_clk runs at a quarter of its rate and
  // every output moves only at its rising edge. The pin checkers sample on clk_core and are
  // disarmed meanwhile.
  bit      shift_watch = '0;
  realtime scan_rise_at = 0;
  longint  scan_cycle = 0;
  logic    shift_level = 1'bx;
  int      shift_count = 0;
  int      shift_runs = 0;
  int      shift_periods = 0;
  bit      shift_window_q = '0;
  longint  shift_window_at = 0;
  int      shift_windows = 0;
  int      shift_inactive = 0;
  int      shift_path_held = 0;
  logic    shift_damage = 1'bx;
  int      shift_damage_moved = 0;

  always @(posedge scan_clk) begin
    scan_rise_at = $realtime;
    scan_cycle++;
  end

  wire [62:0] shift_outputs = {sh_clk, port_lat, port_oe_n, port_row, port_r, port_g, port_b, scan_out, s_axis_tready};

  always @(shift_outputs) begin
    if (shift_watch && $realtime != scan_rise_at)
      fail($sformatf("output moved %0.3f ns after a scan_clk edge in shift mode", $realtime - scan_rise_at));
  end

  always @(negedge scan_clk) begin
    if (!shift_watch) begin
      shift_level     = 1'bx;
      shift_runs      = 0;
      shift_window_q  = scan_out[0] === 1'b1;
      shift_window_at = 0;
    end else begin
      if (sh_clk !== shift_level) begin
        if (shift_runs > 0 && shift_count != 2)
          fail($sformatf("sh_clk %b for %0d scan_clk cycles in shift mode", shift_level, shift_count));
        shift_level = sh_clk;
        shift_count = 1;
        shift_runs++;
        if (sh_clk === 1'b1) shift_periods++;
      end else begin
        shift_count++;
        if (shift_count == 3) fail($sformatf("sh_clk %b for three scan_clk cycles in shift mode", sh_clk));
      end
      if (scan_out[1] !== 1'b1) shift_inactive++;
      if (scan_out[6] !== 1'b0) shift_path_held++;
      if (shift_damage !== 1'bx && scan_out[3] !== shift_damage) shift_damage_moved++;
      if (scan_out[0] === 1'b1 && !shift_window_q) begin
        if (shift_window_at != 0 && scan_cycle - shift_window_at != ROW_CYCLES)
          fail($sformatf("correction windows %0d scan_clk cycles apart in shift mode", scan_cycle - shift_window_at));
        shift_window_at = scan_cycle;
        shift_windows++;
      end
      shift_window_q = scan_out[0] === 1'b1;
    end
  end

  // A static process writes scan_mode. Written from the test itself, it made the simulator
  // evaluate every clock gate again after each resumed wait, which cost a tenth of every run.
  bit scan_mode_request = '0;

  always @(scan_mode_request) scan_mode <= scan_mode_request;

  // change scan_mode only while all three clocks are low, so no root clock pulse is cut short
  task automatic set_scan_mode(bit mode);
    forever begin
      @(negedge clk_rx);
      if (clk_core) @(negedge clk_core);
      #(0.1);
      if (!clk_rx && !clk_core && !scan_clk) break;
    end
    scan_mode_request = mode;
  endtask

  // tests

  `include "coquina_tests.svh"

  // run control
  string  test_name = "workload";
  int     seed = 1;
  longint limit_us = 0;

  initial begin
    $timeformat(-9, 0, " ns", 12);
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_us = test_name == "grayscale" ? 14000 : test_name == "stream_loss" ? 9000 : 6000;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %0d us passed", limit_us));
        finish_run();
      end
    join_none
    note($sformatf("test %s seed %0d", test_name, seed));
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d beats and %0d packets taken, %0d good and %0d bad in the model, %0d runs written, %0d swaps and %0d damage marks cleared, %0d refreshes, %0d rows and %0d slots checked",
                   accepted, accepted_lasts, model.packets_good, model.packets_bad, model.runs_written, model.swaps, model.damage_clears,
                   u_scan.refreshes, u_scan.rows, u_scan.slots));
    if (damaged_after_core_reset + damaged_without_pixel > 0)
      note($sformatf("back frame marked damaged by %0d core resets and by %0d packet path resets with no pixel packet open",
                     damaged_after_core_reset, damaged_without_pixel));
    u_latency.report();
    if (u_scan.windows > 0) $display("FIGURE row_write_cycles %0d", u_scan.max_window);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
