diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,7 +57,8 @@
       "+test=core_reset +seed=8",
       "+test=reset_min +seed=9",
       "+test=config_window +seed=10",
-      "+test=scan_mode +seed=11"
+      "+test=scan_mode +seed=11",
+      "+test=stream_loss +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/coquina_model_pkg.sv b/model/coquina_model_pkg.sv
--- a/model/coquina_model_pkg.sv
+++ b/model/coquina_model_pkg.sv
@@ -246,6 +246,311 @@
     endfunction
   endclass
 
+  // stream loss (release 1.1)
+
+  localparam int BOUNDARY_FIRST = 28810;
+  localparam int WINDOW_NEVER   = 14;
+  localparam int WINDOW_ALWAYS  = 18;
+  localparam int FLAG_LEAD      = 8;
+
+  // A packet counts as held, and outside the window, behind a display control packet within 32
+  // clk_rx cycles (54 clk_core edges), behind a frame end or commit of its own packet path that may
+  // still be on its way (64 edges), and for a while after either reset.
+  localparam int CONTROL_GAP    = 54;
+  localparam int HELD_GAP       = 64;
+  localparam int RESET_GAP      = 2000;
+
+  // one state that the ports still allow
+  class loss_state;
+    int phase;
+    int timeout;
+    int taken;
+    int missed;
+    bit lost;
+
+    function loss_state copy();
+      loss_state other = new();
+      other.phase   = phase;
+      other.timeout = timeout;
+      other.taken   = taken;
+      other.missed  = missed;
+      other.lost    = lost;
+      return other;
+    endfunction
+
+    function bit same(loss_state other);
+      return phase == other.phase && timeout == other.timeout && taken == other.taken &&
+             missed == other.missed && lost == other.lost;
+    endfunction
+  endclass
+
+  // a scan settings packet or a frame end that requests a swap
+  class loss_event;
+    longint tlast_edge;
+    bit     fuzzy;
+    bit     held;
+    int     value;
+    bit     counted[3];
+    bit     done[3];
+  endclass
+
+  // Boundaries are counted in clk_core edges on a grid anchored at the core reset release, with
+  // the phase (0 or 1, and -1 when the release met an edge) taken from the first boundary seen at
+  // the ports. The count follows status flag 4 as the interface defines it; the counting window
+  // decides the boundary of a new timeout and is checked against flag 4 for each frame end.
+  class stream_loss;
+    bit        anchored = 0;
+    longint    grid = 0;
+    longint    grid_last = 0;
+    loss_state states[$];
+    loss_event settings[$];
+    int        settings_first = 0;
+    int        settings_total = 0;
+    loss_event swaps[$];
+    bit        flag_now[3];
+    bit        flag_next[3];
+    longint    flag_last_now[3];
+    longint    flag_last_next[3];
+    longint    busy_cycle = -1000000;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      loss_state first = new();
+      anchored = 0;
+      settings.delete();
+      swaps.delete();
+      settings_first = settings_total;
+      first.phase   = 0;
+      first.timeout = 0;
+      first.taken   = settings_total;
+      first.missed  = 0;
+      first.lost    = 0;
+      states.delete();
+      states.push_back(first);
+    endfunction
+
+    // first boundary after the core reset release, in clk_core edges
+    function void anchor(longint release_edges, bit fuzzy);
+      loss_state base = states[0];
+      states.delete();
+      for (int p = fuzzy ? -1 : 0; p <= 1; p++) begin
+        loss_state s = base.copy();
+        s.phase = p;
+        states.push_back(s);
+      end
+      for (int p = 0; p < 3; p++) begin
+        flag_now[p]       = 0;
+        flag_next[p]      = 0;
+        flag_last_now[p]  = -1;
+        flag_last_next[p] = -1;
+      end
+      grid      = release_edges + BOUNDARY_FIRST;
+      grid_last = grid - REFRESH_CYCLES;
+      anchored  = 1;
+    endfunction
+
+    function void settings_packet(int value, longint tlast_at, bit fuzzy, bit held);
+      loss_event e = new();
+      e.value = value;
+      e.tlast_edge = tlast_at;
+      e.fuzzy = fuzzy;
+      e.held  = held;
+      settings.push_back(e);
+      settings_total++;
+    endfunction
+
+    function void swap_request(longint tlast_at, bit fuzzy, bit held);
+      loss_event e = new();
+      e.tlast_edge = tlast_at;
+      e.fuzzy = fuzzy;
+      e.held  = held;
+      for (int p = 0; p < 3; p++) begin
+        e.counted[p] = 0;
+        e.done[p]    = held;
+      end
+      swaps.push_back(e);
+    endfunction
+
+    // a held packet is not bound to the window, only to the stream being freed within two refreshes
+    function bit must_take(loss_event e, longint boundary);
+      longint k = boundary - e.tlast_edge;
+      if (e.held) return k >= WINDOW_ALWAYS + 2 * REFRESH_CYCLES;
+      return k >= WINDOW_ALWAYS + e.fuzzy;
+    endfunction
+
+    function bit may_take(loss_event e, longint boundary);
+      return boundary - e.tlast_edge > WINDOW_NEVER - e.fuzzy;
+    endfunction
+
+    // status flags of the cycle that begins at edge cycle, then the boundary when its cycles are all in
+    function void sample(longint cycle, bit swap_flag, bit commit_flag);
+      if (!anchored) return;
+      if (swap_flag || commit_flag) busy_cycle = cycle;
+      if (swap_flag) begin
+        for (int p = -1; p <= 1; p++) begin
+          if (cycle <= grid + p - FLAG_LEAD) begin
+            flag_now[p + 1]      = 1;
+            flag_last_now[p + 1] = cycle;
+          end else begin
+            flag_next[p + 1]      = 1;
+            flag_last_next[p + 1] = cycle;
+          end
+        end
+      end
+    endfunction
+
+    function bit tick_due(longint cycle);
+      return anchored && cycle == grid + 1;
+    endfunction
+
+    // frame ends near this boundary against the window, for one phase and the timeout after it
+    function bit window_holds(int p, int timeout_after, ref string why);
+      longint boundary = grid + p;
+      bit     cleared  = flag_now[p + 1];
+      if (timeout_after == 0) return 1;
+      foreach (swaps[i]) begin
+        longint k = boundary - swaps[i].tlast_edge;
+        if (swaps[i].done[p + 1]) continue;
+        if (k <= WINDOW_NEVER - swaps[i].fuzzy && cleared && flag_last_now[p + 1] > swaps[i].tlast_edge) begin
+          why = $sformatf("a frame end whose tlast came %0d edges before the display refresh boundary counted for it", k);
+          return 0;
+        end
+        if (k >= WINDOW_ALWAYS + swaps[i].fuzzy && !swaps[i].counted[p + 1] && !cleared) begin
+          why = $sformatf("a frame end whose tlast came %0d edges before the display refresh boundary did not count for it", k);
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
+    function void add_state(ref loss_state next[$], input loss_state s);
+      foreach (next[i]) if (next[i].same(s)) return;
+      next.push_back(s);
+    endfunction
+
+    function void step(loss_state s, bit checked, ref loss_state next[$], ref string why);
+      int     p        = s.phase;
+      longint boundary = grid + p;
+      bit     cleared  = flag_now[p + 1];
+      int     missed   = cleared ? 0 : (s.missed == 255 ? 255 : s.missed + 1);
+      int     taken    = s.taken;
+      int     timeout  = s.timeout;
+      bit     more     = 1;
+      while (taken < settings_total && must_take(settings[taken - settings_first], boundary)) begin
+        timeout = settings[taken - settings_first].value;
+        taken++;
+      end
+      while (more) begin
+        loss_state n = new();
+        n.phase   = p;
+        n.timeout = timeout;
+        n.taken   = taken;
+        n.missed  = missed;
+        n.lost    = timeout != 0 && missed != 0 && (s.lost || missed >= timeout);
+        if (!checked || window_holds(p, timeout, why)) add_state(next, n);
+        more = taken < settings_total && may_take(settings[taken - settings_first], boundary);
+        if (more) begin
+          timeout = settings[taken - settings_first].value;
+          taken++;
+        end
+      end
+    endfunction
+
+    // the display refresh boundary of the grid; an empty answer when the ports still fit a state
+    function string tick();
+      loss_state next[$];
+      int        oldest = settings_total;
+      string     why = "";
+      string     unused = "";
+      foreach (states[i]) step(states[i], 1, next, why);
+      if (next.size() == 0) foreach (states[i]) step(states[i], 0, next, unused);
+      else why = "";
+      states = next;
+
+      foreach (swaps[i]) begin
+        for (int p = -1; p <= 1; p++) begin
+          longint k = grid + p - swaps[i].tlast_edge;
+          if (swaps[i].done[p + 1]) continue;
+          if (k > WINDOW_NEVER - swaps[i].fuzzy && flag_now[p + 1]) swaps[i].counted[p + 1] = 1;
+          if (k >= WINDOW_ALWAYS + swaps[i].fuzzy) swaps[i].done[p + 1] = 1;
+        end
+      end
+      while (swaps.size() != 0 && swaps[0].done[0] && swaps[0].done[1] && swaps[0].done[2]) void'(swaps.pop_front());
+      foreach (states[i]) if (states[i].taken < oldest) oldest = states[i].taken;
+      while (settings_first < oldest) begin
+        void'(settings.pop_front());
+        settings_first++;
+      end
+
+      for (int p = 0; p < 3; p++) begin
+        flag_now[p]       = flag_next[p];
+        flag_last_now[p]  = flag_last_next[p];
+        flag_next[p]      = 0;
+        flag_last_next[p] = -1;
+      end
+      grid_last = grid;
+      grid += REFRESH_CYCLES;
+      return why;
+    endfunction
+
+    // what the ports showed: a boundary at this edge, the loss after the latest boundary
+    function bit boundary_seen(longint seen_at);
+      longint p = seen_at >= grid - 100 ? seen_at - grid : seen_at - grid_last;
+      loss_state kept[$];
+      if (!anchored) return 1;
+      foreach (states[i]) if (states[i].phase == p) kept.push_back(states[i]);
+      if (kept.size() != 0) begin
+        states = kept;
+        return 1;
+      end
+      foreach (states[i]) states[i].phase = int'(p);
+      return 0;
+    endfunction
+
+    function bit lost_seen(bit lost);
+      loss_state kept[$];
+      if (!anchored) return 1;
+      foreach (states[i]) if (states[i].lost == lost) kept.push_back(states[i]);
+      if (kept.size() != 0) begin
+        states = kept;
+        return 1;
+      end
+      foreach (states[i]) states[i].lost = lost;
+      return 0;
+    endfunction
+
+    function bit may_be_lost();
+      if (!anchored) return 0;
+      foreach (states[i]) if (states[i].lost) return 1;
+      return 0;
+    endfunction
+
+    function bit must_be_lost();
+      if (!anchored) return 0;
+      foreach (states[i]) if (!states[i].lost) return 0;
+      return 1;
+    endfunction
+
+    // the count as every state has it after the latest boundary: 0 or more, or -1 where they differ
+    function int missed_all();
+      if (!anchored) return -1;
+      foreach (states[i]) if (states[i].missed != states[0].missed) return -1;
+      return states[0].missed;
+    endfunction
+
+    // the next boundary at the ports, once the phase is known
+    function longint next_boundary();
+      return grid + states[0].phase;
+    endfunction
+
+    function int missed_now();
+      return states[0].missed;
+    endfunction
+  endclass
+
   // packet acceptance, configuration and frame store, in stream order
 
   class coquina_model;
