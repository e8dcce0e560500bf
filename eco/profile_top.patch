diff -ruN a/rtl/demb_regs.sv b/rtl/demb_regs.sv
--- a/rtl/demb_regs.sv	2026-12-22 06:57:50.135331840 +0000
+++ b/rtl/demb_regs.sv	2026-12-22 06:57:50.335719260 +0000
@@ -20,13 +20,15 @@
   input  logic [127:0] cfg_rdata
 );
 
+  localparam int SEGMENTS = 16;
   localparam logic [31:0] IDENTITY = 32'h44454D42;
-  localparam logic [31:0] REVISION = 32'h0000_0000;
+  localparam logic [31:0] REVISION = {16'd0, 8'(SEGMENTS), 7'd0, 1'b1};
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_REVISION = 16'h0001;
   localparam logic [15:0] ADDR_COMMIT = 16'h0002;
   localparam logic [15:0] ADDR_STATUS = 16'h0003;
   localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
+  localparam logic [7:0] PAGE_PROFILE = 8'h01;
   localparam logic [11:0] BAND_COMMIT = 12'h00F;
 
   logic request_seen;
@@ -47,6 +49,8 @@
   logic [31:0] access_wdata;
   logic [3:0] band_select;
   logic commit;
+  logic profile_all;
+  logic broadcast;
   logic forward;
   logic [3:0] band_request;
   logic [31:0] register_value;
@@ -137,10 +141,14 @@
   end
 
   assign commit = access_we & (access_addr == ADDR_COMMIT) & access_wdata[0];
+  assign profile_all = access_we & (access_addr[15:8] == PAGE_PROFILE) & (access_addr[7:0] < 8'(SEGMENTS));
+  assign broadcast = commit | profile_all;
   assign forward = (|band_select) & ~(access_we & (access_addr[11:0] == BAND_COMMIT));
-  assign band_request = commit ? 4'b1111 : (forward ? band_select : 4'b0000);
+  assign band_request = broadcast ? 4'b1111 : (forward ? band_select : 4'b0000);
 
   // band bus
+  // PROFILE_ALL[j] at 0x0100 + j already carries band address 0x100 + j in
+  // its low twelve bits
   always_ff @(posedge clk_core) begin
     if (captured)
       cfg_addr <= commit ? BAND_COMMIT : access_addr[11:0];
