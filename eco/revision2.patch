Revision 2 of the register map: CAP revision 2 and STATUS[6] START_IGNORED

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -99,7 +99,7 @@
   localparam logic [13:0] ADDR_FRAMES       = 14'h019;
   localparam logic [13:0] ADDR_CRC_ERRORS   = 14'h01A;
 
-  localparam logic [15:0] REVISION = 16'd1;
+  localparam logic [15:0] REVISION = 16'd2;
 
   logic        req_sync;
   logic        access;
@@ -124,6 +124,8 @@
   logic        access_clk;
   logic        status_clk;
   logic [15:0] revision;
+  logic        start_ignored;
+  logic        clear_start_ignored;
 
   // revision field, one tie pair a bit
   for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_rev
@@ -297,6 +299,20 @@
     end
   end
 
+  // START ignored while busy, on the ungated clock
+  // acq_ctrl takes START from start_cmd, a cycle after the write, so the flag
+  // is set from start_cmd too: a START written in the last cycle of an
+  // acquisition starts the next one and leaves the flag clear.
+  assign clear_start_ignored = write && held_addr == ADDR_STATUS && held_wdata[6];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_ignored <= 1'b0;
+    end else begin
+      start_ignored <= (start_cmd & busy) | (start_ignored & ~clear_start_ignored);
+    end
+  end
+
   always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
       good <= 1'b0;
@@ -332,7 +348,7 @@
     case (held_addr)
       ADDR_CAP:          read_value = {revision, 4'd0, 4'd4, 8'(LANES)};
       ADDR_CTRL:         read_value = {15'd0, irq_enable, 4'd0, dwells, 2'd0, coh_len, 1'b0, search_only, 2'd0};
-      ADDR_STATUS:       read_value = {20'd0, state, 2'd0, smp_aborted, crc_fail, loaded, good, done, busy};
+      ADDR_STATUS:       read_value = {20'd0, state, 1'b0, start_ignored, smp_aborted, crc_fail, loaded, good, done, busy};
       ADDR_PILOT_COARSE: read_value = {17'd0, pilot_coarse};
       ADDR_THRESH:       read_value = {24'd0, thresh};
       ADDR_SOFT_SHIFT:   read_value = {28'd0, soft_shift};