@@ -260,6 +565,16 @@
     frame_image frame[2];
     int         front;
     bit         damaged = 0;
+    stream_loss loss;
+
+    // clk_rx edge of the current beat, as the last clk_core edge at or before it
+    longint     beat_edge = 0;
+    bit         beat_fuzzy = 0;
+    longint     packet_edge = -1000000;
+    longint     previous_packet_edge = -1000000;
+    longint     control_edge = -1000000;
+    longint     commit_edge = -1000000;
+    longint     reset_edge = -1000000;
 
     // what the display may show next, oldest first
     frame_image shown[$];
@@ -286,6 +601,7 @@
       frame[0] = new();
       frame[1] = new();
       lookup   = new();
+      loss     = new();
       reset_core(0);
     endfunction
 
@@ -310,6 +626,8 @@
       corrections.push_back(lookup.copy());
       brightnesses.delete();
       brightnesses.push_back(brightness);
+      loss.reset();
+      reset_edge = beat_edge;
       reset_parser();
     endfunction
 
@@ -323,6 +641,7 @@
     // packet path reset: the packet in progress is aborted and may have written runs
     function bit reset_path();
       bit pixel_open = state == PAYLOAD && header[23:20] == PKT_PIXEL;
+      reset_edge = beat_edge;
       if (pixel_open) begin
         for (int r = 0; r <= payload.size() / 6; r++) forget_run((run_first() + r) % 1024);
       end
