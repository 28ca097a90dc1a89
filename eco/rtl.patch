diff --git a/rtl/psa_events.sv b/rtl/psa_events.sv
index 39fe6a5..7a2d123 100644
--- a/rtl/psa_events.sv
+++ b/rtl/psa_events.sv
@@ -3,6 +3,7 @@ module psa_events (
   input  logic        rst,
   input  logic        scan_en,
   input  logic        clear,
+  input  logic [3:0]  clear_select,
   input  logic [3:0]  flags,
   input  logic        block_lock_q,
   output logic [31:0] events_word
@@ -28,6 +29,9 @@ module psa_events (
 
   // counters
   // One module a counter (psa_event_counter), under one clock gate.
+  // A clear takes the counters whose select bits are set, or all four when
+  // none is. The gate still opens on every clear, as in the base layers, and
+  // a counter left out keeps its count at that edge.
   logic            count_clk;
   logic [3:0][7:0] count_q;
 
@@ -43,7 +47,7 @@ module psa_events (
       psa_event_counter u_counter (
         .clk(count_clk),
         .rst(rst),
-        .clear(clear),
+        .clear(clear & ((clear_select == 4'd0) | clear_select[flag])),
         .fall(fall[flag]),
         .count(count_q[flag])
       );
diff --git a/rtl/psa_regs.sv b/rtl/psa_regs.sv
index ba47079..b80c531 100644
--- a/rtl/psa_regs.sv
+++ b/rtl/psa_regs.sv
@@ -41,7 +41,7 @@ module psa_regs #(
 );
 
   // The low byte is the metal revision (psa_revision).
-  localparam logic [31:0] IDENTIFICATION = 32'h5053_4131;
+  localparam logic [31:0] IDENTIFICATION = 32'h5053_4132;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_SLICER = 8'h01;
@@ -229,6 +229,7 @@ module psa_regs #(
     .rst(rst),
     .scan_en(scan_en),
     .clear(write_events),
+    .clear_select(hold_write_data[3:0]),
     .flags({resolved_y, resolved_x, block_lock, frame_lock}),
     .block_lock_q(block_lock_q),
     .events_word(events_word)
