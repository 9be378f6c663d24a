Revision 2 of the testbench: CAP revision 2 and the START_IGNORED runs

--- a/tb/regen_sync_tb.sv
+++ b/tb/regen_sync_tb.sv
@@ -412,8 +412,8 @@
     logic [31:0] data;
     master.read(ADDR_CAP, data);
     lanes = data[7:0];
-    if (data[31:8] !== 24'h0001_04)
-      fail($sformatf("CAP reads 0x%08h, expected revision 1 and four fingers", data));
+    if (data[31:8] !== 24'h0002_04)
+      fail($sformatf("CAP reads 0x%08h, expected revision 2 and four fingers", data));
     if (lanes < 12 || lanes > 20 || lanes % 2 != 0)
       fail($sformatf("CAP gives %0d lanes", lanes));
     $display("FIGURE lanes %0d", lanes);
@@ -443,7 +443,7 @@
   // are compared.
   task automatic check_register_map(input string when);
     logic [31:0] data;
-    check_register({when, ": CAP"}, ADDR_CAP, {16'd1, 4'd0, 4'd4, 8'(lanes)});
+    check_register({when, ": CAP"}, ADDR_CAP, {16'd2, 4'd0, 4'd4, 8'(lanes)});
     check_register({when, ": CTRL"}, ADDR_CTRL, CTRL_RESET);
     check_register({when, ": STATUS"}, ADDR_STATUS, 32'd0);
     master.read(ADDR_PILOT_COARSE, data);
@@ -1016,7 +1016,7 @@
     check_register("unmapped 0x01C", 16'h01C, 32'd0);
     check_register("unmapped 0x0FC", 16'h0FC, 32'd0);
     check_register("unmapped 0xFFC", 16'hFFC, 32'd0);
-    check_register("CAP after a write", ADDR_CAP, {16'd1, 4'd0, 4'd4, 8'(lanes)});
+    check_register("CAP after a write", ADDR_CAP, {16'd2, 4'd0, 4'd4, 8'(lanes)});
     check_register("RX_CHIP after a write", ADDR_RX_CHIP, 32'd0);
 
     // The port takes address and data at the second edge after reg_req
@@ -1371,6 +1371,8 @@
     clear_flags(32'h22);
   endtask
 
+  `include "regen_sync_tb_revision2.svh"
+
   // test selection
   initial begin
     string abort_text;
@@ -1384,6 +1386,9 @@
       case_name = test_name;
     $display("BENCH test %s, clk_core %0.3f ns", test_name, core_period);
     case (test_name)
+      "start_ignored": begin
+        test_start_ignored();
+      end
       "resets": begin
         test_resets();
       end
--- /dev/null
+++ b/tb/regen_sync_tb_revision2.svh
@@ -0,0 +1,107 @@
+// Revision 2 runs of the top-level testbench: STATUS[6] START_IGNORED
+
+  localparam int STATUS_START_IGNORED = 6;
+  localparam logic [31:0] CTRL_FIELDS = 32'h0001_0F34;
+
+  // START in a dwell of the case's search sets START_IGNORED and changes
+  // nothing else. Only a 1 written to bit 6 or a core reset clears it, and
+  // it never raises sts_irq.
+  task automatic test_start_ignored();
+    int unsigned base;
+    logic [31:0] ctrl;
+    logic [31:0] dwell_status;
+    logic [31:0] status;
+    load_case(case_name);
+    power_up();
+    check_capability();
+    check_register("STATUS after power-up", ADDR_STATUS, 32'd0);
+
+    base = block_base(0);
+    ctrl = 32'(expected[base + 2]) | (32'd1 << CTRL_START);
+    stream_to(int'(expected[base]));
+    wait_rx_chip(int'(expected[base]));
+    start_search(0);
+    master.read(ADDR_STATUS, status);
+    expect_equal("START_IGNORED after START while idle", status[STATUS_START_IGNORED], 0);
+
+    fork
+      stream_to(last_word);
+      begin
+        // set in a dwell
+        wait_state(4'd2, "START in a dwell");
+        master.read(ADDR_STATUS, dwell_status);
+        master.write(ADDR_CTRL, ctrl);
+        master.read(ADDR_STATUS, status);
+        expect_equal("STATUS after START in a dwell", status, dwell_status | (32'd1 << STATUS_START_IGNORED));
+        check_register("CTRL after START in a dwell", ADDR_CTRL, ctrl & CTRL_FIELDS);
+
+        // A 0, and a 1 on every other bit, leave it. sts_irq ignores it,
+        // also after the writes, which update the status outputs.
+        master.write(ADDR_CTRL, (ctrl & CTRL_FIELDS) | (32'd1 << CTRL_IRQ_EN));
+        master.write(ADDR_STATUS, 32'd0);
+        master.read(ADDR_STATUS, status);
+        expect_equal("START_IGNORED after writing 0 to STATUS", status[STATUS_START_IGNORED], 1);
+        master.write(ADDR_STATUS, ~(32'd1 << STATUS_START_IGNORED));
+        master.read(ADDR_STATUS, status);
+        expect_equal("START_IGNORED after writing 1 to the other bits", status[STATUS_START_IGNORED], 1);
+        expect_equal("sts_irq with IRQ_EN high and START_IGNORED alone", sts_irq, 0);
+        master.write(ADDR_CTRL, ctrl & CTRL_FIELDS);
+
+        // W1C, then set again for the rest of the search
+        master.write(ADDR_STATUS, 32'd1 << STATUS_START_IGNORED);
+        check_register("STATUS after clearing START_IGNORED", ADDR_STATUS, dwell_status);
+        master.write(ADDR_CTRL, ctrl);
+        master.read(ADDR_STATUS, status);
+        expect_equal("STATUS after a second START in a dwell", status, dwell_status | (32'd1 << STATUS_START_IGNORED));
+      end
+    join
+
+    // The search ends with the case's result and the flag still set.
+    wait_status(STATUS_DONE, 1'b1, 400);
+    check_search(0);
+    check_register("STATUS after the search", ADDR_STATUS, 32'h0000_0042);
+    master.write(ADDR_STATUS, 32'd1 << STATUS_DONE);
+    check_register("STATUS after clearing DONE", ADDR_STATUS, 32'h0000_0040);
+    master.write(ADDR_STATUS, 32'd1 << STATUS_START_IGNORED);
+    check_register("STATUS after clearing START_IGNORED", ADDR_STATUS, 32'd0);
+
+    // With no more chips the next search waits, and START there is ignored.
+    master.write(ADDR_CTRL, ctrl);
+    check_register("STATUS after START while idle", ADDR_STATUS, 32'h0000_0101);
+    master.write(ADDR_CTRL, ctrl);
+    check_register("STATUS after START while waiting", ADDR_STATUS, 32'h0000_0141);
+
+    // Of the three resets only the core's clears it.
+    pulse_reset(DOMAIN_REG);
+    settle();
+    check_register("STATUS after rst_reg_n", ADDR_STATUS, 32'h0000_0141);
+    pulse_reset(DOMAIN_SMP);
+    settle();
+    check_register("STATUS after rst_smp_n", ADDR_STATUS, 32'h0000_0062);
+    pulse_reset(DOMAIN_CORE);
+    settle();
+    check_register("STATUS after rst_core_n", ADDR_STATUS, 32'd0);
+    expect_equal("sts_irq after rst_core_n", sts_irq, 0);
+  endtask
+
+  // START in LOAD, beside a whole acquisition
+  // sts_msg_good rises one edge into LOAD, and the loader's jump alone takes
+  // 42 cycles, so a START written at once reaches the core in LOAD. The run's
+  // own checks then show that the acquisition went on unchanged, and its
+  // sts_irq checks run with START_IGNORED set.
+  initial begin
+    logic [31:0] status;
+    if ($test$plusargs("start_in_load")) begin
+      @(posedge rst_core_n);
+      @(posedge sts_msg_good);
+      if (reg_req !== 1'b0 || reg_ack !== 1'b0)
+        fail("START in LOAD: the register port is not idle at the load");
+      master.write(ADDR_CTRL, 32'(expected[block_base(searches - 1) + 2]) | (32'd1 << CTRL_START));
+      master.read(ADDR_STATUS, status);
+      expect_equal("START_IGNORED after START in LOAD", status[STATUS_START_IGNORED], 1);
+      expect_equal("MSG_GOOD after START in LOAD", status[STATUS_MSG_GOOD], 1);
+      if (status[11:8] != 4'd5 && status[11:8] != 4'd0)
+        fail($sformatf("START in LOAD: STATUS.STATE reads %0d", status[11:8]));
+      $display("BENCH START in LOAD, STATUS 0x%08h after it", status);
+    end
+  end
