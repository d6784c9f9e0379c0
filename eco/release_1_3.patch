diff -ruN a/rtl/sf_regs.sv b/rtl/sf_regs.sv
--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
@@ -78,6 +78,7 @@
   logic        inject_write;
   logic        log_status_write;
   logic        log_clear;
+  logic        clear_refused;
   logic        counter_clear;
   logic [31:0] read_value;
   logic        address_known;
@@ -169,6 +170,7 @@
       address_writable = 1'b1;
     end else if (request_address == AddressLogStatus) begin
       read_value[3:0] = log_count;
+      read_value[4] = clear_refused;
       read_value[31:16] = log_lost;
       address_writable = 1'b1;
     end else if (request_address[5:3] == AddressLog[5:3]) begin
@@ -301,7 +303,17 @@
   // a clear is a write of LOG_STATUS that acts only if it still matches, so an error logged after
   // software read the log is never wiped unread
   assign log_status_write = write_take && request_address == AddressLogStatus;
-  assign log_clear = log_status_write && request_data == {log_lost, 12'd0, log_count};
+  assign log_clear = log_status_write && request_data == {log_lost, 11'd0, clear_refused, log_count};
+
+  // clear_refused tells software whether its last write of LOG_STATUS was refused: a write that
+  // does not match sets it, one that empties the log clears it, and so does every reset
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_refused <= 1'b0;
+    end else if (log_status_write) begin
+      clear_refused <= !log_clear;
+    end
+  end
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff -ruN a/tb/kanpur_sf_tb.sv b/tb/kanpur_sf_tb.sv
--- a/tb/kanpur_sf_tb.sv
+++ b/tb/kanpur_sf_tb.sv
@@ -1006,8 +1006,9 @@
 
     // software clears with the value that it read
     reg_write(REG_LOG_STATUS, data);
-    registers.log_empty();
-    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: clear with the value read", where));
+    void'(registers.log_status_write(data));
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(),
+                    $sformatf("%s: clear with the value read", where));
   endtask
 
   task automatic clear_counters();
@@ -1709,15 +1710,16 @@
     spi_write(REG_PENDING, 32'hFFFF_FFFF, status);
     spi_write(REG_LOG0, 32'hFFFF_FFFF, status);
 
-    // a LOG_STATUS write of another value is taken and changes nothing
+    // a LOG_STATUS write of another value is taken and only sets clear_refused
     spi_write(REG_LOG_STATUS, 32'hFFFF_FFFF, status);
     if (status !== STATUS_OK)
       report($sformatf("LOG_STATUS write of a stale value: status %02h, expected %02h", status, STATUS_OK));
+    void'(registers.log_status_write(32'hFFFF_FFFF));
     expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
     expect_register(REG_STATUS, 32'h70F, 32'h003, "STATUS after a write");
     expect_register(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST after a write");
     expect_register(REG_PENDING, 32'h3F3F, 32'h0, "PENDING after a write");
-    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, "LOG_STATUS after a write");
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS after a write");
     expect_register(REG_LOG0, 32'hFFFF_FFFF, 32'h0, "LOG0 after a write");
 
     // control fields
@@ -2215,9 +2217,11 @@
   endtask
 
   task automatic clean_log();
-    if (registers.log_count() > 0) begin
-      reg_write(REG_LOG_STATUS, registers.log_status());
-      registers.log_empty();
+    logic [31:0] value;
+    value = registers.log_status();
+    if (value != 0) begin
+      reg_write(REG_LOG_STATUS, value);
+      void'(registers.log_status_write(value));
     end
   endtask
 
@@ -2259,6 +2263,7 @@
       registers.log_source = outcomes[which].log_source;
       registers.log_macro = outcomes[which].log_macro;
       registers.log_set = outcomes[which].log_set;
+      registers.clear_refused = outcomes[which].clear_refused;
     end
   endtask
 
@@ -2333,7 +2338,60 @@
     reg_write(REG_LOG_STATUS, value);
     if (!registers.log_status_write(value))
       report($sformatf("%s: LOG_STATUS %08h, expected %s", what, value, registers.show_log()));
-    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, what);
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), what);
+  endtask
+
+  // a clear refused by an address parity error after the read
+  task automatic refused_write(input string what);
+    logic [31:0] value;
+    register_model expected [$];
+    int which;
+    clean_log();
+    seed_log(1);
+    reg_read(REG_LOG_STATUS, value);
+    seed_log(1);
+    reg_write(REG_LOG_STATUS, value);
+    if (registers.log_status_write(value))
+      report($sformatf("%s: no error was logged between the read and the clear", what));
+    expected.push_back(registers.copy());
+    check_outcome(what, expected, which);
+    if (!registers.clear_refused)
+      report($sformatf("%s: clear_refused expected", what));
+  endtask
+
+  // a LOG_STATUS write of a given value, then the register and the log against the model
+  task automatic write_log_status(input string what, input logic [31:0] value);
+    register_model expected [$];
+    int which;
+    reg_write(REG_LOG_STATUS, value);
+    void'(registers.log_status_write(value));
+    expected.push_back(registers.copy());
+    check_outcome(what, expected, which);
+  endtask
+
+  // accesses that fail with the error status, and accepted ones to other registers
+  task automatic failed_accesses(input string what);
+    logic [31:0] data;
+    logic [7:0] status;
+    logic [6:0] read_only [$] = '{REG_ID, REG_STATUS, REG_BIST, REG_PENDING, REG_LOG0};
+    foreach (read_only[i]) begin
+      spi_write(read_only[i], registers.log_status() ^ 32'h10, status);
+      if (status !== STATUS_UNUSED)
+        report($sformatf("%s: write of read-only %02h: status %02h", what, read_only[i], status));
+    end
+    spi_write(7'h09, registers.log_status() ^ 32'h10, status);
+    if (status !== STATUS_UNUSED)
+      report($sformatf("%s: write of unused 09: status %02h", what, status));
+    spi_read(7'h0A, data, status);
+    if (status !== STATUS_UNUSED)
+      report($sformatf("%s: read of unused 0A: status %02h", what, status));
+    spi_write(7'h48, registers.log_status() ^ 32'h10, status);
+    if (status !== 8'h03)
+      report($sformatf("%s: write of 48: status %02h", what, status));
+    set_control(registers.control_read());
+    reg_write(REG_INJECT, 32'h0);
+    reg_read(REG_LOG0, data);
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), what);
   endtask
 
   // address parity errors back to back
@@ -2368,6 +2426,8 @@
     int which;
     int count;
     string outcome;
+    logic [7:0] status;
+    realtime released;
     bring_up();
 
     // an error of each kind after the read (no pin can plant a BIST failure)
@@ -2384,6 +2444,8 @@
     reg_read(REG_LOG_STATUS, value);
     seed_log(1);
     reg_write(REG_LOG_STATUS, value);
+    if (registers.log_status_write(value))
+      report("full log: no error was logged between the read and the clear");
     expected.delete();
     expected.push_back(registers.copy());
     check_outcome("full log, clear stale in the lost count", expected, which);
@@ -2396,15 +2458,31 @@
       report($sformatf("LOG_STATUS %08h after 65,542 errors", value));
     flood(1);
     reg_write(REG_LOG_STATUS, value);
+    if (registers.log_status_write(value))
+      report("saturation: no error was logged between the read and the clear");
     expected.delete();
     expected.push_back(registers.copy());
     check_outcome("clear stale as the lost count saturates", expected, which);
     reg_read(REG_LOG_STATUS, value);
+    if (value !== 32'hFFFF_0018)
+      report($sformatf("LOG_STATUS %08h after a refused clear of a saturated log", value));
     flood(1);
     reg_write(REG_LOG_STATUS, value);
     if (!registers.log_status_write(value))
       report($sformatf("LOG_STATUS %08h, expected a saturated log", value));
-    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, "a saturated log cleared with an error in between");
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(),
+                    "a saturated log cleared with an error in between");
+
+    // clear_refused read back, compared and kept by other accesses
+    refused_write("refused clear before a write-back");
+    clear_again("LOG_STATUS written back after a refused clear");
+    refused_write("refused clear before a write without bit 4");
+    write_log_status("written back without bit 4", registers.log_status() & ~32'h10);
+    clear_again("written back with bit 4");
+    write_log_status("a clear with bit 4 set while it reads 0", registers.log_status() | 32'h10);
+    failed_accesses("failed accesses with clear_refused set");
+    clear_again("cleared after failed accesses");
+    failed_accesses("failed accesses with clear_refused clear");
 
     // clears against an address parity error
     outcome = "";
@@ -2525,6 +2603,35 @@
     end
     sweep_done("CONTROL write with filter_set against a late response, offsets -1 to 2", outcome, count, 4);
     set_control(32'h0);
+
+    // clear_refused across a chip reset cut into a stale LOG_STATUS write
+    refused_write("refused clear before a chip reset");
+    fork
+      spi_frame(1, REG_LOG_STATUS, registers.log_status() ^ 32'h1, status, data);
+      begin
+        #(42 * 2 * spi_half);
+        disturb(DISTURB_CHIP);
+        rst_n = 0;
+      end
+    join
+    rst_n = 1;
+    released = $realtime;
+    mark_release(released);
+    #(5.0);
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS right after a chip reset");
+    wait_ready(released);
+
+    // clear_refused across a filter reset, with a stale LOG_STATUS write inside it
+    refused_write("refused clear before a filter reset");
+    spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
+    spi_write(REG_LOG_STATUS, 32'h1, status);
+    if (status !== STATUS_RESET)
+      report($sformatf("LOG_STATUS write in a filter reset: status %02h, expected %02h", status, STATUS_RESET));
+    spi_write(REG_TEST, 32'h0, status);
+    released = last_bit40;
+    mark_release(released);
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS right after a filter reset");
+    wait_ready(released);
     check_log("error log cases");
   endtask
 
diff -ruN a/tb/sf_reference.sv b/tb/sf_reference.sv
--- a/tb/sf_reference.sv
+++ b/tb/sf_reference.sv
@@ -434,6 +434,7 @@
     bit          scrub_enable;
     logic [3:0]  scrub_rate;
     logic [6:0]  irq_enable;
+    bit          clear_refused;
 
     // every error since the last clear in arrival order, of which the log keeps the first eight
     int          log_source [$];
@@ -449,6 +450,7 @@
       scrub_enable = 0;
       scrub_rate = '0;
       irq_enable = '0;
+      clear_refused = 0;
       log_empty();
     endfunction
 
@@ -459,6 +461,7 @@
       m.scrub_enable = scrub_enable;
       m.scrub_rate = scrub_rate;
       m.irq_enable = irq_enable;
+      m.clear_refused = clear_refused;
       m.log_source = log_source;
       m.log_macro = log_macro;
       m.log_set = log_set;
@@ -510,14 +513,18 @@
     endfunction
 
     function logic [31:0] log_status();
-      return {16'(log_lost()), 12'd0, 4'(log_count())};
+      return {16'(log_lost()), 11'd0, clear_refused, 4'(log_count())};
     endfunction
 
-    // a LOG_STATUS write empties the log only if it carries the register's value
+    // a LOG_STATUS write empties the log only if it carries the register's value, bit 4 included,
+    // and clear_refused keeps which of the two it was
     function bit log_status_write(logic [31:0] value);
-      if (value != log_status())
+      if (value != log_status()) begin
+        clear_refused = 1;
         return 0;
+      end
       log_empty();
+      clear_refused = 0;
       return 1;
     endfunction
 
@@ -530,7 +537,7 @@
 
     function string show_log();
       string text;
-      text = $sformatf("%0d entries, %0d lost:", log_count(), log_lost());
+      text = $sformatf("%0d entries, %0d lost, clear_refused %0d:", log_count(), log_lost(), clear_refused);
       for (int k = 0; k < log_count(); k++)
         text = {text, $sformatf(" %04h", log_entry(k))};
       return text;
