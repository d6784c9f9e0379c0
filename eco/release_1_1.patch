diff -ruN a/rtl/sf_regs.sv b/rtl/sf_regs.sv
--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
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
@@ -335,12 +343,14 @@
 
   // entries at or above log_count read as zero, so they need no reset
   for (genvar i = 0; i < LogDepth; i++) begin : gen_log
+    localparam bit First = i == 0;
     logic        entry_clock;
     logic [31:0] entry;
 
+    // a clear that meets an event writes the event into entry 0
     sf_clock_gate u_gate (
       .clock(clock),
-      .enable(log_event && log_count == 4'(i)),
+      .enable(log_event && (log_count == 4'(i) || (First && log_clear))),
       .test_enable(scan_mode),
       .gated_clock(entry_clock)
     );
diff -ruN a/tb/kanpur_sf_tb.sv b/tb/kanpur_sf_tb.sv
--- a/tb/kanpur_sf_tb.sv
+++ b/tb/kanpur_sf_tb.sv
@@ -70,6 +70,7 @@
 
   localparam logic [31:0] FILTER_ENABLE = 32'h1;
   localparam logic [31:0] SCRUB_ENABLE  = 32'h2;
+  localparam logic [31:0] FILTER_SET    = 32'h8;
   localparam logic [31:0] LOG_CLEAR     = 32'h1_0000;
   localparam logic [31:0] COUNTER_CLEAR = 32'h2_0000;
 
@@ -77,6 +78,8 @@
   localparam int DISTURB_FILTER = 2;
   localparam int DISTURB_BIST   = 3;
 
+  localparam realtime CORE_FIRST_EDGE = 1.3;
+
   localparam int PROFILE_WORKLOAD = 0;
   localparam int PROFILE_MIX      = 1;
 
@@ -84,6 +87,7 @@
 
   string   test_name;
   real     core_period;
+  bit      core_stopped;
   real     bus_period;
   real     bus_shift;
   int      seed;
@@ -141,15 +145,11 @@
   int      disturb_kind;
   int      filter_mode;
   bit      scrub_possible;
-  logic [31:0] control_value;
+  register_model registers;
   int      held_until [256];
   int      held_limit [256];
   int      castout_uncertain_until [4];
 
-  int      expected_source [$];
-  int      expected_macro [$];
-  int      expected_set [$];
-
   int      tally_tenures;
   int      tally_snoops [4];
   int      tally_retries;
@@ -211,12 +211,13 @@
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 7.5;
-    #(1.3);
+    #(CORE_FIRST_EDGE);
     forever begin
       core_clk = 1;
       #(core_period / 2.0);
       core_clk = 0;
       #(core_period / 2.0);
+      wait (!core_stopped);
     end
   end
 
@@ -404,9 +405,7 @@
   endfunction
 
   function automatic void expect_log(int source, int macro, int s);
-    expected_source.push_back(source);
-    expected_macro.push_back(macro);
-    expected_set.push_back(s);
+    registers.log_add(source, macro, s);
   endfunction
 
   function automatic int sets_maybe_held(logic [7:0] s, int cycle);
@@ -826,9 +825,9 @@
     disturb_kind = kind;
     filter_mode = 0;
     if (kind == DISTURB_BIST)
-      control_value[0] = 0;
+      registers.filter_enable = 0;
     else begin
-      control_value = '0;
+      registers.reset();
       scrub_possible = 0;
     end
   endfunction
@@ -908,9 +907,9 @@
     if (value & SCRUB_ENABLE)
       scrub_possible = 1;
     reg_write(REG_CONTROL, value);
-    control_value = value & 32'h7FF3;
+    registers.control_write(value);
     repeat (3) @(posedge bus_clk);
-    filter_mode = value[0];
+    filter_mode = registers.filter_enable;
   endtask
 
   // reset, clear and reopen
@@ -984,40 +983,36 @@
   task automatic check_log(input string where);
     logic [31:0] data;
     logic [31:0] entry;
-    int count;
-    int lost;
     bit used [$];
-    count = expected_source.size();
     reg_read(REG_LOG_STATUS, data);
-    lost = count > 8 ? count - 8 : 0;
-    if (lost > 16'hFFFF)
-      lost = 16'hFFFF;
-    if (data[3:0] != (count > 8 ? 8 : count) || data[31:16] != lost)
+    if (data !== registers.log_status())
       report($sformatf("%s: LOG_STATUS %08h, expected %0d entries and %0d lost", where, data,
-                       count > 8 ? 8 : count, lost));
-    foreach (expected_source[i])
+                       registers.log_count(), registers.log_lost()));
+    foreach (registers.log_source[i])
       used.push_back(0);
     for (int k = 0; k < 8 && k < data[3:0]; k++) begin
       bit found;
       reg_read(REG_LOG0 + 7'(k), entry);
       found = 0;
-      foreach (expected_source[i])
-        if (!found && !used[i] && entry[31:28] == expected_source[i] && entry[27:24] == expected_macro[i] &&
-            entry[23:16] == expected_set[i]) begin
+      foreach (registers.log_source[i])
+        if (!found && !used[i] && entry[31:28] == registers.log_source[i] &&
+            entry[27:24] == registers.log_macro[i] && entry[23:16] == registers.log_set[i]) begin
           used[i] = 1;
           found = 1;
         end
       if (!found)
         report($sformatf("%s: log entry %0d reads %08h, which no expected error explains", where, k, entry));
     end
-    reg_write(REG_CONTROL, control_value | LOG_CLEAR);
-    expected_source.delete();
-    expected_macro.delete();
-    expected_set.delete();
+
+    // software clears with the value that it read
+    reg_write(REG_LOG_STATUS, data);
+    registers.log_empty();
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: clear with the value read", where));
   endtask
 
   task automatic clear_counters();
-    reg_write(REG_CONTROL, control_value | COUNTER_CLEAR);
+    reg_write(REG_CONTROL, registers.control_read() | COUNTER_CLEAR);
+    registers.control_write(registers.control_read() | COUNTER_CLEAR);
     tally_tenures = 0;
     for (int p = 0; p < 4; p++)
       tally_snoops[p] = 0;
@@ -1120,7 +1115,7 @@
     traffic_load = 100;
     allow_faults = 0;
     write_rate = 10;
-    set_control(FILTER_ENABLE | SCRUB_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
     clear_counters();
     traffic_on = 1;
     repeat (100) @(posedge bus_clk);
@@ -1178,11 +1173,11 @@
     allow_faults = 1;
     write_rate = 15;
     traffic_on = 1;
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     repeat (1500) @(posedge bus_clk);
     set_control(32'h0);
     repeat (400) @(posedge bus_clk);
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     use_pools(3, 4, 90);
     repeat (800) @(posedge bus_clk);
     drain();
@@ -1203,7 +1198,7 @@
       recovery_carrier(1, 3, 8'h02, make(2, TT_READ, line_of(19'h0E00, 8'h02), 0));
       reg_read(REG_COUNTER0 + 7'h9, repairs);
       started = $realtime;
-      set_control(FILTER_ENABLE | SCRUB_ENABLE | 32'hF0);
+      set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE | 32'hF0);
       #(started + 850us - $realtime);
       reg_read(REG_COUNTER0 + 7'h9, data);
       if (data != repairs)
@@ -1212,7 +1207,7 @@
       reg_read(REG_COUNTER0 + 7'h9, data);
       if (data != repairs + 1)
         report("scrubber did not repair set 02 within three intervals at scrub_rate 15");
-      set_control(FILTER_ENABLE);
+      set_control(FILTER_ENABLE | FILTER_SET);
       directory.repair(8'h02, sources, macros);
       foreach (sources[i])
         expect_log(sources[i], macros[i], 8'h02);
@@ -1315,7 +1310,7 @@
     logic [31:0] data;
     logic [31:0] passes;
     bring_up();
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
 
     // the first pass also queues three entries behind the first table word after the reset
     for (int k = 0; k < 3; k++)
@@ -1512,14 +1507,14 @@
     // repair by the scrubber
     s = 8'hD6;
     run_tenure(make(0, TT_READ, line_of(19'hB00, s), 1), a);
-    set_control(FILTER_ENABLE | SCRUB_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
     reg_read(REG_COUNTER0 + 7'hA, passes);
     recovery_carrier(1, 24 + 7, s, make(2, TT_IFETCH, line_of(19'hB01, s), 0));
     repeat (600) @(posedge bus_clk);
     reg_read(REG_COUNTER0 + 7'hA, data);
     if (data < passes + 2)
       report($sformatf("scrub passes went from %0d to %0d in 12 us at scrub_rate 0", passes, data));
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     begin
       int sources [$];
       int macros [$];
@@ -1537,7 +1532,7 @@
 
   task automatic reset_cycle_end(input realtime released);
     wait_ready(released);
-    invalidate_and_enable(FILTER_ENABLE, 1);
+    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
     repeat (60 + $urandom_range(0, 60)) @(posedge bus_clk);
   endtask
 
@@ -1571,7 +1566,7 @@
     allow_faults = 0;
     write_rate = 10;
     traffic_on = 1;
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     repeat (150) @(posedge bus_clk);
 
     // chip resets across clock phases
@@ -1712,8 +1707,12 @@
     spi_write(REG_STATUS, 32'hFFFF_FFFF, status);
     spi_write(REG_BIST, 32'hFFFF_FFFF, status);
     spi_write(REG_PENDING, 32'hFFFF_FFFF, status);
-    spi_write(REG_LOG_STATUS, 32'hFFFF_FFFF, status);
     spi_write(REG_LOG0, 32'hFFFF_FFFF, status);
+
+    // a LOG_STATUS write of another value is taken and changes nothing
+    spi_write(REG_LOG_STATUS, 32'hFFFF_FFFF, status);
+    if (status !== STATUS_OK)
+      report($sformatf("LOG_STATUS write of a stale value: status %02h, expected %02h", status, STATUS_OK));
     expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
     expect_register(REG_STATUS, 32'h70F, 32'h003, "STATUS after a write");
     expect_register(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST after a write");
@@ -1751,7 +1750,7 @@
       expect_register(REG_COUNTER0 + 7'(k), 32'hFFFF_FFFF, 32'h1234_5600 + k, "counter write");
 
     // counters against the model
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     clear_counters();
     use_pools(6, 5, 40);
     traffic_profile = PROFILE_MIX;
@@ -1768,7 +1767,7 @@
     expect_register(REG_PENDING, 32'h3F3F, 32'h0, "PENDING after counter_clear");
 
     // log overflow and irq_n
-    set_control(FILTER_ENABLE | 32'h0000_0800);
+    set_control(FILTER_ENABLE | FILTER_SET | 32'h0000_0800);
     if (irq_n !== 1'b1)
       report("irq_n low with an empty log");
     for (int k = 0; k < 10; k++) begin
@@ -1783,8 +1782,8 @@
       report("irq_n is high while an enabled source is logged");
     check_log("parity errors");
     if (irq_n !== 1'b1)
-      report("irq_n stays low after log_clear");
-    set_control(FILTER_ENABLE);
+      report("irq_n stays low after the log was cleared");
+    set_control(FILTER_ENABLE | FILTER_SET);
     begin
       tenure_t t;
       t = make(5, TT_RWITM, line_of(19'h0C77, 8'h77), 0);
@@ -1837,7 +1836,7 @@
     allow_faults = 0;
     write_rate = 10;
     traffic_on = 1;
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     repeat (200) @(posedge bus_clk);
 
     // March C- aborted by clearing bist_run
@@ -1848,7 +1847,7 @@
     mark_release(released);
     wait_ready(released);
     expect_register(REG_BIST, 32'h1, 32'h0, "bist_done after an aborted March C-");
-    invalidate_and_enable(FILTER_ENABLE, 1);
+    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
     repeat (200) @(posedge bus_clk);
 
     reg_write(REG_INJECT, 32'h80F1_0203);
@@ -1874,7 +1873,7 @@
     wait_ready(released);
     expect_register(REG_INJECT, 32'h8000_0000, 32'h0, "INJECT disarmed by the clear after BIST");
     expect_register(REG_STATUS, 32'h00F, 32'h003, "STATUS after BIST");
-    invalidate_and_enable(FILTER_ENABLE, 1);
+    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
     repeat (600) @(posedge bus_clk);
     drain();
     check_log_clean("after BIST");
@@ -1891,7 +1890,7 @@
     allow_faults = 1;
     write_rate = 10;
     traffic_on = 1;
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
 
     // 20 steps of 0.125 ns cover the 2.5 ns after which the phases of the two clocks repeat
     for (int k = 0; k < 20; k++) begin
@@ -1920,7 +1919,7 @@
     realtime released;
     logic [7:0] status;
     bring_up();
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
 
     // fills of both caches
     s = 8'h40;
@@ -1950,14 +1949,14 @@
     expect_that(result[id[2]].snoop == 4'b0001 && !result[id[2]].modified_n, "A-s, B-t, A-s finds P0's fill");
     expect_that(result[id[4]].snoop == 4'b0001 && !result[id[4]].modified_n, "A-s, idle, A-s finds P0's fill");
     expect_that(result[id[6]].snoop == 4'b0001 && !result[id[6]].modified_n, "A-s, A-s finds P0's fill");
-    set_control(FILTER_ENABLE | SCRUB_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
     send(make(0, TT_READ, line_of(19'h1A3, 8'h2C), 0), id[0]);
     send_gap(1);
     send(make(1, TT_RWITM, line_of(19'h1A3, 8'h2C), 0), id[1]);
     send_gap(1);
     send(make(2, TT_RWITM, line_of(19'h1A3, 8'h2C), 0), id[2]);
     settle();
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     expect_that(result[id[1]].snoop == 4'b0001, "A-s, scrub, A-s finds P0's fill");
     expect_that(result[id[2]].snoop == 4'b0010, "P0's entry was killed and P1's written");
     for (int k = 0; k < 4; k++) begin
@@ -2007,7 +2006,7 @@
     run_tenure(make(0, TT_RWITM, line_of(19'h300, s), 0), a);
     run_tenure(make(0, TT_RWITM, line_of(19'h301, s), 1), a);
     system.invalidate_all();
-    set_control(FILTER_ENABLE);
+    set_control(FILTER_ENABLE | FILTER_SET);
     run_tenure(make(1, TT_READ, line_of(19'h300, s), 0), a);
     expect_that(a.snoop == 4'b0001, "a stale owned entry answers conservatively");
     run_tenure(make(0, TT_READ, line_of(19'h310, s), 0), a);
@@ -2140,10 +2139,400 @@
     expect_register(REG_STATUS, 32'h70F, 32'h007, "after the directed cases");
   endtask
 
+  // error log clear and filter enable
+  // A late response needs a core that answers after E7, which the specified clocks never give, so
+  // the bench stops core_clk while a tenure is in flight. The clock restarts on its own grid of
+  // edges, which keeps its phase to bus_clk, and every timed case puts E0 in a bus cycle of the
+  // same phase, so that a write and an event meet the same way in every pass.
+
+  function automatic realtime core_edge_after(input realtime moment);
+    return CORE_FIRST_EDGE + core_period * $ceil((moment - CORE_FIRST_EDGE) / core_period);
+  endfunction
+
+  function automatic tenure_t bad_parity(input tenure_t t);
+    t.parity = ~t.parity;
+    return t;
+  endfunction
+
+  // E0 at least 105 bus cycles ahead, room for the first 40 bits of a frame
+  function automatic int cycle_ahead();
+    int cycle;
+    cycle = bus_cycle + 105;
+    return cycle + (3 - cycle % 3) % 3;
+  endfunction
+
+  function automatic realtime edge_of(input int cycle);
+    return edge_time[bus_cycle % 64] + bus_period * (cycle - bus_cycle);
+  endfunction
+
+  // core_clk stops after edges rising edges past E0 and restarts after E7
+  task automatic stop_core(input realtime e0, input int edges);
+    #(core_edge_after(e0) + (edges - 0.5) * core_period - $realtime);
+    core_stopped = 1;
+    #(core_edge_after(e0 + 8 * bus_period) - $realtime);
+    core_stopped = 0;
+  endtask
+
+  task automatic late_tenure(input tenure_t t);
+    int id;
+    realtime e0;
+    e0 = edge_of(bus_cycle + 2);
+    @(posedge bus_clk);
+    send(t, id);
+    stop_core(e0, 1);
+    settle();
+    registers.late_response();
+  endtask
+
+  // a write whose bit 40 rises offset core cycles after a reference edge, less half a cycle: the
+  // first edge after E0, or the restart when edges is not negative
+  task automatic timed_write(input logic [6:0] address, input logic [31:0] data, input tenure_t t,
+                             input int edges, input int offset);
+    logic [7:0] status;
+    realtime e0;
+    realtime reference;
+    int cycle;
+    int id;
+    cycle = cycle_ahead();
+    e0 = edge_of(cycle);
+    reference = edges >= 0 ? core_edge_after(e0 + 8 * bus_period) : core_edge_after(e0);
+    fork
+      begin
+        #(reference + (offset - 0.5) * core_period - 79 * spi_half - $realtime);
+        spi_write(address, data, status);
+        if (status !== STATUS_OK)
+          report($sformatf("timed write of %08h to %02h: status %02h", data, address, status));
+      end
+      begin
+        while (bus_cycle < cycle - 1)
+          @(posedge bus_clk);
+        send(t, id);
+        if (edges >= 0)
+          stop_core(e0, edges);
+      end
+    join
+    settle();
+  endtask
+
+  task automatic clean_log();
+    if (registers.log_count() > 0) begin
+      reg_write(REG_LOG_STATUS, registers.log_status());
+      registers.log_empty();
+    end
+  endtask
+
+  task automatic seed_log(input int entries);
+    int id;
+    for (int k = 0; k < entries; k++) begin
+      send(bad_parity(make(4 + k % 4, TT_READ, line_of(19'h0E40 + 19'(k), 8'(8'hC4 + k)), 0)), id);
+      send_gap(1);
+    end
+    settle();
+  endtask
+
+  // LOG_STATUS and every entry against the outcomes, and the match becomes the model's log
+  task automatic check_outcome(input string what, input register_model outcomes [$], output int which);
+    logic [31:0] status;
+    logic [31:0] entry [8];
+    string list;
+    reg_read(REG_LOG_STATUS, status);
+    for (int k = 0; k < 8 && k < status[3:0]; k++)
+      reg_read(REG_LOG0 + 7'(k), entry[k]);
+    which = -1;
+    list = "";
+    foreach (outcomes[i]) begin
+      bit same;
+      same = status === outcomes[i].log_status();
+      for (int k = 0; same && k < outcomes[i].log_count(); k++)
+        same = entry[k][31:16] === outcomes[i].log_entry(k);
+      if (same && which < 0)
+        which = i;
+      list = {list, (i > 0) ? " or " : "", outcomes[i].show_log()};
+    end
+    if (which < 0) begin
+      string seen;
+      seen = $sformatf("LOG_STATUS %08h, entries", status);
+      for (int k = 0; k < 8 && k < status[3:0]; k++)
+        seen = {seen, $sformatf(" %08h", entry[k])};
+      report($sformatf("%s: %s, expected %s", what, seen, list));
+    end else begin
+      registers.log_source = outcomes[which].log_source;
+      registers.log_macro = outcomes[which].log_macro;
+      registers.log_set = outcomes[which].log_set;
+    end
+  endtask
+
+  // LOG_STATUS written with the value read against the errors of one tenure, which may be late
+  task automatic clear_meets(input string what, input tenure_t t, input int edges, input int offset,
+                             input bit late, output bit cleared);
+    logic [31:0] value;
+    register_model previous;
+    register_model outcomes [$];
+    log_event_t events [$];
+    log_event_t late_event;
+    int which;
+    reg_read(REG_LOG_STATUS, value);
+    if (value !== registers.log_status())
+      report($sformatf("%s: LOG_STATUS %08h before the clear, expected %s", what, value, registers.show_log()));
+    previous = registers.copy();
+    timed_write(REG_LOG_STATUS, value, t, edges, offset);
+    for (int i = previous.log_source.size(); i < registers.log_source.size(); i++)
+      events.push_back('{registers.log_source[i], registers.log_macro[i], registers.log_set[i]});
+    clear_outcomes(previous, value, events, outcomes);
+    if (late) begin
+      registers.late_response();
+      late_event = '{5, 0, 0};
+      outcomes.delete();
+      // the late entry goes in after the lookup's own error or, once its flag is free, before it
+      events.push_back(late_event);
+      clear_outcomes(previous, value, events, outcomes);
+      if (events.size() > 1) begin
+        events.pop_back();
+        events.push_front(late_event);
+        clear_outcomes(previous, value, events, outcomes);
+      end
+    end
+    check_outcome($sformatf("%s, offset %0d", what, offset), outcomes, which);
+    cleared = which >= 0 && outcomes[which].log_source.size() < previous.log_source.size() + events.size();
+  endtask
+
+  // an error between the read of LOG_STATUS and the clearing write
+  task automatic refused_clear(input string what, input int source, input logic [7:0] s);
+    logic [31:0] value;
+    register_model expected [$];
+    answer_t a;
+    int which;
+    case (source)
+      1: recovery_carrier(1, 4, s, make(0, TT_READ, line_of(19'h0F40, s), 0));
+      2: begin
+        run_tenure(make(1, TT_IFETCH, line_of(19'h0F41, s), 1), a);
+        recovery_carrier(8, 16, s, make(0, TT_READ, line_of(19'h0F42, s), 0));
+      end
+      3: recovery_carrier(0, 5, s, make(2, TT_READ, line_of(19'h0F43, s), 0), 1);
+      default: ;
+    endcase
+    reg_read(REG_LOG_STATUS, value);
+    if (value !== registers.log_status())
+      report($sformatf("%s: LOG_STATUS %08h before the clear, expected %s", what, value, registers.show_log()));
+    case (source)
+      4: run_tenure(bad_parity(make(5, TT_READ, line_of(19'h0F44, s), 0)), a);
+      5: late_tenure(make(6, TT_READ, line_of(19'h0F45, s), 0));
+      default: run_tenure(make(4, TT_READ, line_of(19'h0F46, s), 0), a);
+    endcase
+    reg_write(REG_LOG_STATUS, value);
+    if (registers.log_status_write(value))
+      report($sformatf("%s: no error was logged between the read and the clear", what));
+    expected.push_back(registers.copy());
+    check_outcome(what, expected, which);
+  endtask
+
+  // a clear that matches empties the log
+  task automatic clear_again(input string what);
+    logic [31:0] value;
+    reg_read(REG_LOG_STATUS, value);
+    reg_write(REG_LOG_STATUS, value);
+    if (!registers.log_status_write(value))
+      report($sformatf("%s: LOG_STATUS %08h, expected %s", what, value, registers.show_log()));
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, what);
+  endtask
+
+  // address parity errors back to back
+  task automatic flood(input int errors);
+    int id;
+    for (int k = 0; k < errors; k++) begin
+      send(bad_parity(make(4 + k % 4, TT_READ, line_of(19'h0D00 + 19'(k % 64), 8'(k)), 0)), id);
+      if (k % 4096 == 4095)
+        settle();
+    end
+    settle();
+  endtask
+
+  // a window that saw both outcomes holds the cycle of the event
+  function automatic void sweep_done(input string what, input string outcome, input int cleared, input int passes);
+    $display("%s:%s", what, outcome);
+    if (cleared == 0 || cleared == passes)
+      report($sformatf("%s: every pass gave the same outcome, so the window missed the event", what));
+  endfunction
+
+  task automatic expect_control(input string what);
+    expect_register(REG_CONTROL, 32'hFFFF_FFFF, registers.control_read(), what);
+    expect_register(REG_STATUS, 32'h4, {29'd0, registers.filter_enable, 2'd0}, what);
+  endtask
+
+  task automatic test_errorlog();
+    logic [31:0] value;
+    logic [31:0] data;
+    register_model expected [$];
+    answer_t a;
+    bit cleared;
+    int which;
+    int count;
+    string outcome;
+    bring_up();
+
+    // an error of each kind after the read (no pin can plant a BIST failure)
+    seed_log(2);
+    refused_clear("tag parity error after the read", 1, 8'h91);
+    refused_clear("backup parity error after the read", 2, 8'h92);
+    refused_clear("tag and backup parity error after the read", 3, 8'h93);
+    refused_clear("address parity error after the read", 4, 8'h94);
+    refused_clear("late response after the read", 5, 8'h95);
+    clear_again("read again and cleared");
+
+    // full log, lost count one behind
+    seed_log(11);
+    reg_read(REG_LOG_STATUS, value);
+    seed_log(1);
+    reg_write(REG_LOG_STATUS, value);
+    expected.delete();
+    expected.push_back(registers.copy());
+    check_outcome("full log, clear stale in the lost count", expected, which);
+    clear_again("full log cleared");
+
+    // lost count saturating between the read and the clear
+    flood(65542);
+    reg_read(REG_LOG_STATUS, value);
+    if (value !== 32'hFFFE_0008)
+      report($sformatf("LOG_STATUS %08h after 65,542 errors", value));
+    flood(1);
+    reg_write(REG_LOG_STATUS, value);
+    expected.delete();
+    expected.push_back(registers.copy());
+    check_outcome("clear stale as the lost count saturates", expected, which);
+    reg_read(REG_LOG_STATUS, value);
+    flood(1);
+    reg_write(REG_LOG_STATUS, value);
+    if (!registers.log_status_write(value))
+      report($sformatf("LOG_STATUS %08h, expected a saturated log", value));
+    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, "a saturated log cleared with an error in between");
+
+    // clears against an address parity error
+    outcome = "";
+    count = 0;
+    for (int offset = 1; offset <= 7; offset++) begin
+      clean_log();
+      seed_log(2);
+      clear_meets("clear against an address parity error", bad_parity(make(4, TT_READ, line_of(19'h0E50, 8'hD0), 0)),
+                  -1, offset, 0, cleared);
+      outcome = {outcome, cleared ? " cleared" : " refused"};
+      count += cleared;
+    end
+    sweep_done("clear against an address parity error, offsets 1 to 7", outcome, count, 7);
+
+    // clears against a tag parity error
+    outcome = "";
+    count = 0;
+    for (int offset = 2; offset <= 8; offset++) begin
+      logic [7:0] s;
+      s = 8'hA0 + 8'(offset);
+      recovery_carrier(1, 3, s, make(2, TT_READ, line_of(19'h0E60, s), 0));
+      clean_log();
+      seed_log(2);
+      clear_meets("clear against a tag parity error", make(4, TT_READ, line_of(19'h0E61, s), 0), -1, offset, 0, cleared);
+      outcome = {outcome, cleared ? " cleared" : " refused"};
+      count += cleared;
+    end
+    sweep_done("clear against a tag parity error, offsets 2 to 8", outcome, count, 7);
+
+    // clears against a late response
+    outcome = "";
+    count = 0;
+    for (int offset = -1; offset <= 3; offset++) begin
+      clean_log();
+      seed_log(2);
+      clear_meets("clear against a late response", make(6, TT_READ, line_of(19'h0E70, 8'hD1), 0), 1, offset, 1, cleared);
+      outcome = {outcome, cleared ? " cleared" : " refused"};
+      count += cleared;
+    end
+    sweep_done("clear against a late response, offsets -1 to 3", outcome, count, 5);
+
+    // a late response waiting while the lookup logs
+    outcome = "";
+    count = 0;
+    for (int edges = 1; edges <= 6; edges++) begin
+      clean_log();
+      seed_log(2);
+      clear_meets("clear against an address parity error with a late response waiting",
+                  bad_parity(make(5, TT_READ, line_of(19'h0E80, 8'hD2), 0)), edges, 1, 1, cleared);
+      outcome = {outcome, cleared ? " cleared" : " refused"};
+      count += cleared;
+    end
+    sweep_done("clear against an address parity error with a late response waiting, edges 1 to 6", outcome, count, 6);
+    outcome = "";
+    count = 0;
+    for (int edges = 2; edges <= 8; edges++) begin
+      logic [7:0] s;
+      s = 8'hB0 + 8'(edges);
+      recovery_carrier(1, 3, s, make(2, TT_READ, line_of(19'h0E90, s), 0));
+      clean_log();
+      seed_log(2);
+      clear_meets("clear against a tag parity error with a late response waiting",
+                  make(4, TT_READ, line_of(19'h0E91, s), 0), edges, 1, 1, cleared);
+      outcome = {outcome, cleared ? " cleared" : " refused"};
+      count += cleared;
+    end
+    sweep_done("clear against a tag parity error with a late response waiting, edges 2 to 8", outcome, count, 7);
+
+    // late response inside a read-modify-write of CONTROL
+    set_control(FILTER_ENABLE | FILTER_SET);
+    reg_read(REG_CONTROL, data);
+    filter_mode = 2;
+    late_tenure(make(6, TT_READ, line_of(19'h0EA0, 8'hD3), 0));
+    data = data | 32'h30;
+    reg_write(REG_CONTROL, data);
+    registers.control_write(data);
+    repeat (3) @(posedge bus_clk);
+    filter_mode = registers.filter_enable;
+    expect_control("late response between the read and the write of CONTROL");
+    run_tenure(make(5, TT_READ, line_of(19'h0EA1, 8'hD3), 0), a);
+    expect_that(a == ANSWER_UNFILTERED, "answers stay unfiltered after the read-modify-write");
+
+    // filter_set
+    set_control(FILTER_ENABLE | FILTER_SET);
+    expect_control("filter_set with bit 0 sets filter_enable, bit 3 reads 0");
+    run_tenure(make(5, TT_READ, line_of(19'h0EA2, 8'hD3), 0), a);
+    expect_that(a == ANSWER_NONE, "filtered answer after filter_set");
+    set_control(FILTER_ENABLE);
+    expect_control("bit 0 without filter_set keeps filter_enable set");
+    set_control(FILTER_SET);
+    expect_control("bit 0 written as 0 clears filter_enable");
+    set_control(FILTER_ENABLE);
+    expect_control("bit 0 without filter_set keeps filter_enable clear");
+
+    // log_clear is reserved
+    clean_log();
+    seed_log(2);
+    set_control(registers.control_read() | LOG_CLEAR);
+    expect_control("log_clear reads 0");
+    expected.delete();
+    expected.push_back(registers.copy());
+    check_outcome("CONTROL write with log_clear", expected, which);
+
+    // CONTROL write with filter_set against a late response
+    outcome = "";
+    count = 0;
+    for (int offset = -1; offset <= 2; offset++) begin
+      set_control(FILTER_ENABLE | FILTER_SET);
+      filter_mode = 2;
+      timed_write(REG_CONTROL, FILTER_ENABLE | FILTER_SET, make(6, TT_READ, line_of(19'h0EB0, 8'hD4), 0), 1, offset);
+      registers.late_response();
+      reg_read(REG_CONTROL, data);
+      registers.filter_enable = data[0];
+      filter_mode = data[0];
+      expect_control("CONTROL write with filter_set against a late response");
+      outcome = {outcome, data[0] ? " set" : " clear"};
+      count += data[0];
+    end
+    sweep_done("CONTROL write with filter_set against a late response, offsets -1 to 2", outcome, count, 4);
+    set_control(32'h0);
+    check_log("error log cases");
+  endtask
+
   // set every bench variable here, because gate runs fill the others with random values
   function automatic void clear_bench();
     error_count = 0;
     trace_dumped = 0;
+    core_stopped = 0;
     judging = 0;
     rise_seen = 0;
     rise_edge = 0;
@@ -2156,7 +2545,6 @@
     disturb_kind = 0;
     filter_mode = 0;
     scrub_possible = 0;
-    control_value = '0;
     last_bit40 = 0.0;
     scan_bit = 0;
     guard_at = 1.0e12;
@@ -2201,6 +2589,7 @@
     clear_bench();
     directory = new();
     system = new();
+    registers = new();
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name))
@@ -2215,6 +2604,7 @@
       "bist":      test_bist();
       "phases":    test_phases();
       "directed":  test_directed();
+      "errorlog":  test_errorlog();
       default:     report($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/sf_reference.sv b/tb/sf_reference.sv
--- a/tb/sf_reference.sv
+++ b/tb/sf_reference.sv
@@ -427,6 +427,141 @@
 
   endclass
 
+  // register block: CONTROL fields and the error log
+  class register_model;
+
+    bit          filter_enable;
+    bit          scrub_enable;
+    logic [3:0]  scrub_rate;
+    logic [6:0]  irq_enable;
+
+    // every error since the last clear in arrival order, of which the log keeps the first eight
+    int          log_source [$];
+    int          log_macro [$];
+    int          log_set [$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      filter_enable = 0;
+      scrub_enable = 0;
+      scrub_rate = '0;
+      irq_enable = '0;
+      log_empty();
+    endfunction
+
+    function register_model copy();
+      register_model m;
+      m = new();
+      m.filter_enable = filter_enable;
+      m.scrub_enable = scrub_enable;
+      m.scrub_rate = scrub_rate;
+      m.irq_enable = irq_enable;
+      m.log_source = log_source;
+      m.log_macro = log_macro;
+      m.log_set = log_set;
+      return m;
+    endfunction
+
+    // a written 1 sets filter_enable only together with filter_set
+    function void control_write(logic [31:0] value);
+      if (!value[0])
+        filter_enable = 0;
+      else if (value[3])
+        filter_enable = 1;
+      scrub_enable = value[1];
+      scrub_rate = value[7:4];
+      irq_enable = value[14:8];
+    endfunction
+
+    function logic [31:0] control_read();
+      return {17'd0, irq_enable, scrub_rate, 2'b00, scrub_enable, filter_enable};
+    endfunction
+
+    function void late_response();
+      filter_enable = 0;
+      log_add(5, 0, 0);
+    endfunction
+
+    function void log_empty();
+      log_source.delete();
+      log_macro.delete();
+      log_set.delete();
+    endfunction
+
+    function void log_add(int source, int macro, int s);
+      log_source.push_back(source);
+      log_macro.push_back(macro);
+      log_set.push_back(s);
+    endfunction
+
+    function int log_count();
+      return log_source.size() > 8 ? 8 : log_source.size();
+    endfunction
+
+    function int log_lost();
+      int lost;
+      lost = log_source.size() - 8;
+      if (lost < 0)
+        return 0;
+      return lost > 16'hFFFF ? 16'hFFFF : lost;
+    endfunction
+
+    function logic [31:0] log_status();
+      return {16'(log_lost()), 12'd0, 4'(log_count())};
+    endfunction
+
+    // a LOG_STATUS write empties the log only if it carries the register's value
+    function bit log_status_write(logic [31:0] value);
+      if (value != log_status())
+        return 0;
+      log_empty();
+      return 1;
+    endfunction
+
+    // source, macro and set of entry k, as the register shows them
+    function logic [15:0] log_entry(int k);
+      if (k >= log_count())
+        return '0;
+      return {4'(log_source[k]), 4'(log_macro[k]), 8'(log_set[k])};
+    endfunction
+
+    function string show_log();
+      string text;
+      text = $sformatf("%0d entries, %0d lost:", log_count(), log_lost());
+      for (int k = 0; k < log_count(); k++)
+        text = {text, $sformatf(" %04h", log_entry(k))};
+      return text;
+    endfunction
+
+  endclass
+
+  typedef struct {
+    int source;
+    int macro;
+    int s;
+  } log_event_t;
+
+  // outcomes of a LOG_STATUS write of value against a run of events, with the clear before any one
+  // of them or after all. An event of the clearing cycle enters the emptied log.
+  function automatic void clear_outcomes(register_model previous, logic [31:0] value, log_event_t events [$],
+                                         ref register_model outcomes [$]);
+    for (int k = 0; k <= events.size(); k++) begin
+      register_model m;
+      m = previous.copy();
+      for (int e = 0; e < events.size(); e++) begin
+        if (e == k)
+          void'(m.log_status_write(value));
+        m.log_add(events[e].source, events[e].macro, events[e].s);
+      end
+      if (k == events.size())
+        void'(m.log_status_write(value));
+      outcomes.push_back(m);
+    end
+  endfunction
+
   // caches, castout buffers and memory
   class system_model;
 
