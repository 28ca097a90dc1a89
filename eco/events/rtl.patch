diff --git a/design.json b/design.json
index 7c2b0e0..da83513 100644
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/psa_sram_score.sv",
     "rtl/psa_sram_ring.sv",
     "rtl/psa_reg_if.sv",
+    "rtl/psa_events.sv",
     "rtl/psa_regs.sv",
     "rtl/psa_ingress.sv",
     "rtl/psa_frame_sync.sv",
diff --git a/rtl/painter_psa.sv b/rtl/painter_psa.sv
index 4695010..92090fb 100644
--- a/rtl/painter_psa.sv
+++ b/rtl/painter_psa.sv
@@ -84,6 +84,7 @@ module painter_psa #(
   logic                            resolved_x;
   logic                            resolved_y;
   logic                            block_lock;
+  logic                            block_lock_q;
   logic                            releasing;
   logic [4:0]                      best_candidate;
   logic [8:0]                      fill_count;
@@ -124,6 +125,7 @@ module painter_psa #(
     .resolved_x(resolved_x),
     .resolved_y(resolved_y),
     .block_lock(block_lock),
+    .block_lock_q(block_lock_q),
     .releasing(releasing),
     .best_candidate(best_candidate),
     .fill_count(fill_count),
@@ -291,7 +293,8 @@ module painter_psa #(
     .sym_out_valid(sym_out_valid),
     .sym_out_start(sym_out_start),
     .sym_out_data(sym_out_data),
-    .releasing(releasing)
+    .releasing(releasing),
+    .lock_q(block_lock_q)
   );
 
   // scan_in is wired to the chains at scan insertion
diff --git a/rtl/psa_events.sv b/rtl/psa_events.sv
new file mode 100644
index 0000000..38b3a14
--- /dev/null
+++ b/rtl/psa_events.sv
@@ -0,0 +1,56 @@
+module psa_events (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
+  input  logic        clear,
+  input  logic [3:0]  flags,
+  input  logic        block_lock_q,
+  output logic [31:0] events_word
+);
+
+  // falling edges
+  // block_lock is delayed by the formatter's own lock register, which a copy
+  // here would duplicate.
+  logic [3:0] flags_q;
+  logic [2:0] delayed_q;
+  logic [3:0] fall;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      delayed_q <= '0;
+    end else begin
+      delayed_q <= {flags[3:2], flags[0]};
+    end
+  end
+
+  assign flags_q = {delayed_q[2:1], block_lock_q, delayed_q[0]};
+  assign fall = flags_q & ~flags;
+
+  // counters
+  // A clear and a fall in the same cycle leave a count of 1, so that no fall
+  // is lost to a clear.
+  logic            count_clk;
+  logic [3:0][7:0] count_q;
+
+  psa_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(rst | clear | (|fall)),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    for (int flag = 0; flag < 4; flag++) begin
+      if (rst) begin
+        count_q[flag] <= 8'd0;
+      end else if (clear) begin
+        count_q[flag] <= {7'd0, fall[flag]};
+      end else if (fall[flag] && count_q[flag] != 8'hff) begin
+        count_q[flag] <= count_q[flag] + 8'd1;
+      end
+    end
+  end
+
+  assign events_word = count_q;
+
+endmodule
diff --git a/rtl/psa_formatter.sv b/rtl/psa_formatter.sv
index 8adf69c..0e0d974 100644
--- a/rtl/psa_formatter.sv
+++ b/rtl/psa_formatter.sv
@@ -12,7 +12,8 @@ module psa_formatter #(
   output logic         sym_out_valid,
   output logic [31:0]  sym_out_start,
   output logic [255:0] sym_out_data,
-  output logic         releasing
+  output logic         releasing,
+  output logic         lock_q
 );
 
   // b* = 4 (p + 1) + k* - CANDIDATES / 2, modulo 256
@@ -25,7 +26,6 @@ module psa_formatter #(
   end
 
   // lock and block start near the south row
-  logic       lock_q;
   logic [7:0] start_point_q;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/psa_regs.sv b/rtl/psa_regs.sv
index 1d985b8..bd6176b 100644
--- a/rtl/psa_regs.sv
+++ b/rtl/psa_regs.sv
@@ -29,6 +29,7 @@ module psa_regs #(
   input  logic                            resolved_x,
   input  logic                            resolved_y,
   input  logic                            block_lock,
+  input  logic                            block_lock_q,
   input  logic                            releasing,
   input  logic [4:0]                      best_candidate,
   input  logic [8:0]                      fill_count,
@@ -49,6 +50,7 @@ module psa_regs #(
   localparam logic [7:0] ADDRESS_STATUS = 8'h10;
   localparam logic [7:0] ADDRESS_WINDOW = 8'h11;
   localparam logic [7:0] ADDRESS_MARGIN = 8'h12;
+  localparam logic [7:0] ADDRESS_EVENTS = 8'h13;
 
   logic rst;
 
@@ -89,12 +91,14 @@ module psa_regs #(
   logic write_target;
   logic write_lock_limit;
   logic write_pilot;
+  logic write_events;
 
   assign write_slicer = serve && hold_write && (hold_address == ADDRESS_SLICER);
   assign write_weight = serve && hold_write && (hold_address == ADDRESS_WEIGHT);
   assign write_target = serve && hold_write && (hold_address == ADDRESS_TARGET);
   assign write_lock_limit = serve && hold_write && (hold_address == ADDRESS_LOCK_LIMIT);
   assign write_pilot = serve && hold_write && (hold_address[7:3] == 5'b00001);
+  assign write_events = serve && hold_write && (hold_address == ADDRESS_EVENTS);
 
   logic write_restart_q;
 
@@ -216,6 +220,19 @@ module psa_regs #(
     end
   endgenerate
 
+  // EVENTS
+  logic [31:0] events_word;
+
+  psa_events u_events (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
+    .clear(write_events),
+    .flags({resolved_y, resolved_x, block_lock, frame_lock}),
+    .block_lock_q(block_lock_q),
+    .events_word(events_word)
+  );
+
   // register words
   logic [31:0]       status_word;
   logic [31:0][31:0] control_words;
@@ -239,6 +256,7 @@ module psa_regs #(
     control_words[ADDRESS_STATUS[4:0]] = status_word;
     control_words[ADDRESS_WINDOW[4:0]] = {best_sum, 7'd0, fill_count};
     control_words[ADDRESS_MARGIN[4:0]] = {10'd0, sequence_index, margin};
+    control_words[ADDRESS_EVENTS[4:0]] = events_word;
   end
 
   generate
