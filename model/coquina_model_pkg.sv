package coquina_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [7:0] SYNC = 8'hc5;

  localparam int PKT_PIXEL     = 1;
  localparam int PKT_MAP       = 2;
  localparam int PKT_GAMMA     = 3;
  localparam int PKT_GAIN      = 4;
  localparam int PKT_SETTINGS  = 5;
  localparam int PKT_DISPLAY   = 6;
  localparam int PKT_FRAME_END = 7;

  localparam int MAP_ENTRIES   = 32;
  localparam int GAMMA_ENTRIES = 24;
  localparam int GAIN_ENTRIES  = 192;
  localparam int CONFIG_WORDS  = 32;

  localparam int ROW_CYCLES     = 3600;
  localparam int REFRESH_CYCLES = 8 * ROW_CYCLES;
  localparam int WINDOW_LIMIT   = 1000;

  // header

  function automatic bit [7:0] header_check(bit [31:0] word);
    return 8'h5a ^ word[31:24] ^ word[23:16] ^ word[15:8];
  endfunction

  function automatic bit [31:0] make_header(int kind, int argument);
    bit [31:0] word;
    word[31:24] = SYNC;
    word[23:20] = kind[3:0];
    word[19:8]  = argument[11:0];
    word[7:0]   = header_check(word);
    return word;
  endfunction

  function automatic bit header_passes(bit [31:0] word);
    return word[31:24] == SYNC && word[7:0] == header_check(word);
  endfunction

  function automatic bit header_good(bit [31:0] word);
    return header_passes(word) && word[23:20] >= 4'd1 && word[23:20] <= 4'd7;
  endfunction

  // slot schedule

  function automatic int slot_plane(int slot, int refresh);
    case (slot)
      0, 1, 2, 3: return 13;
      4, 5:       return 12;
      6:          return 11;
      7:          return 10;
      8:          return 9;
      9:          return 8;
      10:         return 7;
      11:         return 6;
      12:         return 5;
      default: begin
        case (refresh)
          0, 4, 8: return 13;
          1, 6:    return 12;
          2:       return 11;
          3:       return 4;
          5:       return 3;
          7:       return 2;
          9:       return 1;
          default: return 0;
        endcase
      end
    endcase
  endfunction

  function automatic int slot_weight(int slot, int refresh);
    case (slot)
      0, 1, 2, 3, 4, 5, 6: return 63;
      7:  return 32;
      8:  return 16;
      9:  return 8;
      10: return 4;
      11: return 2;
      12: return 1;
      default: begin
        case (refresh)
          0, 1, 4: return 63;
          2:       return 32;
          3:       return 16;
          5:       return 8;
          6:       return 1;
          7:       return 4;
          8, 9:    return 2;
          10:      return 1;
          default: return 0;
        endcase
      end
    endcase
  endfunction

  function automatic int lit_periods(int weight, int brightness);
    return (weight * brightness) >> 6;
  endfunction

  // module map

  function automatic bit [9:0] map_reset_value(int entry);
    bit [4:0] m = entry[4:0];
    return 10'(128 * m[4:2] + 2 * m[1:0]);
  endfunction

  function automatic int run_address(bit [9:0] map_entry, int run);
    bit [9:0] n = run[9:0];
    return int'(10'(map_entry + 10'(8 * n[4:1]) + 10'(n[0])));
  endfunction

  // correction tables

  class correction;
    bit [13:0] base[GAMMA_ENTRIES];
    bit [8:0]  slope[GAMMA_ENTRIES];
    bit [29:0] gain[256];
    bit        gain_known[256];

    function new();
      reset_gamma();
      for (int a = 0; a < 256; a++) begin
        gain[a] = '0;
        gain_known[a] = 0;
      end
    endfunction

    function void reset_gamma();
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 8; s++) begin
          base[8 * c + s]  = 14'(2048 * s);
          slope[8 * c + s] = 9'd64;
        end
      end
    endfunction

    function correction copy();
      correction other = new();
      for (int e = 0; e < GAMMA_ENTRIES; e++) begin
        other.base[e]  = base[e];
        other.slope[e] = slope[e];
      end
      for (int a = 0; a < 256; a++) begin
        other.gain[a]       = gain[a];
        other.gain_known[a] = gain_known[a];
      end
      return other;
    endfunction

    function bit known(int row, int column);
      return gain_known[row] && gain_known[128 + column];
    endfunction

    function int level(int color, int row, int column, bit [7:0] pixel);
      int    entry = 8 * color + int'(pixel[7:5]);
      longint shaped;
      longint row_gain;
      longint column_gain;
      longint value;
      shaped = longint'(base[entry]) + longint'(slope[entry]) * longint'(pixel[4:0]);
      if (shaped > 16383) shaped = 16383;
      row_gain    = longint'(gain[row][10 * color +: 10]);
      column_gain = longint'(gain[128 + column][10 * color +: 10]);
      value = (shaped * row_gain * column_gain) >>> 18;
      if (value > 16383) value = 16383;
      return int'(value);
    endfunction
  endclass

  // frame contents

  class frame_image;
    bit [63:0] word[3][1024];
    bit        known[1024];

    function new();
      for (int a = 0; a < 1024; a++) begin
        known[a] = 0;
        for (int c = 0; c < 3; c++) word[c][a] = '0;
      end
    endfunction

    function frame_image copy();
      frame_image other = new();
      for (int a = 0; a < 1024; a++) begin
        other.known[a] = known[a];
        for (int c = 0; c < 3; c++) other.word[c][a] = word[c][a];
      end
      return other;
    endfunction

    function bit [7:0] pixel(int color, int row, int column);
      return word[color][row * 8 + column / 8][8 * (column % 8) +: 8];
    endfunction

    function void forget();
      for (int a = 0; a < 1024; a++) known[a] = 0;
    endfunction
  endclass

  // expected planes of one multiplex row for one frame and correction

  class row_planes;
    bit [63:0] plane[14][48];
    bit [63:0] care[48];
    int        frame_version;
    int        correction_version;
    bit        alive;

    function new(frame_image image, correction lookup, int row, int frame_version, int correction_version);
      this.frame_version      = frame_version;
      this.correction_version = correction_version;
      alive = 1;
      for (int line = 0; line < 48; line++) begin
        int port  = line / 3;
        int color = line % 3;
        int panel_row = 8 * port + row;
        care[line] = '0;
        for (int k = 0; k < 14; k++) plane[k][line] = '0;
        for (int x = 0; x < 64; x++) begin
          if (image.known[panel_row * 8 + x / 8] && lookup.known(panel_row, x)) begin
            int v = lookup.level(color, panel_row, x, image.pixel(color, panel_row, x));
            care[line][x] = 1'b1;
            for (int k = 0; k < 14; k++) plane[k][line][x] = v[k];
          end
        end
      end
    endfunction

    function bit agrees(int k, bit [63:0] seen[48]);
      for (int line = 0; line < 48; line++) begin
        if (((seen[line] ^ plane[k][line]) & care[line]) != 0) return 0;
      end
      return 1;
    endfunction

    function int care_count();
      int total = 0;
      for (int line = 0; line < 48; line++) total += $countones(care[line]);
      return total;
    endfunction
  endclass

  // stream loss (release 1.1)

  localparam int BOUNDARY_FIRST = 28810;
  localparam int WINDOW_NEVER   = 14;
  localparam int WINDOW_ALWAYS  = 18;
  localparam int FLAG_LEAD      = 8;

  // A packet counts as held, and outside the window, behind a display control packet within 32
  // clk_rx cycles (54 clk_core edges), behind a frame end or commit of its own packet path that may
  // still be on its way (64 edges), and for a while after either reset.
  localparam int CONTROL_GAP    = 54;
  localparam int HELD_GAP       = 64;
  localparam int RESET_GAP      = 2000;

  // one state that the ports still allow
  class loss_state;
    int phase;
    int timeout;
    int taken;
    int missed;
    bit lost;

    function loss_state copy();
      loss_state other = new();
      other.phase   = phase;
      other.timeout = timeout;
      other.taken   = taken;
      other.missed  = missed;
      other.lost    = lost;
      return other;
    endfunction

    function bit same(loss_state other);
      return phase == other.phase && timeout == other.timeout && taken == other.taken &&
             missed == other.missed && lost == other.lost;
    endfunction
  endclass

  // a scan settings packet or a frame end that requests a swap
  class loss_event;
    longint tlast_edge;
    bit     fuzzy;
    bit     held;
    int     value;
    bit     counted[3];
    bit     done[3];
  endclass

  // Boundaries are counted in clk_core edges on a grid anchored at the core reset release, with
  // the phase (0 or 1, and -1 when the release met an edge) taken from the first boundary seen at
  // the ports. The count follows status flag 4 as the interface defines it; the counting window
  // decides the boundary of a new timeout and is checked against flag 4 for each frame end.
  class stream_loss;
    bit        anchored = 0;
    longint    grid = 0;
    longint    grid_last = 0;
    loss_state states[$];
    loss_event settings[$];
    int        settings_first = 0;
    int        settings_total = 0;
    loss_event swaps[$];
    bit        flag_now[3];
    bit        flag_next[3];
    longint    flag_last_now[3];
    longint    flag_last_next[3];
    longint    busy_cycle = -1000000;

    function new();
      reset();
    endfunction

    function void reset();
      loss_state first = new();
      anchored = 0;
      settings.delete();
      swaps.delete();
      settings_first = settings_total;
      first.phase   = 0;
      first.timeout = 0;
      first.taken   = settings_total;
      first.missed  = 0;
      first.lost    = 0;
      states.delete();
      states.push_back(first);
    endfunction

    // first boundary after the core reset release, in clk_core edges
    function void anchor(longint release_edges, bit fuzzy);
      loss_state base = states[0];
      states.delete();
      for (int p = fuzzy ? -1 : 0; p <= 1; p++) begin
        loss_state s = base.copy();
        s.phase = p;
        states.push_back(s);
      end
      for (int p = 0; p < 3; p++) begin
        flag_now[p]       = 0;
        flag_next[p]      = 0;
        flag_last_now[p]  = -1;
        flag_last_next[p] = -1;
      end
      grid      = release_edges + BOUNDARY_FIRST;
      grid_last = grid - REFRESH_CYCLES;
      anchored  = 1;
    endfunction

    function void settings_packet(int value, longint tlast_at, bit fuzzy, bit held);
      loss_event e = new();
      e.value = value;
      e.tlast_edge = tlast_at;
      e.fuzzy = fuzzy;
      e.held  = held;
      settings.push_back(e);
      settings_total++;
    endfunction

    function void swap_request(longint tlast_at, bit fuzzy, bit held);
      loss_event e = new();
      e.tlast_edge = tlast_at;
      e.fuzzy = fuzzy;
      e.held  = held;
      for (int p = 0; p < 3; p++) begin
        e.counted[p] = 0;
        e.done[p]    = held;
      end
      swaps.push_back(e);
    endfunction

    // a held packet is not bound to the window, only to the stream being freed within two refreshes
    function bit must_take(loss_event e, longint boundary);
      longint k = boundary - e.tlast_edge;
      if (e.held) return k >= WINDOW_ALWAYS + 2 * REFRESH_CYCLES;
      return k >= WINDOW_ALWAYS + e.fuzzy;
    endfunction

    function bit may_take(loss_event e, longint boundary);
      return boundary - e.tlast_edge > WINDOW_NEVER - e.fuzzy;
    endfunction

    // status flags of the cycle that begins at edge cycle, then the boundary when its cycles are all in
    function void sample(longint cycle, bit swap_flag, bit commit_flag);
      if (!anchored) return;
      if (swap_flag || commit_flag) busy_cycle = cycle;
      if (swap_flag) begin
        for (int p = -1; p <= 1; p++) begin
          if (cycle <= grid + p - FLAG_LEAD) begin
            flag_now[p + 1]      = 1;
            flag_last_now[p + 1] = cycle;
          end else begin
            flag_next[p + 1]      = 1;
            flag_last_next[p + 1] = cycle;
          end
        end
      end
    endfunction

    function bit tick_due(longint cycle);
      return anchored && cycle == grid + 1;
    endfunction

    // frame ends near this boundary against the window, for one phase and the timeout after it
    function bit window_holds(int p, int timeout_after, ref string why);
      longint boundary = grid + p;
      bit     cleared  = flag_now[p + 1];
      if (timeout_after == 0) return 1;
      foreach (swaps[i]) begin
        longint k = boundary - swaps[i].tlast_edge;
        if (swaps[i].done[p + 1]) continue;
        if (k <= WINDOW_NEVER - swaps[i].fuzzy && cleared && flag_last_now[p + 1] > swaps[i].tlast_edge) begin
          why = $sformatf("a frame end whose tlast came %0d edges before the display refresh boundary counted for it", k);
          return 0;
        end
        if (k >= WINDOW_ALWAYS + swaps[i].fuzzy && !swaps[i].counted[p + 1] && !cleared) begin
          why = $sformatf("a frame end whose tlast came %0d edges before the display refresh boundary did not count for it", k);
          return 0;
        end
      end
      return 1;
    endfunction

    function void add_state(ref loss_state next[$], input loss_state s);
      foreach (next[i]) if (next[i].same(s)) return;
      next.push_back(s);
    endfunction

    function void step(loss_state s, bit checked, ref loss_state next[$], ref string why);
      int     p        = s.phase;
      longint boundary = grid + p;
      bit     cleared  = flag_now[p + 1];
      int     missed   = cleared ? 0 : (s.missed == 255 ? 255 : s.missed + 1);
      int     taken    = s.taken;
      int     timeout  = s.timeout;
      bit     more     = 1;
      while (taken < settings_total && must_take(settings[taken - settings_first], boundary)) begin
        timeout = settings[taken - settings_first].value;
        taken++;
      end
      while (more) begin
        loss_state n = new();
        n.phase   = p;
        n.timeout = timeout;
        n.taken   = taken;
        n.missed  = missed;
        n.lost    = timeout != 0 && missed != 0 && (s.lost || missed >= timeout);
        if (!checked || window_holds(p, timeout, why)) add_state(next, n);
        more = taken < settings_total && may_take(settings[taken - settings_first], boundary);
        if (more) begin
          timeout = settings[taken - settings_first].value;
          taken++;
        end
      end
    endfunction

    // the display refresh boundary of the grid; an empty answer when the ports still fit a state
    function string tick();
      loss_state next[$];
      int        oldest = settings_total;
      string     why = "";
      string     unused = "";
      foreach (states[i]) step(states[i], 1, next, why);
      if (next.size() == 0) foreach (states[i]) step(states[i], 0, next, unused);
      else why = "";
      states = next;

      foreach (swaps[i]) begin
        for (int p = -1; p <= 1; p++) begin
          longint k = grid + p - swaps[i].tlast_edge;
          if (swaps[i].done[p + 1]) continue;
          if (k > WINDOW_NEVER - swaps[i].fuzzy && flag_now[p + 1]) swaps[i].counted[p + 1] = 1;
          if (k >= WINDOW_ALWAYS + swaps[i].fuzzy) swaps[i].done[p + 1] = 1;
        end
      end
      while (swaps.size() != 0 && swaps[0].done[0] && swaps[0].done[1] && swaps[0].done[2]) void'(swaps.pop_front());
      foreach (states[i]) if (states[i].taken < oldest) oldest = states[i].taken;
      while (settings_first < oldest) begin
        void'(settings.pop_front());
        settings_first++;
      end

      for (int p = 0; p < 3; p++) begin
        flag_now[p]       = flag_next[p];
        flag_last_now[p]  = flag_last_next[p];
        flag_next[p]      = 0;
        flag_last_next[p] = -1;
      end
      grid_last = grid;
      grid += REFRESH_CYCLES;
      return why;
    endfunction

    // what the ports showed: a boundary at this edge, the loss after the latest boundary
    function bit boundary_seen(longint seen_at);
      longint p = seen_at >= grid - 100 ? seen_at - grid : seen_at - grid_last;
      loss_state kept[$];
      if (!anchored) return 1;
      foreach (states[i]) if (states[i].phase == p) kept.push_back(states[i]);
      if (kept.size() != 0) begin
        states = kept;
        return 1;
      end
      foreach (states[i]) states[i].phase = int'(p);
      return 0;
    endfunction

    function bit lost_seen(bit lost);
      loss_state kept[$];
      if (!anchored) return 1;
      foreach (states[i]) if (states[i].lost == lost) kept.push_back(states[i]);
      if (kept.size() != 0) begin
        states = kept;
        return 1;
      end
      foreach (states[i]) states[i].lost = lost;
      return 0;
    endfunction

    function bit may_be_lost();
      if (!anchored) return 0;
      foreach (states[i]) if (states[i].lost) return 1;
      return 0;
    endfunction

    function bit must_be_lost();
      if (!anchored) return 0;
      foreach (states[i]) if (!states[i].lost) return 0;
      return 1;
    endfunction

    // the count as every state has it after the latest boundary: 0 or more, or -1 where they differ
    function int missed_all();
      if (!anchored) return -1;
      foreach (states[i]) if (states[i].missed != states[0].missed) return -1;
      return states[0].missed;
    endfunction

    // the next boundary at the ports, once the phase is known
    function longint next_boundary();
      return grid + states[0].phase;
    endfunction

    function int missed_now();
      return states[0].missed;
    endfunction
  endclass

  // packet acceptance, configuration and frame store, in stream order

  class coquina_model;
    localparam int IDLE    = 0;
    localparam int PAYLOAD = 1;
    localparam int DISCARD = 2;

    bit [9:0]   map[MAP_ENTRIES];
    int         brightness;
    bit         blank;
    correction  lookup;
    frame_image frame[2];
    int         front;
    bit         damaged = 0;
    stream_loss loss;

    // clk_rx edge of the current beat, as the last clk_core edge at or before it
    longint     beat_edge = 0;
    bit         beat_fuzzy = 0;
    longint     packet_edge = -1000000;
    longint     previous_packet_edge = -1000000;
    longint     control_edge = -1000000;
    longint     commit_edge = -1000000;
    longint     reset_edge = -1000000;

    // what the display may show next, oldest first
    frame_image shown[$];
    correction  corrections[$];
    int         brightnesses[$];

    // parser
    int         state = 0;
    bit [31:0]  header;
    bit [31:0]  payload[$];
    bit         keep_fault = 0;
    int         run_next = 0;
    bit [31:0]  run_words[$];

    // counts
    int         packets_good = 0;
    int         packets_bad = 0;
    int         runs_written = 0;
    int         swaps = 0;
    int         damage_clears = 0;
    int         last_kind = 0;

    function new();
      frame[0] = new();
      frame[1] = new();
      lookup   = new();
      loss     = new();
      reset_core(0);
    endfunction

    function int back();
      return 1 - front;
    endfunction

    // core reset: configuration to reset values, memories no longer trusted
    function void reset_core(int front_select);
      for (int m = 0; m < MAP_ENTRIES; m++) map[m] = map_reset_value(m);
      lookup.reset_gamma();
      for (int a = 0; a < 256; a++) lookup.gain_known[a] = 0;
      frame[0].forget();
      frame[1].forget();
      brightness = 64;
      blank      = 1;
      front      = front_select;
      damaged    = 0;
      shown.delete();
      shown.push_back(frame[front].copy());
      corrections.delete();
      corrections.push_back(lookup.copy());
      brightnesses.delete();
      brightnesses.push_back(brightness);
      loss.reset();
      reset_edge = beat_edge;
      reset_parser();
    endfunction

    function void reset_parser();
      state = IDLE;
      payload.delete();
      run_words.delete();
      keep_fault = 0;
    endfunction

    // packet path reset: the packet in progress is aborted and may have written runs
    function bit reset_path();
      bit pixel_open = state == PAYLOAD && header[23:20] == PKT_PIXEL;
      reset_edge = beat_edge;
      if (pixel_open) begin
        for (int r = 0; r <= payload.size() / 6; r++) forget_run((run_first() + r) % 1024);
      end
      reset_parser();
      return pixel_open;
    endfunction

    function int run_first();
      return int'(header[17:8]);
    endfunction

    function void forget_run(int run);
      bit [9:0] n = run[9:0];
      frame[back()].known[run_address(map[n[9:5]], run)] = 0;
    endfunction

    function void beat(bit [31:0] data, bit [3:0] keep, bit last, bit user);
      case (state)
        IDLE: begin
          previous_packet_edge = packet_edge;
          packet_edge = beat_edge;
          if (!header_good(data)) begin
            packets_bad++;
            if (!last) state = DISCARD;
            else if (user) damaged = 1;
            return;
          end
          header     = data;
          keep_fault = keep != 4'hf;
          run_next   = run_first();
          payload.delete();
          run_words.delete();
          if (last) finish(user);
          else state = PAYLOAD;
        end
        PAYLOAD: begin
          if (keep != 4'hf) keep_fault = 1;
          payload.push_back(data);
          if (header[23:20] == PKT_PIXEL) pixel_word(data);
          if (last) finish(user);
        end
        default: begin
          if (last) state = IDLE;
          if (last && user) damaged = 1;
        end
      endcase
    endfunction

    function void pixel_word(bit [31:0] data);
      run_words.push_back(data);
      if (run_words.size() < 6) return;
      if (keep_fault) forget_run(run_next);
      else write_run(run_next, run_words);
      run_words.delete();
      run_next = (run_next + 1) % 1024;
    endfunction

    function void write_run(int run, bit [31:0] words[$]);
      bit [9:0] n = run[9:0];
      int address = run_address(map[n[9:5]], run);
      for (int j = 0; j < 8; j++) begin
        for (int c = 0; c < 3; c++) begin
          int b = 3 * j + c;
          frame[back()].word[c][address][8 * j +: 8] = words[b / 4][8 * (b % 4) +: 8];
        end
      end
      frame[back()].known[address] = 1;
      runs_written++;
    endfunction

    function void finish(bit user);
      int  kind  = int'(header[23:20]);
      int  count = payload.size();
      bit  good  = !user && !keep_fault;
      int  first;
      bit  held = loss.busy_cycle + 2 >= previous_packet_edge || beat_edge - control_edge <= CONTROL_GAP ||
                  beat_edge - commit_edge <= HELD_GAP || beat_edge - reset_edge <= RESET_GAP;
      state = IDLE;
      case (kind)
        PKT_MAP: begin
          first = int'(header[12:8]);
          good &= count >= 1 && count <= CONFIG_WORDS && first + count <= MAP_ENTRIES;
          if (good) for (int e = 0; e < count; e++) map[first + e] = payload[e][9:0];
        end
        PKT_GAMMA: begin
          first = int'(header[12:8]);
          good &= count >= 1 && count <= GAMMA_ENTRIES && first + count <= GAMMA_ENTRIES;
          if (good) begin
            for (int e = 0; e < count; e++) begin
              lookup.base[first + e]  = payload[e][13:0];
              lookup.slope[first + e] = payload[e][24:16];
            end
            stage_correction();
            commit_edge = beat_edge;
          end
        end
        PKT_GAIN: begin
          first = int'(header[15:8]);
          good &= count >= 1 && count <= CONFIG_WORDS && first + count <= GAIN_ENTRIES;
          if (good) begin
            for (int e = 0; e < count; e++) begin
              lookup.gain[first + e]       = payload[e][29:0];
              lookup.gain_known[first + e] = 1;
            end
            stage_correction();
            commit_edge = beat_edge;
          end
        end
        PKT_SETTINGS: begin
          good &= count == 1;
          if (good) begin
            brightness = int'(payload[0][6:0]) > 64 ? 64 : int'(payload[0][6:0]);
            brightnesses.push_back(brightness);
            loss.settings_packet(int'(payload[0][15:8]), beat_edge, beat_fuzzy, held);
          end
        end
        PKT_DISPLAY: begin
          good &= count == 0;
          if (good) begin
            blank = header[8];
            control_edge = beat_edge;
          end
        end
        PKT_FRAME_END: begin
          good &= count == 0;
          if (good && frame_end()) begin
            loss.swap_request(beat_edge, beat_fuzzy, held);
            commit_edge = beat_edge;
          end
        end
        default: begin
          good &= run_words.size() == 0;
          if (!good) damaged = 1;
          run_words.delete();
        end
      endcase
      if (user) damaged = 1;
      if (good) packets_good++;
      else packets_bad++;
      last_kind = kind;
    endfunction

    function void stage_correction();
      corrections.push_back(lookup.copy());
    endfunction

    function bit frame_end();
      if (damaged) begin
        damaged = 0;
        damage_clears++;
        return 0;
      end
      front = back();
      shown.push_back(frame[front].copy());
      swaps++;
      return 1;
    endfunction

    // a frame end whose fate a reset left open, settled from the status flags
    function void settle_frame_end(bit front_seen);
      if (front_seen != front[0]) begin
        front = back();
        shown.push_back(frame[front].copy());
        swaps++;
      end
    endfunction

    function bit frame_complete(int index);
      for (int a = 0; a < 1024; a++) if (!frame[index].known[a]) return 0;
      return 1;
    endfunction

    function bit gains_complete();
      for (int a = 0; a < GAIN_ENTRIES; a++) if (!lookup.gain_known[a]) return 0;
      return 1;
    endfunction
  endclass

endpackage
