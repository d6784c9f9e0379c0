diff -ruN a/rtl/sf_regs.sv b/rtl/sf_regs.sv
--- a/rtl/sf_regs.sv	2026-12-23 22:12:15.715782100 +0000
+++ b/rtl/sf_regs.sv	2026-12-23 22:12:24.313830179 +0000
@@ -76,6 +76,7 @@
   logic        write_take;
   logic        control_write;
   logic        inject_write;
+  logic        log_status_write;
   logic        log_clear;
   logic        counter_clear;
   logic [31:0] read_value;
@@ -169,6 +170,7 @@
     end else if (request_address == AddressLogStatus) begin
       read_value[3:0] = log_count;
       read_value[31:16] = log_lost;
+      address_writable = 1'b1;
     end else if (request_address[5:3] == AddressLog[5:3]) begin
       if (4'(request_address[2:0]) < log_count) begin
         read_value = log_entry[request_address[2:0]];
@@ -202,7 +204,6 @@
 
   assign control_write = write_take && request_address == AddressControl;
   assign inject_write = write_take && request_address == AddressInject;
-  assign log_clear = control_write && request_data[16];
   assign counter_clear = control_write && request_data[17];
 
   always_ff @(posedge clock or negedge reset_n) begin
@@ -210,8 +211,10 @@
       filter_enable <= 1'b0;
     end else if (late_response || bist_start) begin
       filter_enable <= 1'b0;
-    end else if (control_write) begin
-      filter_enable <= request_data[0];
+    end else if (control_write && !request_data[0]) begin
+      filter_enable <= 1'b0;
+    end else if (control_write && request_data[3]) begin
+      filter_enable <= 1'b1;
     end
   end
 
@@ -295,13 +298,18 @@
   // late responses and BIST failures wait in a flag while the lookup logs, so no error of a busy
   // cycle is lost
 
+  // a clear is a write of LOG_STATUS that acts only if it still matches, so an error logged after
+  // software read the log is never wiped unread
+  assign log_status_write = write_take && request_address == AddressLogStatus;
+  assign log_clear = log_status_write && request_data == {log_lost, 12'd0, log_count};
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       late_pending <= 1'b0;
       bist_pending <= 1'b0;
     end else begin
-      late_pending <= !log_clear && (late_response || (late_pending && log_valid));
-      bist_pending <= !log_clear && (bist_failure || (bist_pending && (log_valid || late_pending)));
+      late_pending <= late_response || (late_pending && log_valid);
+      bist_pending <= bist_failure || (bist_pending && (log_valid || late_pending));
     end
   end
 
@@ -315,14 +323,14 @@
     end
   end
 
-  assign log_event = !log_clear && (log_valid || late_pending || bist_pending);
+  assign log_event = log_valid || late_pending || bist_pending;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       log_count <= '0;
       log_lost <= '0;
     end else if (log_clear) begin
-      log_count <= '0;
+      log_count <= {3'd0, log_event};
       log_lost <= '0;
     end else if (log_event) begin
       if (log_count != 4'(LogDepth)) begin
@@ -340,7 +348,7 @@
 
     sf_clock_gate u_gate (
       .clock(clock),
-      .enable(log_event && log_count == 4'(i)),
+      .enable(log_event && (log_count == 4'(i) || (i == 0 && log_clear))),
       .test_enable(scan_mode),
       .gated_clock(entry_clock)
     );