@@ -342,6 +661,8 @@
     function void beat(bit [31:0] data, bit [3:0] keep, bit last, bit user);
       case (state)
         IDLE: begin
+          previous_packet_edge = packet_edge;
+          packet_edge = beat_edge;
           if (!header_good(data)) begin
             packets_bad++;
             if (!last) state = DISCARD;
@@ -394,6 +715,8 @@
       int  count = payload.size();
       bit  good  = !user && !keep_fault;
       int  first;
+      bit  held = loss.busy_cycle + 2 >= previous_packet_edge || beat_edge - control_edge <= CONTROL_GAP ||
+                  beat_edge - commit_edge <= HELD_GAP || beat_edge - reset_edge <= RESET_GAP;
       state = IDLE;
       case (kind)
         PKT_MAP: begin
@@ -410,6 +733,7 @@
               lookup.slope[first + e] = payload[e][24:16];
             end
             stage_correction();
+            commit_edge = beat_edge;
           end
         end
         PKT_GAIN: begin
@@ -421,6 +745,7 @@
               lookup.gain_known[first + e] = 1;
             end
             stage_correction();
+            commit_edge = beat_edge;
           end
         end
         PKT_SETTINGS: begin
@@ -428,15 +753,22 @@
           if (good) begin
             brightness = int'(payload[0][6:0]) > 64 ? 64 : int'(payload[0][6:0]);
             brightnesses.push_back(brightness);
