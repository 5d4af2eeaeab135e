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
          if (!header_good(data)) begin
            packets_bad++;
            if (!last) state = DISCARD;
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
          end
        end
        PKT_SETTINGS: begin
          good &= count == 1;
          if (good) begin
            brightness = int'(payload[0][6:0]) > 64 ? 64 : int'(payload[0][6:0]);
            brightnesses.push_back(brightness);
          end
        end
        PKT_DISPLAY: begin
          good &= count == 0;
          if (good) blank = header[8];
        end
        PKT_FRAME_END: begin
          good &= count == 0;
          if (good) frame_end();
        end
        default: begin
          good &= run_words.size() == 0;
          if (!good) damaged = 1;
          run_words.delete();
        end
      endcase
      if (good) packets_good++;
      else packets_bad++;
      last_kind = kind;
    endfunction

    function void stage_correction();
      corrections.push_back(lookup.copy());
    endfunction

    function void frame_end();
      if (damaged) begin
        damaged = 0;
        damage_clears++;
        return;
      end
      front = back();
      shown.push_back(frame[front].copy());
      swaps++;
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
