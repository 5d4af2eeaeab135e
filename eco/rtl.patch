diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/cfg_regs.sv",
     "rtl/pix_map.sv",
     "rtl/frame_store.sv",
+    "rtl/stream_loss.sv",
     "rtl/scan_seq.sv",
     "rtl/corr_lane.sv",
     "rtl/gain_table.sv",
@@ -23,13 +24,33 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk_core", "period_ns": 9.615, "target_ns": 9.615},
-    {"port": "clk_rx", "period_ns": 16.0, "target_ns": 16.0},
-    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
+    {
+      "port": "clk_core",
+      "period_ns": 9.615,
+      "target_ns": 9.615
+    },
+    {
+      "port": "clk_rx",
+      "period_ns": 16.0,
+      "target_ns": 16.0
+    },
+    {
+      "port": "scan_clk",
+      "period_ns": 40.0,
+      "target_ns": 40.0
+    }
   ],
-  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
+  "reset": {
+    "port": "rst_core_n",
+    "active": "low",
+    "sync": false
+  },
   "more_resets": [
-    {"port": "rst_rx_n", "active": "low", "sync": false}
+    {
+      "port": "rst_rx_n",
+      "active": "low",
+      "sync": false
+    }
   ],
   "bench": {
     "top": "coquina_tb",
@@ -42,7 +63,9 @@
       "tb/latency_monitor.sv",
       "tb/coquina_tb.sv"
     ],
-    "inc": ["tb"],
+    "inc": [
+      "tb"
+    ],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -62,9 +85,23 @@
   },
   "spec": "doc/interface.rst",
   "model": "model/coquina_model_pkg.sv",
-  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
+  "macros": [
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
+    "RM_IHPSG13_1P_256x32_c2_bm_bist"
+  ],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
-  "goal": {"figure": "bench_row_write_cycles", "claimed": null},
-  "lineage": {"kind": "own", "documents": []}
+  "flow": {
+    "config": "flow/config.mk",
+    "sdc": [
+      "constraints/func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_row_write_cycles",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
 }
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -15,6 +15,8 @@
   output logic [24*23-1:0] gamma_table,
   output logic [6:0]       brightness,
   output logic             blank_request,
+  output logic             settings_load,
+  output logic [7:0]       settings_high,
 
   output logic             gain_request,
   output logic             gain_wr_en,
@@ -211,6 +213,10 @@
     assign gamma_table[entry*23 +: 23] = entry_data;
   end
 
+  // the stream-loss timeout, loaded by the sequencer with the brightness
+  assign settings_load = !packet_abort && (commit_type == SCAN);
+  assign settings_high = staging[0][15:8];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       brightness    <= 7'd64;
diff -ruN a/rtl/coquina_sfmt.sv b/rtl/coquina_sfmt.sv
--- a/rtl/coquina_sfmt.sv
+++ b/rtl/coquina_sfmt.sv
@@ -97,6 +97,8 @@
   logic         front_select;
   logic         back_damaged;
   logic         swap_pending;
+  logic         settings_load;
+  logic [7:0]   settings_high;
 
   // status flags
   logic                   window_busy;
@@ -210,6 +212,8 @@
     .gamma_table    (gamma_table),
     .brightness     (brightness),
     .blank_request  (blank_request),
+    .settings_load  (settings_load),
+    .settings_high  (settings_high),
     .gain_request   (cor_request_cfg),
     .gain_wr_en     (gain_wr_en),
     .gain_wr_addr   (gain_wr_addr),
@@ -283,6 +287,9 @@
     .scan_mode        (scan_mode),
     .period_last      (period_last),
     .blank_request    (blank_request),
+    .swap_pending     (swap_pending),
+    .settings_load    (settings_load),
+    .settings_high    (settings_high),
     .brightness       (brightness),
     .commit_ok        (commit_ok),
     .swap_ok          (swap_ok),
diff -ruN a/rtl/scan_seq.sv b/rtl/scan_seq.sv
--- a/rtl/scan_seq.sv
+++ b/rtl/scan_seq.sv
@@ -7,6 +7,9 @@
   input  logic                  scan_mode,
   input  logic                  period_last,
   input  logic                  blank_request,
+  input  logic                  swap_pending,
+  input  logic                  settings_load,
+  input  logic [7:0]            settings_high,
   input  logic [6:0]            brightness,
 
   output logic                  commit_ok,
@@ -199,15 +202,29 @@
     end
   end
 
+  // stream loss, which blanks as a display control blank does
+  logic blank_any;
+
+  stream_loss u_stream_loss (
+    .clk              (clk_root),
+    .rst_n            (rst_n),
+    .display_boundary (display_boundary),
+    .swap_pending     (swap_pending),
+    .settings_load    (settings_load),
+    .settings_high    (settings_high),
+    .blank_request    (blank_request),
+    .blank_any        (blank_any)
+  );
+
   // blank at the display refresh boundary, unblank at the correction refresh boundary
   always_comb begin
     correct_on_next = correct_on;
     shift_on_next = shift_on;
     if (display_boundary) begin
-      correct_on_next = correct_on & ~blank_request;
-      shift_on_next = correct_on & ~blank_request;
+      correct_on_next = correct_on & ~blank_any;
+      shift_on_next = correct_on & ~blank_any;
     end else if (correction_boundary) begin
-      correct_on_next = correct_on | ~blank_request;
+      correct_on_next = correct_on | ~blank_any;
     end
   end
 
diff -ruN a/rtl/stream_loss.sv b/rtl/stream_loss.sv
--- a/rtl/stream_loss.sv
+++ b/rtl/stream_loss.sv
@@ -0,0 +1,58 @@
+module stream_loss (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       display_boundary,
+  input  logic       swap_pending,
+  input  logic       settings_load,
+  input  logic [7:0] settings_high,
+  input  logic       blank_request,
+  output logic       blank_any
+);
+
+  logic [7:0] timeout;
+  logic [7:0] missed;
+  logic [7:0] missed_next;
+  logic       frame_seen;
+  logic       stream_lost;
+  logic       clear;
+  logic       lost_next;
+
+  // A settings packet loads the timeout with the brightness. Both take effect at the next display
+  // refresh boundary, where the sequencer reads them.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      timeout <= '0;
+    end else if (settings_load) begin
+      timeout <= settings_high;
+    end
+  end
+
+  // missed refreshes, cleared by a pending swap since the last boundary or in its cycle
+  assign clear = frame_seen | swap_pending;
+  assign missed_next = clear ? 8'd0 : ((missed == 8'd255) ? 8'd255 : missed + 8'd1);
+
+  // loss found and ended at display refresh boundaries, on the count and timeout after the boundary
+  always_comb begin
+    lost_next = stream_lost;
+    if (display_boundary) begin
+      lost_next = (timeout != 8'd0) && ((missed_next >= timeout) || (stream_lost && !clear));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      missed <= '0;
+      frame_seen <= 1'b0;
+      stream_lost <= 1'b0;
+    end else begin
+      if (display_boundary) begin
+        missed <= missed_next;
+      end
+      frame_seen <= clear && !display_boundary;
+      stream_lost <= lost_next;
+    end
+  end
+
+  assign blank_any = blank_request | lost_next;
+
+endmodule