+            loss.settings_packet(int'(payload[0][15:8]), beat_edge, beat_fuzzy, held);
           end
         end
         PKT_DISPLAY: begin
           good &= count == 0;
-          if (good) blank = header[8];
+          if (good) begin
+            blank = header[8];
+            control_edge = beat_edge;
+          end
         end
         PKT_FRAME_END: begin
           good &= count == 0;
-          if (good) frame_end();
+          if (good && frame_end()) begin
+            loss.swap_request(beat_edge, beat_fuzzy, held);
+            commit_edge = beat_edge;
+          end
         end
         default: begin
           good &= run_words.size() == 0;
@@ -453,15 +785,16 @@
       corrections.push_back(lookup.copy());
     endfunction
 
-    function void frame_end();
+    function bit frame_end();
       if (damaged) begin
         damaged = 0;
         damage_clears++;
-        return;
+        return 0;
       end
       front = back();
       shown.push_back(frame[front].copy());
       swaps++;
+      return 1;
     endfunction
 
     // a frame end whose fate a reset left open, settled from the status flags
diff -ruN a/tb/coquina_tb.sv b/tb/coquina_tb.sv
--- a/tb/coquina_tb.sv
+++ b/tb/coquina_tb.sv
@@ -81,6 +81,12 @@
     forever #(core_half) clk_core = ~clk_core;
   end
 
+  always @(posedge clk_core) begin
+    core_rises++;
+    core_rise_before = core_rise_at;
+    core_rise_at     = $realtime;
+  end
+
   initial begin
     #(1.0 + 0.001 * $urandom_range(7000));
     forever #(rx_half) clk_rx = ~clk_rx;
@@ -140,7 +146,12 @@
     if (scan_out[7] === 1'b1) discard_seen = 1;
   end
 
+  // the clk_rx edge half a period back, in clk_core edges for the stream-loss window
   always @(negedge clk_rx) begin
+    realtime rx_edge;
+    rx_edge          = $realtime - rx_half;
+    model.beat_edge  = core_rises - (core_rise_at > rx_edge ? 1 : 0);
+    model.beat_fuzzy = core_rise_at == rx_edge || core_rise_before == rx_edge;
     if (taken) begin
       if (!taken_in_reset) model.beat(current.data, current.keep, current.last, current.user);
       accepted++;
@@ -240,7 +251,7 @@
   function automatic void send_brightness(int value, bit user = 0);
     bit [31:0] words[$];
     words.push_back(make_header(PKT_SETTINGS, 0));
-    words.push_back({25'($urandom), 7'(value)});
+    words.push_back({25'($urandom), 7'(value)} & 32'hffff_00ff);
     send(words, user);
   endfunction
 
@@ -626,7 +637,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    limit_us = test_name == "grayscale" ? 14000 : 6000;
+    limit_us = test_name == "grayscale" ? 14000 : test_name == "stream_loss" ? 9000 : 6000;
     void'($value$plusargs("limit_us=%d", limit_us));
     fork
       begin
diff -ruN a/tb/coquina_tb_pkg.sv b/tb/coquina_tb_pkg.sv
--- a/tb/coquina_tb_pkg.sv
+++ b/tb/coquina_tb_pkg.sv
@@ -9,6 +9,11 @@
   int errors = 0;
   longint core_cycle = 0;
 
+  // rising clk_core edges and the times of the last two
+  longint  core_rises = 0;
+  realtime core_rise_at = 0;
+  realtime core_rise_before = 0;
+
   // plane-buffer reads, from the probe in the macro model to the latency monitor
   typedef struct {
     longint      cycle;
diff -ruN a/tb/coquina_tests.svh b/tb/coquina_tests.svh
--- a/tb/coquina_tests.svh
+++ b/tb/coquina_tests.svh
@@ -279,7 +279,7 @@
     words = '{make_header(PKT_GAMMA, 8 + (7'($urandom | 1) << 5))};
     for (int e = 8; e < 16; e++) words.push_back({7'($urandom), gamma_value[e][24:16], 2'($urandom), gamma_value[e][13:0]});
     send(words);
-    words = '{make_header(PKT_SETTINGS, 12'($urandom | 1)), {25'($urandom), 7'd40}};
+    words = '{make_header(PKT_SETTINGS, 12'($urandom | 1)), {25'($urandom), 7'd40} & 32'hffff_00ff};
     send(words);
     words = '{make_header(PKT_DISPLAY, 12'($urandom) & 12'hffe | 12'h002)};
     send(words);
