diff --git a/tb/painter_psa_tb.sv b/tb/painter_psa_tb.sv
index ffd2c00..b4908e5 100644
--- a/tb/painter_psa_tb.sv
+++ b/tb/painter_psa_tb.sv
@@ -126,7 +126,7 @@ module painter_psa_tb;
 
   function automatic logic [31:0] register_default(logic [7:0] address);
     case (address)
-      8'h00:   return 32'h5053_4131;
+      8'h00:   return 32'h5053_4132;
       8'h01:   return 32'h0048_2810;
       8'h02:   return 32'h0000_1111;
       8'h03:   return 32'h3F3F_3F3F;
@@ -825,15 +825,32 @@ module painter_psa_tb;
     end
   endtask
 
+  // EVENTS write: bits 3:0 pick the counters to clear, and 0 picks all four
+  function automatic logic [31:0] events_after_write(logic [31:0] counts, logic [31:0] data);
+    logic [3:0] select;
+    select = (data[3:0] == 4'd0) ? 4'hF : data[3:0];
+    for (int k = 0; k < 4; k++)
+      if (select[k]) counts[8*k +: 8] = 8'd0;
+    return counts;
+  endfunction
+
+  function automatic logic [31:0] events_clear_all();
+    logic [31:0] data;
+    data = $urandom;
+    data[3:0] = data[4] ? 4'hF : 4'h0;
+    return data;
+  endfunction
+
   // EVENTS as the first access after a reset, with the request pending when the reset ends
-  task automatic events_after_cfg_reset(bit write, logic [31:0] expected, string what);
+  task automatic events_after_cfg_reset(bit write, logic [31:0] write_data, logic [31:0] expected,
+                                        string what);
     logic [31:0] data;
     longint      ack_time;
     int          outcome;
     @(negedge core_clk);
     pulse_cfg_reset();
     wait_until(cfg_request_time(now_ps()));
-    host_raise(write, 8'h13, $urandom);
+    host_raise(write, 8'h13, write_data);
     host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
     if (outcome != 1) fail({what, ": no reg_ack"});
     else if (ack_time > cfg_rise_time + 12 * CfgPeriodPs)
@@ -874,6 +891,8 @@ module painter_psa_tb;
   task automatic events_reset_trial(int kind, int offset, inout logic [31:0] counts);
     string       what;
     logic [31:0] data;
+    logic [31:0] write_data;
+    logic [31:0] cleared;
     logic [31:0] read_value;
     longint      ack_time;
     longint      request_time;
@@ -896,7 +915,9 @@ module painter_psa_tb;
       join_none
       repeat (-offset) @(negedge cfg_clk);
     end
-    host_raise(1'b1, 8'h13, $urandom);
+    write_data = $urandom;
+    cleared    = events_after_write(counts, write_data);
+    host_raise(1'b1, 8'h13, write_data);
     request_time = now_ps();
 
     fork
@@ -944,19 +965,20 @@ module painter_psa_tb;
     end
     ack_log.delete();
 
-    // the core reset clears the counts, and so does a write that was served; a write lost to
-    // the cfg reset may have been served or not
+    // the core reset clears the counts, and a write that was served clears those it selects; a
+    // write lost to the cfg reset may have been served or not
     check_read_value(8'h13, what, read_value);
-    if (kind != 1 || outcome == 1) ok = (read_value === 32'h0);
-    else ok = (read_value === 32'h0 || read_value === counts);
+    if (kind != 1) ok = (read_value === 32'h0);
+    else if (outcome == 1) ok = (read_value === cleared);
+    else ok = (read_value === cleared || read_value === counts);
     if (!ok)
-      fail($sformatf("%s: EVENTS reads %08h, expected 0%s", what, read_value,
+      fail($sformatf("%s: EVENTS reads %08h, expected %08h%s", what, read_value, kind != 1 ? 32'h0 : cleared,
                      (kind == 1 && outcome != 1) ? $sformatf(" or %08h", counts) : ""));
 
     events_trials++;
     if (outcome == 2) events_lost++;
     if (counts != 0 && read_value === counts) events_kept++;
-    else if (counts != 0 && read_value === 32'h0) events_cleared++;
+    else if (counts != 0) events_cleared++;
     counts = read_value;
 
     // a stale repeat of the lost write would clear the counts later
@@ -968,6 +990,7 @@ module painter_psa_tb;
     logic [31:0] status;
     logic [31:0] counts;
     logic [31:0] unused;
+    logic [31:0] write_data;
     longint      ack_time;
     longint      request_time;
     int          core_cycles;
@@ -978,17 +1001,19 @@ module painter_psa_tb;
     traffic_off = 1'b1;
 
     // the cfg reset leaves the counts alone
-    events_after_cfg_reset(1'b0, events_final, "EVENTS read after cfg reset");
+    events_after_cfg_reset(1'b0, $urandom, events_final, "EVENTS read after cfg reset");
     check_read(8'h13, events_final, "second EVENTS read after cfg reset");
-    events_after_cfg_reset(1'b1, 32'h0, "EVENTS write after cfg reset");
-    check_read(8'h13, 32'h0, "EVENTS after its write following a cfg reset");
+    write_data = $urandom;
+    events_after_cfg_reset(1'b1, write_data, 32'h0, "EVENTS write after cfg reset");
+    check_read(8'h13, events_after_write(events_final, write_data), "EVENTS after its write following a cfg reset");
 
     // transfer time of an undisturbed EVENTS write
     repeat (6) @(negedge cfg_clk);
     request_time = now_ps() + CfgPeriodPs;
-    host_access(1'b1, 8'h13, $urandom, unused, ack_time, "undisturbed EVENTS write");
+    host_access(1'b1, 8'h13, events_clear_all(), unused, ack_time, "undisturbed EVENTS write");
     core_cycles = int'((ack_time - request_time + core_period_ps - 1) / core_period_ps);
     cfg_cycles  = int'((ack_time - request_time) / CfgPeriodPs);
+    check_read(8'h13, 32'h0, "EVENTS after the undisturbed write");
 
     // block lock falls to a restart without traffic
     host_access(1'b0, 8'h10, $urandom, status, ack_time, "STATUS before the restart");
