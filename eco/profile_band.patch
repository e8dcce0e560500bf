diff -ruN a/rtl/band_ctrl.sv b/rtl/band_ctrl.sv
--- a/rtl/band_ctrl.sv	2026-12-22 06:53:48.685629641 +0000
+++ b/rtl/band_ctrl.sv	2026-12-22 06:53:48.686940247 +0000
@@ -1,4 +1,6 @@
-module band_ctrl (
+module band_ctrl #(
+  parameter int SEGMENTS = 16
+) (
   input  logic        clk,
   input  logic        core_rst_n,
   input  logic        cfg_req,
@@ -11,6 +13,7 @@
   input  logic        start_accepted,
   input  logic        frame_open,
   input  logic [12:0] stage_valid,
+  input  logic [8:0]  read_pair,
   input  logic        short_event,
   input  logic        long_event,
   input  logic        odd_event,
@@ -22,7 +25,7 @@
   output logic        loaded_clear,
   output logic        active_bank,
   output logic        start_bank,
-  output logic [11:0] live_ceiling,
+  output logic [1:0][11:0] lane_ceiling,
   output logic        gate_enable
 );
 
@@ -40,6 +43,8 @@
   logic write;
   logic select_ceiling;
   logic select_coef;
+  logic select_profile;
+  logic [5:0] profile_entry;
   logic commit_request;
   logic pending;
   logic pending_now;
@@ -52,6 +57,9 @@
   logic [4:0] status_clear;
   logic [4:0] status_set;
   logic [11:0] pending_ceiling;
+  logic [11:0] live_ceiling;
+  logic [11:0] pending_profile [SEGMENTS];
+  logic [11:0] live_profile [SEGMENTS];
   logic [31:0] read_value;
 
   // reset root and leaf
@@ -84,9 +92,11 @@
   assign write = request & request_we;
   assign select_ceiling = request_addr == ADDR_CEILING;
   assign select_coef = request_addr[11:10] == 2'b01;
+  assign select_profile = (request_addr[11:8] == 4'h1) && (request_addr[7:0] < 8'(SEGMENTS));
+  assign profile_entry = request_addr[5:0];
   assign commit_request = write & (request_addr == ADDR_COMMIT);
 
-  assign discard = write & pending & (select_ceiling | select_coef);
+  assign discard = write & pending & (select_ceiling | select_coef | select_profile);
   assign coef_write = write & ~pending & select_coef;
   assign coef_index = request_addr[9:0];
   assign coef_data = request_data;
@@ -121,6 +131,29 @@
     end
   end
 
+  // profile
+  // a ceiling write also sets every pending entry
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < SEGMENTS; entry++) begin
+      if (!reset_root_n) begin
+        pending_profile[entry] <= 12'hFFF;
+        live_profile[entry] <= 12'hFFF;
+      end else begin
+        if (write && !pending && (select_ceiling || (select_profile && int'(profile_entry) == entry)))
+          pending_profile[entry] <= request_data[11:0];
+        if (apply)
+          live_profile[entry] <= pending_profile[entry];
+      end
+    end
+  end
+
+  // lane 0 holds bin 2p and lane 1 bin 2p + 1, which can fall in the next segment
+  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
+    logic [15:0] scaled_bin;
+    assign scaled_bin = {read_pair, 1'(lane)} * 16'(SEGMENTS);
+    assign lane_ceiling[lane] = live_profile[scaled_bin[15:10]];
+  end
+
   // status
   assign status_clear = (write && request_addr == ADDR_BSTATUS) ? request_data[4:0] : 5'd0;
   assign status_set = {apply & ~loaded_full, discard, odd_event, long_event, short_event};
@@ -139,7 +172,7 @@
       ADDR_CEILING:      read_value = {20'd0, pending_ceiling};
       ADDR_CEILING_LIVE: read_value = {20'd0, live_ceiling};
       ADDR_LOADED:       read_value = {22'd0, loaded_count};
-      default:           read_value = '0;
+      default:           read_value = select_profile ? {20'd0, pending_profile[profile_entry]} : '0;
     endcase
   end
 
diff -ruN a/rtl/demb_band.sv b/rtl/demb_band.sv
--- a/rtl/demb_band.sv	2026-12-22 06:53:48.685816775 +0000
+++ b/rtl/demb_band.sv	2026-12-22 06:53:48.687270152 +0000
@@ -1,4 +1,6 @@
-module demb_band (
+module demb_band #(
+  parameter int SEGMENTS = 16
+) (
   input  logic        clk_core,
   input  logic        core_rst_n,
   input  logic [63:0] in_data,
@@ -41,9 +43,9 @@
   logic loaded_clear;
   logic table_busy;
   logic [9:0] loaded_count;
-  logic [11:0] live_ceiling;
-  logic [11:0] ceiling_e1;
-  logic [11:0] ceiling_e2;
+  logic [1:0][11:0] lane_ceiling;
+  logic [1:0][11:0] ceiling_e1;
+  logic [1:0][11:0] ceiling_e2;
   logic [63:0] coef_e2;
   logic [63:0] coef_e8;
   logic [12:1] valid_pipe;
@@ -55,7 +57,9 @@
   assign scan_out = '0;
 
   // control and root gate
-  band_ctrl u_ctrl (
+  band_ctrl #(
+    .SEGMENTS (SEGMENTS)
+  ) u_ctrl (
     .clk            (clk_core),
     .core_rst_n     (core_rst_n),
     .cfg_req        (cfg_req),
@@ -68,6 +72,7 @@
     .start_accepted (start_accepted),
     .frame_open     (frame_open),
     .stage_valid    (stage_valid),
+    .read_pair      (read_pair),
     .short_event    (short_event),
     .long_event     (long_event),
     .odd_event      (odd_event),
@@ -79,7 +84,7 @@
     .loaded_clear   (loaded_clear),
     .active_bank    (active_bank),
     .start_bank     (start_bank),
-    .live_ceiling   (live_ceiling),
+    .lane_ceiling   (lane_ceiling),
     .gate_enable    (gate_enable)
   );
 
@@ -144,10 +149,10 @@
 
   assign stage_valid = {valid_pipe, valid_e0};
 
-  // ceiling travels with the pair from e1
+  // each lane's ceiling travels with the pair from e1
   always_ff @(posedge clk_gated) begin
     if (valid_e0)
-      ceiling_e1 <= live_ceiling;
+      ceiling_e1 <= lane_ceiling;
   end
 
   always_ff @(posedge clk_gated) begin
@@ -170,7 +175,7 @@
     .clk        (clk_gated),
     .valid      (valid_pipe[7:2]),
     .coef_e2    (coef_e2),
-    .ceiling_e2 ({ceiling_e2, ceiling_e2}),
+    .ceiling_e2 (ceiling_e2),
     .coef_e8    (coef_e8)
   );
 