@@ -705,6 +705,287 @@
     check_frame_flags("after shift mode");
   endtask
 
+  // stream loss (release 1.1)
+
+  function automatic void send_settings(int value, int timeout_value);
+    bit [31:0] words[$];
+    words.push_back(make_header(PKT_SETTINGS, 0));
+    words.push_back({16'($urandom), 8'(timeout_value), 1'($urandom), 7'(value)});
+    send(words);
+  endfunction
+
+  function automatic string outcome(bit failed);
+    if (failed) return ", FAILED";
+    return "";
+  endfunction
+
+  // returns a few cycles after the boundary, once a stop or start there has been seen
+  task automatic wait_boundary();
+    int target = u_scan.boundary_ticks + 1;
+    while (u_scan.boundary_ticks < target) @(u_scan.boundary_ticks);
+    cycles(8);
+  endtask
+
+  task automatic expect_loss(string name, bit shifting, bit lost, string what);
+    int errors_before = errors;
+    if (u_scan.running != shifting)
+      fail($sformatf("%s: display %s after the boundary", name, u_scan.running ? "shifting" : "dark"));
+    if (lost ? !model.loss.must_be_lost() : model.loss.may_be_lost())
+      fail($sformatf("%s: stream %s after the boundary, expected %s", name,
+                     model.loss.must_be_lost() ? "lost" : model.loss.may_be_lost() ? "maybe lost" : "live", lost ? "lost" : "live"));
+    note($sformatf("case %s: %s (count %0d)%s", name, what, model.loss.missed_now(), outcome(errors != errors_before)));
+  endtask
+
+  // a held frame end cleared the count at this boundary, with the display on
+  task automatic expect_cleared(string name, string what);
+    int errors_before = errors;
+    if (!u_scan.running) fail($sformatf("%s: display dark after the boundary", name));
+    if (model.loss.may_be_lost() || model.loss.missed_all() != 0)
+      fail($sformatf("%s: count %0d after the boundary, expected 0", name, model.loss.missed_now()));
+    note($sformatf("case %s: %s (count %0d)%s", name, what, model.loss.missed_now(), outcome(errors != errors_before)));
+  endtask
+
+  // no correction window opened while dark since the given boundary
+  task automatic expect_no_window(string name, longint since, string what);
+    if (u_scan.dark_window > since) fail($sformatf("%s: correction window opened while the display stays dark", name));
+    if (what != "") note($sformatf("case %s: %s%s", name, what, outcome(u_scan.dark_window > since)));
+  endtask
+
+  longint loss_cycle_from;
+  int     loss_blanked_from;
+
+  task automatic blanked_span_begin();
+    loss_cycle_from   = core_cycle;
+    loss_blanked_from = u_scan.blanked_cycles;
+  endtask
+
+  task automatic blanked_span_end(string name);
+    int cycles_dark = int'(core_cycle - loss_cycle_from);
+    if (u_scan.blanked_cycles - loss_blanked_from != cycles_dark)
+      fail($sformatf("%s: blanked ports checked in %0d of %0d cycles of the loss", name, u_scan.blanked_cycles - loss_blanked_from, cycles_dark));
+    note($sformatf("case blanked_pins: blanked ports checked in %0d of %0d cycles of the %s loss%s",
+                   u_scan.blanked_cycles - loss_blanked_from, cycles_dark, name,
+                   outcome(u_scan.blanked_cycles - loss_blanked_from != cycles_dark)));
+  endtask
+
+  // A frame end, alone or directly behind a burst of display control packets (unblank) one a
+  // clk_rx cycle, taken on a clk_rx edge that lies the first of the wanted counts of clk_core edges
+  // before the next boundary that the clock phases allow. Returns the count it got.
+  task automatic frame_end_before_boundary(int wanted[$], output int edges, input int controls = 0);
+    longint  boundary = model.loss.next_boundary();
+    longint  accepted_before;
+    realtime period = core_rise_at - core_rise_before;
+    realtime rx_now;
+    realtime start;
+    realtime chosen = 0;
+    int      rank = wanted.size();
+    drain(20);
+    gap_percent = 0;
+    @(posedge clk_rx);
+    rx_now = $realtime;
+    start  = core_rise_at + (boundary - 24 - core_rises) * period;
+    for (int j = int'($ceil((start - rx_now) / (2.0 * rx_half))); j < int'($ceil((start - rx_now) / (2.0 * rx_half))) + 16; j++) begin
+      realtime at    = rx_now + j * 2.0 * rx_half;
+      real     after = (at - core_rise_at) / period;
+      real     part  = after - $floor(after);
+      longint  k     = boundary - (core_rises + longint'($floor(after)));
+      if (part < 0.001 || part > 0.999) continue;
+      foreach (wanted[w]) if (k == wanted[w] && w < rank) begin
+        rank   = w;
+        chosen = at;
+      end
+    end
+    if (chosen == 0) begin
+      fail("no clk_rx edge for a frame end near the boundary");
+      edges = -1;
+      gap_percent = 5;
+      return;
+    end
+    #(chosen - 12.0 - 2.0 * rx_half * controls - $realtime);
+    accepted_before = accepted;
+    repeat (controls) send_display(0);
+    send_frame_end();
+    wait_accepted(accepted_before + controls + 1);
+    gap_percent = 5;
+    edges = int'(boundary - model.packet_edge);
+    if (edges != wanted[rank]) fail($sformatf("frame end taken %0d edges before the boundary, aimed at %0d", edges, wanted[rank]));
+  endtask
+
+  task automatic test_stream_loss();
+    longint boundary_at;
+    int     edges;
+    int     burst = 8;
+    void'($value$plusargs("control_burst=%d", burst));
+    unity_gains();
+    default_gamma();
+    random_image();
+
+    // bring-up with a timeout of 8
+    power_on();
+    send_all_gains();
+    send_all_gamma();
+    send_frame();
+    send_frame_end();
+    send_settings(64, 8);
+    drain(400);
+    if (!model.frame_complete(model.front) || !model.gains_complete()) fail("bring-up left memory unwritten");
+    settle_model();
+    unblank();
+
+    // T lowered from 8 to 1 with a count of 2
+    wait_boundary();
+    expect_loss("t_lowered", 1, 0, "timeout 8, one refresh without a frame, display on");
+    cycles(1000);
+    send_settings(64, 1);
+    wait_boundary();
+    expect_loss("t_lowered", 0, 1, "timeout lowered to 1 below a count of 2 blanks at the boundary where it takes effect");
+    blanked_span_begin();
+
+    // During the loss: T raised, a blank, a damaged frame and its frame end, and a clk_rx reset,
+    // which marks the back frame damaged, so the frame end after it does not count either. A whole
+    // frame then rewrites the back frame, which a later frame end brings to the front.
+    cycles(1000);
+    send_settings(64, 255);
+    send_display(1);
+    random_image();
+    send_pixels(0, 8, 1);
+    send_frame_end();
+    drain(200);
+    check_frame_flags("damaged frame during the loss");
+    begin
+      bit pixel_open;
+      assert_rx(pixel_open);
+      #(300.0);
+      rst_rx_n = 1;
+      settle_path(pixel_open, 0);
+      if (scan_out[3] !== 1'b1) fail("rx_reset: back frame not marked damaged after the clk_rx reset");
+      send_frame_end();
+      drain(200);
+      check_frame_flags("frame end after the clk_rx reset");
+    end
+    send_frame();
+    wait_boundary();
+    expect_loss("t_changed", 0, 1, "timeout raised to 255 during the loss keeps it");
+    expect_loss("damaged", 0, 1, "a damaged frame and its frame end leave the count and the loss");
+    expect_loss("rx_reset", 0, 1, "a clk_rx reset keeps the timeout, the count and the loss");
+    boundary_at = model.loss.grid_last;
+
+    // an unblank during the loss
+    cycles(1000);
+    send_display(0);
+    wait_boundary();
+    expect_no_window("control", boundary_at, "");
+    expect_loss("control", 0, 1, "an unblank during the loss leaves the display dark");
+    boundary_at = model.loss.grid_last;
+
+    // a blank during the loss, then T = 0 ends it; the display stays dark until an unblank
+    cycles(1000);
+    send_settings(64, 0);
+    send_display(1);
+    wait_boundary();
+    expect_no_window("control", boundary_at, "");
+    expect_loss("t_changed", 0, 0, "timeout 0 ends the loss");
+    blanked_span_end("first");
+    boundary_at = model.loss.grid_last;
+    cycles(7 * ROW_CYCLES + 200);
+    expect_no_window("control", boundary_at, "a blank during the loss keeps the display dark after the loss ends");
+    send_display(0);
+    wait_boundary();
+    expect_loss("t_zero", 0, 0, $sformatf("timeout 0 with a count of %0d keeps the stream live", model.loss.missed_now()));
+
+    // A frame end inside the window as the display starts, and a frame sent back to back behind
+    // it, held behind the pending swap. The timeout of 1 takes effect once it flows.
+    begin
+      int wanted[$] = '{16, 15, 17};
+      frame_end_before_boundary(wanted, edges);
+    end
+    send_settings(64, 1);
+    random_image();
+    send_frame();
+    send_frame_end();
+    wait_boundary();
+    expect_loss("t_zero", 1, 0, "timeout 0, display on");
+    note($sformatf("case window_edges: frame end %0d edges before the boundary counted for %s", edges,
+                   model.loss.missed_now() == 0 ? "it" : "the next one"));
+    wait_boundary();
+    expect_loss("back_to_back", 1, 0, "timeout 1, count cleared by the swap pending at the last correction boundary");
+    wait_boundary();
+    expect_loss("back_to_back", 1, 0, "timeout 1, count cleared by the frame end held behind the swap");
+    check_frame_flags("frames back to back");
+
+    // the boundary 18 edges after a lone frame end takes it
+    cycles(1000);
+    send_settings(64, 1);
+    begin
+      int wanted[$] = '{18, 19, 20};
+      frame_end_before_boundary(wanted, edges);
+    end
+    wait_boundary();
+    expect_loss("window_edges", 1, 0, $sformatf("frame end %0d edges before the boundary counted for it", edges));
+    wait_boundary();
+    expect_loss("loss_t1", 1, 0, "timeout 1, the count cleared once more by that swap, pending until row time 7");
+
+    // A frame end behind a burst of display control packets is held, so the window does not place
+    // it. Aimed at 18 edges, where a lone one must count, it may count for either boundary, which
+    // timeout 2 keeps on the display. It must count by the next boundary, checked at timeout 1.
+    cycles(1000);
+    send_settings(64, 2);
+    begin
+      int wanted[$] = '{18, 19, 20};
+      frame_end_before_boundary(wanted, edges, burst);
+    end
+    wait_boundary();
+    expect_loss("control_burst", 1, 0, $sformatf("timeout 2, frame end %0d edges before the boundary behind %0d display control packets counted for %s",
+                                                 edges, burst, model.loss.missed_all() == 0 ? "it" : model.loss.missed_all() > 0 ? "the next one" : "either"));
+    cycles(1000);
+    send_settings(64, 1);
+    wait_boundary();
+    expect_cleared("control_burst", "timeout 1, that frame end counted by the next boundary at the latest");
+
+    // one 14 edges before the boundary does not count for it
+    cycles(1000);
+    send_settings(64, 1);
+    begin
+      int wanted[$] = '{14, 13, 12};
+      frame_end_before_boundary(wanted, edges);
+    end
+    wait_boundary();
+    expect_loss("window_edges", 0, 1, $sformatf("frame end %0d edges before the boundary did not count for it", edges));
+    expect_loss("loss_t1", 0, 1, "timeout 1 blanks at the first boundary after the last one that cleared the count");
+    blanked_span_begin();
+
+    // recovery with the frame of that frame end, then timeout 2
+    cycles(1000);
+    send_settings(64, 2);
+    wait_boundary();
+    expect_loss("recovery", 0, 0, "the loss ends at the first boundary after the frame end");
+    boundary_at = model.loss.grid_last;
+    cycles(7 * ROW_CYCLES + 200);
+    if (u_scan.dark_window <= boundary_at) fail("recovery: no correction window at row time 7");
+    note($sformatf("case recovery: correction window of row 0 at row time 7%s", outcome(u_scan.dark_window <= boundary_at)));
+    blanked_span_end("second");
+    wait_boundary();
+    expect_loss("recovery", 1, 0, "shifting starts at the next boundary with the new frame");
+    check_frame_flags("recovery");
+    wait_boundary();
+    expect_loss("loss_t2", 0, 1, "timeout 2 blanks at the second boundary after the last one that cleared the count");
+    blanked_span_begin();
+
+    // core reset during the loss, with timeout 1 loaded just before
+    cycles(1000);
+    send_settings(64, 1);
+    drain(200);
+    blanked_span_end("third");
+    assert_core();
+    #(300.0);
+    rst_core_n = 1;
+    after_core_release();
+    send_display(0);
+    wait_display(1);
+    expect_loss("core_reset", 1, 0, "timeout, count and loss cleared, display on after an unblank");
+    cycles(200);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "panel":         test_panel();
@@ -718,6 +999,7 @@
       "config_window": test_config_window();
       "standby":       test_standby();
       "scan_mode":     test_scan_mode();
+      "stream_loss":   test_stream_loss();
       default:         fail($sformatf("no test named %s", name));
     endcase
   endtask
diff -ruN a/tb/scan_checker.sv b/tb/scan_checker.sv
--- a/tb/scan_checker.sv
+++ b/tb/scan_checker.sv
@@ -89,6 +89,15 @@
   int blanked_cycles = 0;
   int blanked_faults = 0;
 
+  // stream loss
+  realtime release_at = 0;
+  bit      loss_release = '0;
+  int      boundary_ticks = 0;
+  longint  shifting_check = 0;
+  longint  return_check = 0;
+
+  always @(posedge rst_core_n) release_at = $realtime;
+
   // on-time sum over whole refreshes
   bit sum_request = '0;
   bit sum_active = '0;
@@ -129,6 +138,9 @@
   function automatic void start_display();
     if (model.blank && core_cycle - unblank_seen > 300)
       fail("display started while the stream leaves it blanked");
+    if (!model.loss.boundary_seen(core_cycle - 2))
+      fail($sformatf("display started on edge %0d, off the grid of display refresh boundaries", core_cycle - 2));
+    if (!model.loss.lost_seen(0)) fail("display started while the stream is lost");
     if (!dark_pending || core_cycle - dark_window_first < 3560 || core_cycle - dark_window_first > 3660)
       fail($sformatf("display started %0d cycles after the correction window of row 0, not one row time",
                      core_cycle - dark_window_first));
@@ -151,7 +163,7 @@
   function automatic void stop_display();
     if (!(slot == 0 && rises == 0 && row_time == 0))
       fail($sformatf("display stopped in slot %0d of row time %0d", slot, row_time));
-    if (!model.blank && core_cycle - blank_seen > 300)
+    if (!model.blank && core_cycle - blank_seen > 300 && !model.loss.lost_seen(1))
       fail("display stopped while the stream keeps it on");
     if (oe_cycles != 0) fail("plane lit after the display stopped");
     running   = 0;
@@ -165,6 +177,8 @@
     repeat (chosen) void'(model.brightnesses.pop_front());
     brightness_mask = low_ones(model.brightnesses.size());
     refresh_mask    = rotate(refresh_mask);
+    if (!model.loss.boundary_seen(core_cycle))
+      fail($sformatf("display refresh boundary on edge %0d, off the grid that the core reset release set", core_cycle));
     frame_low  = 0;
     frame_high = model.shown.size() > 6 ? 5 : model.shown.size() - 1;
     refreshes++;
@@ -349,6 +363,10 @@
     end
 
     if (!armed || rst_core_n !== 1'b1) begin
+      if (!armed && model != null) model.loss.anchored = 0;
+      loss_release   = armed;
+      shifting_check = 0;
+      return_check   = 0;
       restart();
       active_mismatch = 0;
       swap_cycles  = 0;
@@ -364,6 +382,27 @@
       window   = scan_out[0] === 1'b1;
       commit   = scan_out[5] === 1'b1;
 
+      // stream loss: grid from the release, the count from flag 4, then each boundary
+      if (loss_release) begin
+        model.loss.anchor(core_rises - (core_rise_at > release_at ? 1 : 0),
+                          core_rise_at == release_at || core_rise_before == release_at);
+        loss_release = 0;
+      end
+      model.loss.sample(core_cycle, scan_out[4] === 1'b1, commit);
+      if (model.loss.tick_due(core_cycle)) begin
+        string why;
+        why = model.loss.tick();
+        if (why != "") fail(why);
+        boundary_ticks++;
+        shifting_check = core_cycle + 6;
+        return_check   = model.loss.grid_last + 7 * ROW_CYCLES + 60;
+      end
+      if (core_cycle == shifting_check && running && !model.loss.lost_seen(0))
+        fail("display kept shifting at a display refresh boundary where the stream is lost");
+      if (core_cycle == return_check && !running && dark_window < model.loss.grid_last - 10 &&
+          core_cycle - blank_seen > 400 && !model.loss.lost_seen(1))
+        fail("no correction window at row time 7 of a refresh with neither a blank nor a stream loss");
+
       // shifting
       if (rise) begin
         if (!running) start_display();
@@ -424,6 +463,7 @@
         if (core_cycle - commit_fall < 60)
           fail($sformatf("correction window opened %0d cycles after a commit", core_cycle - commit_fall));
         if (!running) begin
+          if (!model.loss.lost_seen(0)) fail("correction window opened during a stream loss");
           if (!dark_pending) dark_window_first = core_cycle;
           dark_window  = core_cycle;
           dark_pending = 1;
@@ -443,7 +483,7 @@
         if (window && window_cycles > 4) fail("configuration committed inside a correction window");
       end
       if (!running && dark_pending && core_cycle - dark_window > 3700) begin
-        if (!model.blank || core_cycle - unblank_seen > 4000)
+        if ((!model.blank || core_cycle - unblank_seen > 4000) && !model.loss.lost_seen(1))
           fail("correction window opened while blanked and the display did not start");
         dark_pending = 0;
       end
