module scan_checker (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        armed,
  input logic        sh_clk,
  input logic        port_lat,
  input logic        port_oe_n,
  input logic [2:0]  port_row,
  input logic [15:0] port_r,
  input logic [15:0] port_g,
  input logic [15:0] port_b,
  input logic [7:0]  scan_out
);

  import coquina_model_pkg::*;
  import coquina_tb_pkg::*;

  panel_model u_panel (
    .clk_core  (clk_core),
    .sh_clk    (sh_clk),
    .port_lat  (port_lat),
    .port_oe_n (port_oe_n),
    .port_row  (port_row),
    .port_r    (port_r),
    .port_g    (port_g),
    .port_b    (port_b)
  );

  // pins of the previous sample
  logic       sh_q = '0;
  logic       lat_q = '0;
  logic       oe_q = '0;
  logic [2:0] row_q = '0;
  bit         window_q = '0;
  bit         commit_q = '0;

  // position in the row time
  bit running = '0;
  int slot = 0;
  int rises = 0;
  int row_time = 0;
  int low_count = 0;

  // plane lit in the current slot
  bit        lit_valid = '0;
  int        lit_row = 0;
  int        lit_slot = 0;
  bit        lit_across = '0;
  bit [31:0] lit_refreshes = '0;
  int        oe_cycles = 0;
  bit        oe_done = '0;

  // what the schedule and the model still allow
  bit [31:0] refresh_mask = '0;
  bit [31:0] brightness_mask = '0;
  int        brightness_before = 0;
  int        frame_low = 0;
  int        frame_high = 0;
  row_planes candidates[$];
  bit        row_failed = '0;

  // correction windows
  int     window_cycles = 0;
  longint window_rise = 0;
  bit     window_rise_running = '0;
  longint dark_window = 0;
  longint dark_window_first = 0;
  bit     dark_pending = '0;
  longint commit_fall = 0;
  longint blank_seen = 0;
  longint unblank_seen = 0;

  int     active_mismatch = 0;
  int     swap_cycles = 0;
  longint swap_fall = 0;
  longint front_change = 0;
  longint swap_seen = 0;
  logic   front_q = 1'bx;

  // results
  int refreshes = 0;
  int rows = 0;
  int slots = 0;
  int starts = 0;
  int stops = 0;
  int windows = 0;
  int max_window = 0;
  int planes_compared = 0;
  int blanked_cycles = 0;
  int blanked_faults = 0;

  // stream loss
  realtime release_at = 0;
  bit      loss_release = '0;
  int      boundary_ticks = 0;
  longint  shifting_check = 0;
  longint  return_check = 0;

  always @(posedge rst_core_n) release_at = $realtime;

  // on-time sum over whole refreshes
  bit sum_request = '0;
  bit sum_active = '0;
  bit sum_done = '0;
  int sum_count = 0;
  int sum_target = 32;

  function automatic int slot_length(int index);
    return index == 0 ? 68 : 64;
  endfunction

  function automatic bit [31:0] rotate(bit [31:0] mask);
    return {mask[30:0], mask[31]};
  endfunction

  function automatic bit [31:0] low_ones(int count);
    return count >= 32 ? '1 : (32'd1 << count) - 1;
  endfunction

  function automatic int lowest(bit [31:0] mask);
    for (int i = 0; i < 32; i++) if (mask[i]) return i;
    return 0;
  endfunction

  function automatic void restart();
    running    = 0;
    lit_valid  = 0;
    oe_cycles  = 0;
    oe_done    = 0;
    rises      = 0;
    slot       = 0;
    row_time   = 0;
    sum_active = 0;
    u_panel.summing = 0;
    candidates.delete();
  endfunction

  function automatic void start_display();
    if (model.blank && core_cycle - unblank_seen > 300)
      fail("display started while the stream leaves it blanked");
    if (!model.loss.boundary_seen(core_cycle - 2))
      fail($sformatf("display started on edge %0d, off the grid of display refresh boundaries", core_cycle - 2));
    if (!model.loss.lost_seen(0)) fail("display started while the stream is lost");
    if (!dark_pending || core_cycle - dark_window_first < 3560 || core_cycle - dark_window_first > 3660)
      fail($sformatf("display started %0d cycles after the correction window of row 0, not one row time",
                     core_cycle - dark_window_first));
    if (starts == 0) note($sformatf("display started %0d cycles after the correction window of row 0", core_cycle - dark_window_first));
    dark_pending    = 0;
    running         = 1;
    slot            = 0;
    rises           = 0;
    row_time        = 0;
    lit_valid       = 0;
    oe_cycles       = 0;
    oe_done         = 0;
    refresh_mask    = '1;
    brightness_mask = low_ones(model.brightnesses.size());
    frame_low       = 0;
    frame_high      = model.shown.size() > 6 ? 5 : model.shown.size() - 1;
    starts++;
  endfunction

  function automatic void stop_display();
    if (!(slot == 0 && rises == 0 && row_time == 0))
      fail($sformatf("display stopped in slot %0d of row time %0d", slot, row_time));
    if (!model.blank && core_cycle - blank_seen > 300 && !model.loss.lost_seen(1))
      fail("display stopped while the stream keeps it on");
    if (oe_cycles != 0) fail("plane lit after the display stopped");
    running   = 0;
    lit_valid = 0;
    stops++;
  endfunction

  function automatic void new_refresh();
    int chosen = lowest(brightness_mask);
    brightness_before = model.brightnesses[chosen];
    repeat (chosen) void'(model.brightnesses.pop_front());
    brightness_mask = low_ones(model.brightnesses.size());
    refresh_mask    = rotate(refresh_mask);
    if (!model.loss.boundary_seen(core_cycle))
      fail($sformatf("display refresh boundary on edge %0d, off the grid that the core reset release set", core_cycle));
    frame_low  = 0;
    frame_high = model.shown.size() > 6 ? 5 : model.shown.size() - 1;
    refreshes++;
  endfunction

  function automatic void build_candidates();
    int tables = model.corrections.size() > 4 ? 4 : model.corrections.size();
    int high   = row_time == 0 ? frame_high : frame_low;
    candidates.delete();
    row_failed = 0;
    for (int i = frame_low; i <= high; i++) begin
      for (int j = 0; j < tables; j++) begin
        row_planes planes = new(model.shown[i], model.corrections[j], row_time, i, j);
        candidates.push_back(planes);
      end
    end
    if (candidates[0].care_count() != 48 * 64)
      note($sformatf("row %0d compared on %0d of 3072 leds, the rest were never written",
                     row_time, candidates[0].care_count()));
  endfunction

  function automatic void report_mismatch(int plane);
    row_planes first = candidates[0];
    for (int line = 0; line < 48; line++) begin
      bit [63:0] seen = u_panel.latch[line];
      if (((seen ^ first.plane[plane][line]) & first.care[line]) != 0) begin
        fail($sformatf("row time %0d slot %0d plane %0d port %0d color %0d: latched %h, expected %h (frame version %0d, correction version %0d)",
                       row_time, slot, plane, line / 3, line % 3, seen, first.plane[plane][line],
                       first.frame_version, first.correction_version));
        return;
      end
    end
    fail($sformatf("row time %0d slot %0d: latched data fits no allowed frame and correction", row_time, slot));
  endfunction

  function automatic void compare_planes();
    bit [63:0] seen[48];
    int        alive = 0;
    bit [31:0] fits_any = '0;
    if (slot == 0) build_candidates();
    if (row_failed) return;
    for (int line = 0; line < 48; line++) seen[line] = u_panel.latch[line];
    foreach (candidates[c]) begin
      if (!candidates[c].alive) continue;
      if (slot != 13) begin
        candidates[c].alive = candidates[c].agrees(slot_plane(slot, 0), seen);
      end else begin
        bit [31:0] fits = '0;
        for (int f = 0; f < 32; f++)
          if (refresh_mask[f] && candidates[c].agrees(slot_plane(13, f), seen)) fits[f] = 1;
        candidates[c].alive = fits != 0;
        fits_any |= fits;
      end
      if (candidates[c].alive) alive++;
    end
    planes_compared++;
    if (alive == 0) begin
      report_mismatch(slot == 13 ? slot_plane(13, lowest(refresh_mask)) : slot_plane(slot, 0));
      row_failed = 1;
      return;
    end
    if (slot == 13) refresh_mask &= fits_any;
  endfunction

  function automatic void commit_row();
    int best_frame = 99;
    int best_table = 99;
    int high_frame = -1;
    rows++;
    if (row_failed) return;
    foreach (candidates[c]) begin
      if (!candidates[c].alive) continue;
      if (candidates[c].frame_version < best_frame) best_frame = candidates[c].frame_version;
      if (candidates[c].frame_version > high_frame) high_frame = candidates[c].frame_version;
      if (candidates[c].correction_version < best_table) best_table = candidates[c].correction_version;
    end
    repeat (best_table) void'(model.corrections.pop_front());
    frame_low  = best_frame;
    frame_high = high_frame;
    if (row_time == 7) repeat (best_frame) void'(model.shown.pop_front());
  endfunction

  function automatic void check_width();
    int        periods = oe_cycles / 4;
    bit [31:0] refresh_fits    = '0;
    bit [31:0] brightness_fits = '0;
    if (oe_cycles % 4 != 0) fail($sformatf("oe low for %0d cycles, not whole periods", oe_cycles));
    if (!lit_valid) begin
      if (periods != 0) fail($sformatf("slot %0d lit for %0d periods with no plane shifted before it", slot, periods));
      return;
    end
    if (lit_slot != 13) begin
      int weight = slot_weight(lit_slot, 0);
      foreach (model.brightnesses[i])
        if (i < 32 && brightness_mask[i] && lit_periods(weight, model.brightnesses[i]) == periods) brightness_fits[i] = 1;
      if (brightness_fits == 0)
        fail($sformatf("row %0d plane of slot %0d lit %0d periods, weight %0d, brightness %0d",
                       lit_row, lit_slot, periods, weight, model.brightnesses[lowest(brightness_mask)]));
      else brightness_mask = brightness_fits;
      return;
    end
    for (int f = 0; f < 32; f++) begin
      if (!lit_refreshes[f]) continue;
      if (lit_across) begin
        if (lit_periods(slot_weight(13, f), brightness_before) == periods) refresh_fits[f] = 1;
      end else begin
        foreach (model.brightnesses[i]) begin
          if (i < 32 && brightness_mask[i] && lit_periods(slot_weight(13, f), model.brightnesses[i]) == periods) begin
            refresh_fits[f]    = 1;
            brightness_fits[i] = 1;
          end
        end
      end
    end
    if (refresh_fits == 0) begin
      fail($sformatf("row %0d plane of slot 13 lit %0d periods, fits no refresh count", lit_row, periods));
      refresh_mask = '1;
    end else if (lit_across) begin
      refresh_mask &= rotate(refresh_fits);
    end else begin
      refresh_mask    &= refresh_fits;
      brightness_mask &= brightness_fits;
    end
    if (refresh_mask == 0) begin
      fail("slot 13 planes and widths fit no refresh count");
      refresh_mask = '1;
    end
  endfunction

  function automatic void close_slot();
    check_width();
    compare_planes();
    slots++;
    lit_valid     = 1;
    lit_row       = row_time;
    lit_slot      = slot;
    lit_refreshes = refresh_mask;
    lit_across    = slot == 13 && row_time == 7;
    oe_cycles     = 0;
    oe_done       = 0;
    rises         = 0;
    if (slot == 0 && row_time == 0) sum_step();
    if (slot == 13) begin
      commit_row();
      slot     = 0;
      row_time = (row_time + 1) % 8;
      if (row_time == 0) new_refresh();
    end else begin
      slot++;
    end
  endfunction

  function automatic void sum_step();
    if (sum_active) begin
      sum_count++;
      if (sum_count == sum_target) begin
        u_panel.summing = 0;
        sum_active  = 0;
        sum_request = 0;
        sum_done    = 1;
      end
    end else if (sum_request) begin
      u_panel.clear();
      u_panel.summing = 1;
      sum_active = 1;
      sum_count  = 0;
    end
  endfunction

  always @(negedge clk_core) begin
    bit rise;
    bit fall;
    bit lat_rise;
    bit lat_fall;
    bit window;
    bit commit;

    core_cycle++;
    if (model != null) begin
      if (model.blank) blank_seen = core_cycle;
      else unblank_seen = core_cycle;
    end

    if (!armed || rst_core_n !== 1'b1) begin
      if (!armed && model != null) model.loss.anchored = 0;
      loss_release   = armed;
      shifting_check = 0;
      return_check   = 0;
      restart();
      active_mismatch = 0;
      swap_cycles  = 0;
      window_q     = 0;
      commit_q     = 0;
      dark_pending = 0;
      window_rise  = 0;
    end else begin
      rise     = sh_q === 1'b0 && sh_clk === 1'b1;
      fall     = sh_q === 1'b1 && sh_clk === 1'b0;
      lat_rise = lat_q === 1'b0 && port_lat === 1'b1;
      lat_fall = lat_q === 1'b1 && port_lat === 1'b0;
      window   = scan_out[0] === 1'b1;
      commit   = scan_out[5] === 1'b1;

      // stream loss: grid from the release, the count from flag 4, then each boundary
      if (loss_release) begin
        model.loss.anchor(core_rises - (core_rise_at > release_at ? 1 : 0),
                          core_rise_at == release_at || core_rise_before == release_at);
        loss_release = 0;
      end
      model.loss.sample(core_cycle, scan_out[4] === 1'b1, commit);
      if (model.loss.tick_due(core_cycle)) begin
        string why;
        why = model.loss.tick();
        if (why != "") fail(why);
        boundary_ticks++;
        shifting_check = core_cycle + 6;
        return_check   = model.loss.grid_last + 7 * ROW_CYCLES + 60;
      end
      if (core_cycle == shifting_check && running && !model.loss.lost_seen(0))
        fail("display kept shifting at a display refresh boundary where the stream is lost");
      if (core_cycle == return_check && !running && dark_window < model.loss.grid_last - 10 &&
          core_cycle - blank_seen > 400 && !model.loss.lost_seen(1))
        fail("no correction window at row time 7 of a refresh with neither a blank nor a stream loss");

      // shifting
      if (rise) begin
        if (!running) start_display();
        rises++;
        if (slot == 0 && rises <= 4 && {port_r, port_g, port_b} !== '0)
          fail($sformatf("slot 0 period %0d shifts data, not a leading zero", rises - 1));
      end
      low_count = sh_clk === 1'b1 ? 0 : low_count + 1;
      if (running && low_count >= 3) stop_display();

      // blanked display, from three cycles after the last sh_clk fall, which left the ports as they stay
      if (!running) begin
        blanked_cycles++;
        if ({sh_clk, port_lat, port_oe_n, port_r, port_g, port_b} !== {3'b001, 48'd0}) begin
          blanked_faults++;
          if (blanked_faults <= 4)
            fail($sformatf("blanked display: sh_clk %b lat %b oe_n %b data %h", sh_clk, port_lat, port_oe_n, {port_r, port_g, port_b}));
        end
      end

      // row address
      if (running && fall && slot == 0 && rises == 63) begin
        if (port_row !== 3'(row_time))
          fail($sformatf("row address %0d at period 63 of row time %0d", port_row, row_time));
      end else if (port_row !== row_q) begin
        fail($sformatf("row address changed to %0d in slot %0d after %0d shifts", port_row, slot, rises));
      end

      // latch strobe
      if (lat_rise && !(running && fall && rises == slot_length(slot) - 1))
        fail($sformatf("lat rose after %0d shifts of slot %0d", rises, slot));
      if (lat_fall) begin
        if (!(running && fall && rises == slot_length(slot)))
          fail($sformatf("lat fell after %0d shifts of slot %0d", rises, slot));
        if (running) close_slot();
      end

      // output enable
      if (port_oe_n === 1'b0) begin
        if (!running) fail("oe asserted while the display is stopped");
        if (oe_q === 1'b1 && !lat_fall) fail($sformatf("oe asserted after %0d shifts of slot %0d", rises, slot));
        if (oe_done) fail($sformatf("second oe pulse in slot %0d", slot));
        if (lit_valid && port_row !== 3'(lit_row))
          fail($sformatf("plane of row %0d lit at row address %0d", lit_row, port_row));
        oe_cycles++;
      end else if (oe_q === 1'b0) begin
        oe_done = 1;
      end

      // correction windows and commits
      if (window && !window_q) begin
        if (window_rise != 0) begin
          if (core_cycle - window_rise < ROW_CYCLES - 2)
            fail($sformatf("correction windows %0d cycles apart", core_cycle - window_rise));
          else if (running && window_rise_running && core_cycle - window_rise > ROW_CYCLES + 2)
            fail($sformatf("correction windows %0d cycles apart while shifting", core_cycle - window_rise));
        end
        if (core_cycle - commit_fall < 60)
          fail($sformatf("correction window opened %0d cycles after a commit", core_cycle - commit_fall));
        if (!running) begin
          if (!model.loss.lost_seen(0)) fail("correction window opened during a stream loss");
          if (!dark_pending) dark_window_first = core_cycle;
          dark_window  = core_cycle;
          dark_pending = 1;
        end
        window_rise         = core_cycle;
        window_rise_running = running;
        window_cycles       = 0;
      end
      if (window) window_cycles++;
      if (!window && window_q) begin
        windows++;
        if (window_cycles > max_window) max_window = window_cycles;
        if (window_cycles > WINDOW_LIMIT) fail($sformatf("correction window busy for %0d cycles", window_cycles));
      end
      if (!commit && commit_q) begin
        commit_fall = core_cycle;
        if (window && window_cycles > 4) fail("configuration committed inside a correction window");
      end
      if (!running && dark_pending && core_cycle - dark_window > 3700) begin
        if ((!model.blank || core_cycle - unblank_seen > 4000) && !model.loss.lost_seen(1))
          fail("correction window opened while blanked and the display did not start");
        dark_pending = 0;
      end

      // display active and swap pending flags
      active_mismatch = (scan_out[1] === 1'b1) != running ? active_mismatch + 1 : 0;
      if (active_mismatch == 40) fail($sformatf("display active flag %b for 40 cycles while the pins %s", scan_out[1], running ? "shift" : "are stopped"));
      if (scan_out[4] === 1'b1) begin
        swap_cycles++;
        if (swap_cycles == REFRESH_CYCLES + ROW_CYCLES) fail("frame swap pending for more than a refresh");
      end else begin
        if (swap_cycles != 0) swap_fall = core_cycle;
        swap_cycles = 0;
      end
      if (scan_out[4] === 1'b1) swap_seen = core_cycle;
      if (scan_out[2] !== front_q && front_q !== 1'bx) begin
        front_change = core_cycle;
        if (running && core_cycle - swap_seen > 8) fail("front frame changed while shifting with no swap pending");
      end
      if (swap_fall == core_cycle - 4 && front_change < core_cycle - 8)
        fail("swap pending flag fell without a change of the front frame flag");

      window_q = window;
      commit_q = commit;
    end

    front_q = armed && rst_core_n === 1'b1 ? scan_out[2] : 1'bx;
    sh_q  = sh_clk;
    lat_q = port_lat;
    oe_q  = port_oe_n;
    row_q = port_row;
  end

endmodule
