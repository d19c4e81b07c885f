diff -ru a/rtl/berea_bf.sv b/rtl/berea_bf.sv
--- a/rtl/berea_bf.sv
+++ b/rtl/berea_bf.sv
@@ -57,6 +57,7 @@
   logic frame_error;
   logic bin_error;
   logic saturated;
+  logic stalled;
 
   logic [3:0] snapshot_write;
   logic [8:0] snapshot_write_address;
@@ -133,6 +134,12 @@
     end
   end
 
+  // a beat offered and held off while the engine runs. the core's enable rises only while the core
+  // has no work, so core_busy is high at an edge where the enable is high only if the enable was
+  // already high at the edge before: beats held off before snap_ready first rises after an enable
+  // are not counted
+  assign stalled = snap_valid && !snap_ready && core_enable && core_busy;
+
   // corner turn
   corner_turn_writer u_writer (
     .clk(clk),
@@ -309,7 +316,8 @@
     .event_frame_done(frame_done),
     .event_frame_error(frame_error),
     .event_bin_error(bin_error),
-    .event_saturated(saturated)
+    .event_saturated(saturated),
+    .event_stalled(stalled)
   );
 
   // scan chains are stitched in the layout
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -23,7 +23,8 @@
     input event_frame_done,
     input event_frame_error,
     input event_bin_error,
-    input event_saturated
+    input event_saturated,
+    input event_stalled
 );
 
     localparam ENTRY_BITS = 3 + WORD_BITS + 32;
@@ -193,7 +194,7 @@
     // registers
     logic enable;
     logic [3:0] shift;
-    logic [3:0] error;
+    logic [4:0] error;
     logic [15:0] frame_count;
     logic [2:0] weight_lane;
     logic [WORD_BITS-1:0] weight_word;
@@ -213,14 +214,14 @@
     wire weight_accepted = write_weight_data && core_quiet && weight_lane <= LAST_LANE && staged_count != 3'd4;
     wire write_refused = (write_shift && !shift_accepted) || (write_weight_data && !weight_accepted);
 
-    logic [3:0] events_held;
+    logic [4:0] events_held;
     logic event_stale;
     wire event_arrived = ring_settled && event_request_synced && !event_acknowledge;
     wire event_counted = event_arrived && !event_stale;
 
-    wire [3:0] error_set = {event_counted && events_held[3], event_counted && events_held[2], event_counted && events_held[1],
-        write_refused};
-    wire [3:0] error_clear = write_error ? written_word[3:0] : 4'd0;
+    wire [4:0] error_set = {event_counted && events_held[4], event_counted && events_held[3], event_counted && events_held[2],
+        event_counted && events_held[1], write_refused};
+    wire [4:0] error_clear = write_error ? written_word[4:0] : 5'd0;
 
     always_comb begin
         case (register_address)
@@ -228,7 +229,7 @@
             ADDRESS_CONTROL: read_value = {31'd0, enable};
             ADDRESS_SHIFT: read_value = {28'd0, shift};
             ADDRESS_STATUS: read_value = {29'd0, weight_pending, core_in_reset, busy};
-            ADDRESS_ERROR: read_value = {28'd0, error};
+            ADDRESS_ERROR: read_value = {27'd0, error};
             ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
             ADDRESS_WEIGHT_ADDRESS: read_value = 32'({weight_lane, weight_word});
             default: read_value = 32'd0;
@@ -239,7 +240,7 @@
         if (!ring_reset_n) begin
             enable <= 1'b0;
             shift <= 4'd0;
-            error <= 4'd0;
+            error <= 5'd0;
             frame_count <= 16'd0;
             weight_lane <= 3'd0;
             weight_word <= '0;
@@ -406,13 +407,13 @@
     assign weight_write_data = write_entry[31:0];
 
     // core event handover, core side
-    logic [3:0] events_pending;
-    wire [3:0] events_new = {event_saturated, event_bin_error, event_frame_error, event_frame_done};
-    wire event_start = core_settled && !event_request && !event_acknowledge_synced && events_pending != 4'd0;
+    logic [4:0] events_pending;
+    wire [4:0] events_new = {event_stalled, event_saturated, event_bin_error, event_frame_error, event_frame_done};
+    wire event_start = core_settled && !event_request && !event_acknowledge_synced && events_pending != 5'd0;
 
     always_ff @(posedge clk) begin
         if (!core_sync_reset_n) begin
-            events_pending <= 4'd0;
+            events_pending <= 5'd0;
             event_request <= 1'b0;
         end else begin
             if (event_start) begin
